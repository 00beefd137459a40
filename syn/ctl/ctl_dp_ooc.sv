// dp_clk parts of the control unit for out-of-context timing
module ctl_dp_ooc (
    input  logic         clk,
    input  logic         reset,
    input  logic         por_reset,

    input  logic         pixel_strobe_pin,
    input  logic [15:0]  angle_pin,
    input  logic         pll_b_lock,
    output logic         pixel_issue,
    output logic [15:0]  pixel_number,
    input  logic [1:0]   status_valid,
    input  logic [31:0]  status_pixel,
    input  logic [63:0]  status_first,
    input  logic [5:0]   status_flags,
    input  logic [191:0] side_counts,
    output logic         record_valid,
    output logic [191:0] record,
    input  logic         record_full,
    output logic [11:0]  framing_clear,

    input  logic         hs_req,
    input  logic         hs_clear,
    input  logic         hs_write,
    input  logic [11:0]  hs_address,
    input  logic [31:0]  hs_wdata,
    output logic         hs_ack,
    output logic [31:0]  hs_rdata,
    output logic         hs_alive
);

    logic        reg_valid;
    logic        reg_write;
    logic [11:0] reg_address;
    logic [31:0] reg_wdata;
    logic [31:0] reg_rdata;

    ctl_hs_slave slave (
        .clk, .reset,
        .hs_req, .hs_clear, .hs_write, .hs_address, .hs_wdata,
        .hs_ack, .hs_rdata, .hs_alive,
        .reg_valid, .reg_write, .reg_address, .reg_wdata,
        .reg_ready(1'b1), .reg_rdata
    );

    ctl_scan scan (
        .clk, .reset, .por_reset,
        .pixel_strobe_pin, .angle_pin, .pll_b_lock,
        .pixel_issue, .pixel_number,
        .left_status_valid(status_valid[0]), .left_status_pixel(status_pixel[15:0]),
        .left_status_first(status_first[31:0]), .left_status_lost(status_flags[0]),
        .left_status_short_tail(status_flags[1]), .left_status_truncated(status_flags[2]),
        .right_status_valid(status_valid[1]), .right_status_pixel(status_pixel[31:16]),
        .right_status_first(status_first[63:32]), .right_status_lost(status_flags[3]),
        .right_status_short_tail(status_flags[4]), .right_status_truncated(status_flags[5]),
        .left_counts(side_counts[95:0]), .right_counts(side_counts[191:96]),
        .left_clear(framing_clear[5:0]), .right_clear(framing_clear[11:6]),
        .record_valid, .record, .record_full, .lost_event(),
        .reg_valid(reg_valid && reg_address[11:4] == 0), .reg_write, .reg_address(reg_address[3:0]),
        .reg_wdata, .reg_rdata
    );

endmodule
