`timescale 1ns / 1ps

// four-state run: after reset no control output of the unit is unknown
module tb_xcheck;

    logic ctl_clk = 0;
    logic dp_clk = 0;
    logic pt_clk = 0;
    logic ctl_reset = 1;
    logic por_reset = 1;
    logic dp_reset = 1;
    logic pt_reset = 1;
    always #10.0 ctl_clk = ~ctl_clk;
    always #4.167 dp_clk = ~dp_clk;
    always #5.556 pt_clk = ~pt_clk;

    // control unit with idle inputs
    wire        ctl_soft_reset;
    wire        spi_miso;
    wire        spi_miso_oe;
    wire        irq_n;
    wire        phy_reset_n;
    wire [5:1]  hs_req;
    wire [5:1]  hs_clear;
    wire [5:1]  hs_write;
    wire [5:1][11:0] hs_address;
    wire [5:1][31:0] hs_wdata;
    wire [5:1]  soft_reset;
    wire        flash_clk;
    wire        flash_clk_ts;
    wire        flash_cs_n;
    wire [3:0]  flash_d_out;
    wire [3:0]  flash_d_oe;
    wire [1:0]  eclk_stop;
    wire [1:0]  clkdiv_reset;
    wire [1:0]  capture_reset;
    wire [1:0]  delay_load_n;
    wire [8:0]  delay_move [2];
    wire [8:0]  delay_direction [2];
    wire [1:0]  slip_request;
    wire [7:0]  fco_error_limit [2];
    wire [1:0]  side_good;

    ctl_top control (
        .ctl_clk, .ctl_reset, .por_reset, .ctl_soft_reset,
        .spi_sck(1'b0), .spi_cs_n(1'b1), .spi_mosi(1'b0), .spi_miso, .spi_miso_oe, .irq_n, .phy_reset_n,
        .hs_req, .hs_clear, .hs_write, .hs_address, .hs_wdata,
        .hs_ack('0), .hs_rdata('0), .hs_alive('0),
        .domain_clk({5{dp_clk}}), .domain_reset({5{dp_reset}}), .domain_event('0), .soft_reset,
        .pll_a_lock(1'b1), .pll_b_lock(1'b1),
        .flash_clk, .flash_clk_ts, .flash_cs_n, .flash_d_out, .flash_d_oe, .flash_d_in(4'hf),
        .left_eclk_stop(eclk_stop[0]), .left_clkdiv_reset(clkdiv_reset[0]),
        .left_capture_reset(capture_reset[0]), .left_delay_load_n(delay_load_n[0]),
        .left_delay_move(delay_move[0]), .left_delay_direction(delay_direction[0]),
        .left_slip_request(slip_request[0]), .left_fco_error_limit(fco_error_limit[0]),
        .left_fco_lost(1'b0), .left_fco_error_count(16'h0), .left_activity(1'b0), .left_side_good(side_good[0]),
        .right_eclk_stop(eclk_stop[1]), .right_clkdiv_reset(clkdiv_reset[1]),
        .right_capture_reset(capture_reset[1]), .right_delay_load_n(delay_load_n[1]),
        .right_delay_move(delay_move[1]), .right_delay_direction(delay_direction[1]),
        .right_slip_request(slip_request[1]), .right_fco_error_limit(fco_error_limit[1]),
        .right_fco_lost(1'b0), .right_fco_error_count(16'h0), .right_activity(1'b0), .right_side_good(side_good[1])
    );

    // pixel sequencer and one responder
    wire         pixel_issue;
    wire [15:0]  pixel_number;
    wire [9:0]   left_offset;
    wire [9:0]   right_offset;
    wire         record_valid;
    wire [191:0] record;
    wire [5:0]   left_clear;
    wire [5:0]   right_clear;
    wire         lost_event;
    wire [31:0]  scan_rdata;

    ctl_scan scan (
        .clk(dp_clk), .reset(dp_reset), .por_reset,
        .pixel_strobe_pin(1'b0), .angle_pin(16'h0), .pll_b_lock(1'b1),
        .pixel_issue, .pixel_number, .left_offset, .right_offset,
        .left_status_valid(1'b0), .left_status_pixel(16'h0), .left_status_first(32'h0),
        .left_status_lost(1'b0), .left_status_short_tail(1'b0), .left_status_truncated(1'b0),
        .right_status_valid(1'b0), .right_status_pixel(16'h0), .right_status_first(32'h0),
        .right_status_lost(1'b0), .right_status_short_tail(1'b0), .right_status_truncated(1'b0),
        .left_counts('0), .right_counts('0), .left_clear, .right_clear,
        .record_valid, .record, .record_full(1'b0), .lost_event,
        .reg_valid(1'b0), .reg_write(1'b0), .reg_address(5'h0), .reg_wdata(32'h0), .reg_rdata(scan_rdata)
    );

    wire        hs_ack;
    wire [31:0] hs_rdata;
    wire        hs_alive;
    wire        reg_valid;
    wire        reg_write;
    wire [11:0] reg_address;
    wire [31:0] reg_wdata;

    ctl_hs_slave responder (
        .clk(pt_clk), .reset(pt_reset),
        .hs_req(hs_req[2]), .hs_clear(hs_clear[2]), .hs_write(hs_write[2]),
        .hs_address(hs_address[2]), .hs_wdata(hs_wdata[2]),
        .hs_ack, .hs_rdata, .hs_alive,
        .reg_valid, .reg_write, .reg_address, .reg_wdata,
        .reg_ready(1'b1), .reg_rdata(32'h0)
    );

    int errors = 0;

    task automatic expect_known(string name, logic [255:0] value, int width);
        for (int k = 0; k < width; k++)
            if (value[k] === 1'bx || value[k] === 1'bz) begin
                errors++;
                $display("unknown after reset: %s bit %0d", name, k);
                break;
            end
    endtask

    initial begin
        #105;
        por_reset = 0;
        ctl_reset = 0;
        dp_reset = 0;
        pt_reset = 0;
        #2000;
        expect_known("ctl_soft_reset", ctl_soft_reset, 1);
        expect_known("spi_miso", spi_miso, 1);
        expect_known("spi_miso_oe", spi_miso_oe, 1);
        expect_known("irq_n", irq_n, 1);
        expect_known("phy_reset_n", phy_reset_n, 1);
        expect_known("hs_req", hs_req, 5);
        expect_known("hs_clear", hs_clear, 5);
        expect_known("soft_reset", soft_reset, 5);
        expect_known("flash_clk", flash_clk, 1);
        expect_known("flash_clk_ts", flash_clk_ts, 1);
        expect_known("flash_cs_n", flash_cs_n, 1);
        expect_known("flash_d_oe", flash_d_oe, 4);
        expect_known("eclk_stop", eclk_stop, 2);
        expect_known("clkdiv_reset", clkdiv_reset, 2);
        expect_known("capture_reset", capture_reset, 2);
        expect_known("delay_load_n", delay_load_n, 2);
        expect_known("left delay_move", delay_move[0], 9);
        expect_known("right delay_move", delay_move[1], 9);
        expect_known("slip_request", slip_request, 2);
        expect_known("side_good", side_good, 2);
        expect_known("pixel_issue", pixel_issue, 1);
        expect_known("record_valid", record_valid, 1);
        expect_known("lost_event", lost_event, 1);
        expect_known("left_offset", left_offset, 10);
        expect_known("left_clear", left_clear, 6);
        expect_known("right_clear", right_clear, 6);
        expect_known("hs_ack", hs_ack, 1);
        expect_known("hs_alive", hs_alive, 1);
        expect_known("reg_valid", reg_valid, 1);
        $display("tb_xcheck: %0d unknown outputs", errors);
        if (errors == 0)
            $display("1 passed, 0 failed");
        else
            $display("0 passed, 1 failed");
        $finish;
    end

endmodule
