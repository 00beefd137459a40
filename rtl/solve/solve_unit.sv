module solve_unit #(
    parameter SINE_FILE = "rtl/solve/sine_table.hex"
) (
    input  logic         clock,
    input  logic         reset,

    input  logic         pair_valid,
    output logic         pair_ready,
    input  logic         pair_last,
    input  logic [63:0]  pair_data,
    input  logic [191:0] pixel,

    output logic         point_valid,
    output logic         point_last,
    output logic [127:0] point_data,
    output logic [191:0] point_pixel,

    input  logic         reg_valid,
    input  logic         reg_write,
    input  logic [15:0]  reg_address,
    input  logic [31:0]  reg_write_data,
    output logic         reg_ready,
    output logic [31:0]  reg_read_data,
    output logic         reg_hit,

    output logic         uncorrectable_event
);

    logic        cal_read;
    logic [13:0] cal_address;
    logic [63:0] cal_data;
    logic        cal_uncorrectable;
    logic        calibrated;
    logic        solve_reg_ready, store_reg_ready;
    logic [31:0] solve_reg_read_data, store_reg_read_data;
    logic        solve_reg_hit, store_reg_hit;

    solve_pipe #(.SINE_FILE(SINE_FILE)) pipe (
        .clock, .reset,
        .pair_valid, .pair_ready, .pair_last, .pair_data, .pixel,
        .point_valid, .point_last, .point_data, .point_pixel,
        .cal_read, .cal_address, .cal_data, .cal_uncorrectable, .calibrated,
        .reg_valid, .reg_write, .reg_address, .reg_write_data,
        .reg_ready(solve_reg_ready), .reg_read_data(solve_reg_read_data), .reg_hit(solve_reg_hit)
    );

    calib_store store (
        .clock, .reset,
        .solve_read(cal_read), .solve_address(cal_address),
        .solve_data(cal_data), .solve_uncorrectable(cal_uncorrectable), .calibrated,
        .reg_valid, .reg_write, .reg_address, .reg_write_data,
        .reg_ready(store_reg_ready), .reg_read_data(store_reg_read_data), .reg_hit(store_reg_hit),
        .uncorrectable_event
    );

    assign reg_ready = solve_reg_ready && store_reg_ready;
    assign reg_hit = solve_reg_hit || store_reg_hit;
    assign reg_read_data = solve_reg_hit ? solve_reg_read_data : store_reg_read_data;

endmodule
