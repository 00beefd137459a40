module frame_path (
    input  logic         pt_clock,
    input  logic         pt_reset,
    input  logic         mac_clock,
    input  logic         mac_reset,

    input  logic         in_valid,
    input  logic         in_last,
    input  logic [127:0] in_point,
    input  logic [191:0] in_pixel,

    input  logic [15:0]  dp_time_gray,

    output logic [3:0]   txd_rise,
    output logic [3:0]   txd_fall,
    output logic         tx_ctl_rise,
    output logic         tx_ctl_fall,

    input  logic         pt_reg_valid,
    input  logic         pt_reg_write,
    input  logic [15:0]  pt_reg_address,
    input  logic [31:0]  pt_reg_write_data,
    output logic         pt_reg_ready,
    output logic [31:0]  pt_reg_read_data,
    output logic         pt_reg_hit,

    input  logic         mac_reg_valid,
    input  logic         mac_reg_write,
    input  logic [15:0]  mac_reg_address,
    input  logic [31:0]  mac_reg_write_data,
    output logic         mac_reg_ready,
    output logic [31:0]  mac_reg_read_data,
    output logic         mac_reg_hit,

    output logic         pixel_drop_event,
    output logic         frame_drop_event
);

    logic        ring_write;
    logic [10:0] ring_write_address;
    logic [63:0] ring_write_data;
    logic        slot_free;
    logic [2:0]  write_slot;
    logic        commit;
    logic [37:0] commit_descriptor;
    logic        write_in_reset, read_in_reset;
    logic        ring_read;
    logic [10:0] ring_read_address;
    logic [63:0] ring_read_data;
    logic        frame_waiting;
    logic [2:0]  read_slot;
    logic [37:0] head_descriptor;
    logic [3:0]  frames_waiting;
    logic        release_slot;

    point_framer framer (
        .clock(pt_clock), .reset(pt_reset),
        .in_valid, .in_last, .in_point, .in_pixel,
        .ring_write, .ring_write_address, .ring_write_data,
        .slot_free, .write_slot, .ring_in_reset(write_in_reset), .commit, .commit_descriptor,
        .reg_valid(pt_reg_valid), .reg_write(pt_reg_write), .reg_address(pt_reg_address),
        .reg_write_data(pt_reg_write_data), .reg_ready(pt_reg_ready), .reg_read_data(pt_reg_read_data),
        .reg_hit(pt_reg_hit), .drop_event(pixel_drop_event)
    );

    frame_ring frame_buffer (
        .write_clock(pt_clock), .write_reset(pt_reset),
        .ring_write, .ring_write_address, .ring_write_data,
        .slot_free, .write_slot, .commit, .commit_descriptor, .write_in_reset,
        .read_clock(mac_clock), .read_reset(mac_reset),
        .ring_read, .ring_read_address, .ring_read_data,
        .frame_waiting, .read_slot, .head_descriptor, .frames_waiting, .release_slot, .read_in_reset
    );

    mac_tx mac (
        .clock(mac_clock), .reset(mac_reset),
        .frame_waiting, .read_slot, .head_descriptor, .frames_waiting,
        .ring_read, .ring_read_address, .ring_read_data, .release_slot, .ring_in_reset(read_in_reset),
        .dp_time_gray,
        .txd_rise, .txd_fall, .tx_ctl_rise, .tx_ctl_fall,
        .reg_valid(mac_reg_valid), .reg_write(mac_reg_write), .reg_address(mac_reg_address),
        .reg_write_data(mac_reg_write_data), .reg_ready(mac_reg_ready), .reg_read_data(mac_reg_read_data),
        .reg_hit(mac_reg_hit), .drop_event(frame_drop_event)
    );

endmodule
