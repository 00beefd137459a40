module capture_tb_top (
    input  logic        dco,
    input  logic        fco,
    input  logic [7:0]  data_lanes,
    input  logic        pixel_strobe,
    input  logic        capture_reset,
    input  logic        ctl_clk,
    input  logic        ctl_reset,
    input  logic        eclk_stop,
    input  logic        clkdiv_reset,
    input  logic        delay_load_n,
    input  logic        slip_request,
    input  logic        dp_clk,
    input  logic        dp_reset,
    input  logic [9:0]  start_offset,
    input  logic        side_good,

    output logic        fco_aligned,
    output logic        fco_lost,
    output logic [15:0] fco_error_count,
    output logic [15:0] overflow_count,
    output logic        pixel_issue,
    output logic [31:0] pixel_number,

    output logic        chirp_valid,
    output logic        chirp_last,
    output logic [47:0] chirp_sample,
    output logic [9:0]  chirp_index,
    output logic [19:0] chirp_tag,
    output logic        status_valid,
    output logic [31:0] status_pixel,
    output logic [31:0] status_first,
    output logic        status_lost,
    output logic        status_short_tail,
    output logic        status_truncated,
    output logic [15:0] early_count,
    output logic [15:0] short_tail_count,
    output logic [15:0] long_tail_count,
    output logic [15:0] glitch_count,
    output logic [15:0] truncated_count,
    output logic [15:0] unmatched_count,
    output logic [15:0] lost_count
);

    // pixel sequencer stand-in: a strobe high for six dp_clk cycles issues the
    // next number unless it comes within 2,040 samples (3,060 cycles) of the
    // last one; since_issue holds 3,059 in the cycle 3,060 after an issue
    logic [1:0]  strobe_seen;
    logic [11:0] since_issue;
    logic [3:0]  strobe_high;
    logic [31:0] next_number;

    always_ff @(posedge dp_clk or posedge dp_reset)
        if (dp_reset) begin
            strobe_seen  <= '0;
            strobe_high  <= '0;
            next_number  <= '0;
            since_issue  <= 12'hfff;
            pixel_issue  <= 1'b0;
            pixel_number <= '0;
        end else begin
            strobe_seen <= {strobe_seen[0], pixel_strobe};
            pixel_issue <= 1'b0;
            if (!strobe_seen[1])
                strobe_high <= '0;
            else if (strobe_high != 4'hf)
                strobe_high <= strobe_high + 1'b1;
            if (since_issue != 12'hfff)
                since_issue <= since_issue + 1'b1;
            if (strobe_seen[1] && strobe_high == 4'd5 && since_issue >= 12'd3059) begin
                since_issue  <= '0;
                pixel_issue  <= 1'b1;
                pixel_number <= next_number;
                next_number  <= next_number + 1'b1;
            end
        end

    // register reads in the capture domain, one address after the other
    logic        adc_clk;
    logic        adc_reset;
    logic        capture_event;
    logic        reg_valid;
    logic        reg_write;
    logic [11:0] reg_address;
    logic [31:0] reg_rdata;
    logic [11:0] read_address;

    assign reg_write = 1'b0;

    always_ff @(posedge adc_clk or posedge adc_reset)
        if (adc_reset) begin
            reg_valid      <= 1'b0;
            reg_address    <= '0;
            read_address   <= '0;
            overflow_count <= '0;
            glitch_count   <= '0;
        end else begin
            reg_valid    <= 1'b1;
            reg_address  <= reg_address == 12'h002 ? 12'h001 : 12'h002;
            read_address <= reg_valid ? reg_address : 12'h000;
            if (read_address == 12'h001)
                overflow_count <= reg_rdata[15:0];
            if (read_address == 12'h002)
                glitch_count <= reg_rdata[15:0];
        end
    logic [8:0]  delay_cflag;
    logic        activity;

    capture_side dut (
        .dco               (dco),
        .fco               (fco),
        .data_lanes        (data_lanes),
        .pixel_strobe      (pixel_strobe),
        .adc_clk           (adc_clk),
        .capture_reset     (capture_reset),
        .adc_reset         (adc_reset),
        .capture_event     (capture_event),
        .reg_valid         (reg_valid),
        .reg_write         (reg_write),
        .reg_address       (reg_address),
        .reg_wdata         (32'd0),
        .reg_ready         (),
        .reg_rdata         (reg_rdata),
        .ctl_clk           (ctl_clk),
        .ctl_reset         (ctl_reset),
        .eclk_stop         (eclk_stop),
        .clkdiv_reset      (clkdiv_reset),
        .delay_load_n      (delay_load_n),
        .delay_move        (9'd0),
        .delay_direction   (9'd0),
        .delay_cflag       (delay_cflag),
        .slip_request      (slip_request),
        .fco_error_limit   (8'd4),
        .fco_aligned       (fco_aligned),
        .fco_lost          (fco_lost),
        .fco_error_count   (fco_error_count),
        .activity          (activity),
        .dp_clk            (dp_clk),
        .dp_reset          (dp_reset),
        .start_offset      (start_offset),
        .side_good         (side_good),
        .pixel_issue       (pixel_issue),
        .pixel_number      (pixel_number),
        .framing_clear     (6'd0),
        .chirp_valid       (chirp_valid),
        .chirp_last        (chirp_last),
        .chirp_sample      (chirp_sample),
        .chirp_index       (chirp_index),
        .chirp_tag         (chirp_tag),
        .status_valid      (status_valid),
        .status_pixel      (status_pixel),
        .status_first      (status_first),
        .status_lost       (status_lost),
        .status_short_tail (status_short_tail),
        .status_truncated  (status_truncated),
        .early_count       (early_count),
        .short_tail_count  (short_tail_count),
        .long_tail_count   (long_tail_count),
        .truncated_count   (truncated_count),
        .unmatched_count   (unmatched_count),
        .lost_count        (lost_count)
    );

endmodule
