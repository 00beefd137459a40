`timescale 1ns / 1ps

module tb_ctl;

    localparam logic [31:0] CTL_ID = 32'h464d_4357;
    localparam int ACCESS_BOUND = 64;

    // clocks and resets
    logic ctl_clk = 0;
    logic ctl_reset = 1;
    logic por_reset = 1;
    always #10.0 ctl_clk = ~ctl_clk;

    logic [5:1] domain_run = '1;
    logic [5:1] domain_reset_request = '1;
    logic [5:1] domain_clk;
    logic [5:1] domain_reset;

    // host spi
    logic spi_sck = 0;
    logic spi_cs_n = 1;
    logic spi_mosi = 0;
    wire  spi_miso;
    wire  spi_miso_oe;
    wire  irq_n;
    realtime spi_half = 125.0;

    `include "spi_host.svh"

    // register crossings
    logic [5:1]       hs_req;
    logic [5:1]       hs_clear;
    logic [5:1]       hs_write;
    logic [5:1][11:0] hs_address;
    logic [5:1][31:0] hs_wdata;
    logic [5:1]       hs_ack;
    logic [5:1][31:0] hs_rdata;
    logic [5:1]       hs_alive;
    logic [5:1]       soft_reset;

    tb_domain #(.PERIOD_NS(8.333), .PHASE_NS(1.1), .BLOCK_ID(32'hb10c_0001)) dp (
        .run(domain_run[1]), .reset_request(domain_reset_request[1] | soft_reset[1]),
        .clk(domain_clk[1]), .reset(domain_reset[1]),
        .hs_req(hs_req[1]), .hs_clear(hs_clear[1]),
        .hs_write(hs_write[1]), .hs_address(hs_address[1]), .hs_wdata(hs_wdata[1]),
        .hs_ack(hs_ack[1]), .hs_rdata(hs_rdata[1]),
        .hs_alive(hs_alive[1]));

    tb_domain #(.PERIOD_NS(11.111), .PHASE_NS(2.3), .BLOCK_ID(32'hb10c_0002)) pt (
        .run(domain_run[2]), .reset_request(domain_reset_request[2] | soft_reset[2]),
        .clk(domain_clk[2]), .reset(domain_reset[2]),
        .hs_req(hs_req[2]), .hs_clear(hs_clear[2]),
        .hs_write(hs_write[2]), .hs_address(hs_address[2]), .hs_wdata(hs_wdata[2]),
        .hs_ack(hs_ack[2]), .hs_rdata(hs_rdata[2]),
        .hs_alive(hs_alive[2]));

    tb_domain #(.PERIOD_NS(8.0), .PHASE_NS(0.7), .BLOCK_ID(32'hb10c_0003)) mac (
        .run(domain_run[3]), .reset_request(domain_reset_request[3] | soft_reset[3]),
        .clk(domain_clk[3]), .reset(domain_reset[3]),
        .hs_req(hs_req[3]), .hs_clear(hs_clear[3]),
        .hs_write(hs_write[3]), .hs_address(hs_address[3]), .hs_wdata(hs_wdata[3]),
        .hs_ack(hs_ack[3]), .hs_rdata(hs_rdata[3]),
        .hs_alive(hs_alive[3]));

    tb_domain #(.PERIOD_NS(8.3325), .PHASE_NS(3.9), .BLOCK_ID(32'hb10c_0004)) adc_l (
        .run(domain_run[4]), .reset_request(domain_reset_request[4] | soft_reset[4]),
        .clk(domain_clk[4]), .reset(domain_reset[4]),
        .hs_req(hs_req[4]), .hs_clear(hs_clear[4]),
        .hs_write(hs_write[4]), .hs_address(hs_address[4]), .hs_wdata(hs_wdata[4]),
        .hs_ack(hs_ack[4]), .hs_rdata(hs_rdata[4]),
        .hs_alive(hs_alive[4]));

    tb_domain #(.PERIOD_NS(8.3342), .PHASE_NS(5.3), .BLOCK_ID(32'hb10c_0005)) adc_r (
        .run(domain_run[5]), .reset_request(domain_reset_request[5] | soft_reset[5]),
        .clk(domain_clk[5]), .reset(domain_reset[5]),
        .hs_req(hs_req[5]), .hs_clear(hs_clear[5]),
        .hs_write(hs_write[5]), .hs_address(hs_address[5]), .hs_wdata(hs_wdata[5]),
        .hs_ack(hs_ack[5]), .hs_rdata(hs_rdata[5]),
        .hs_alive(hs_alive[5]));

    // flash with board delays
    wire        flash_clk;
    wire        flash_clk_ts;
    wire        flash_cs_n;
    wire  [3:0] flash_d_out;
    wire  [3:0] flash_d_oe;
    wire  [3:0] flash_d_in;
    logic       flash_mclk_pin;
    logic       flash_cs_pin;
    logic [3:0] flash_to_memory;
    wire  [3:0] memory_d_out;
    wire  [3:0] memory_d_oe;
    int unsigned flash_contention = 0;

    assign #3 flash_mclk_pin = flash_clk_ts ? 1'b0 : flash_clk;
    assign #3 flash_cs_pin = flash_cs_n;
    always_comb
        for (int k = 0; k < 4; k++)
            flash_to_memory[k] = flash_d_oe[k] ? flash_d_out[k] : 1'b1;
    assign #6 flash_d_in = memory_d_oe & memory_d_out | ~memory_d_oe;
    always @(posedge ctl_clk)
        if (|(flash_d_oe & memory_d_oe)) flash_contention++;

    qspi_flash_model #(.PROGRAM_NS(4000.0), .ERASE_NS(300000.0)) flash (
        .mclk(flash_mclk_pin), .cs_n(flash_cs_pin), .d_in(flash_to_memory),
        .d_out(memory_d_out), .d_oe(memory_d_oe));

    // capture sides as the supervisor sees them
    logic        eclk_stop [2];
    logic        clkdiv_reset [2];
    logic        capture_reset [2];
    logic        delay_load_n [2];
    logic [8:0]  delay_move [2];
    logic [8:0]  delay_direction [2];
    logic [8:0]  delay_cflag [2];
    logic        slip_request [2];
    logic [7:0]  fco_error_limit [2];
    logic        fco_aligned [2];
    logic        fco_lost [2];
    logic [15:0] fco_error_count [2];
    logic        activity [2];
    logic        side_good [2];

    tb_capture_stub left_capture (
        .ctl_clk, .ctl_reset, .eclk_stop(eclk_stop[0]), .clkdiv_reset(clkdiv_reset[0]),
        .capture_reset(capture_reset[0]), .delay_load_n(delay_load_n[0]),
        .delay_move(delay_move[0]), .delay_direction(delay_direction[0]),
        .delay_cflag(delay_cflag[0]), .slip_request(slip_request[0]),
        .fco_error_limit(fco_error_limit[0]), .fco_aligned(fco_aligned[0]),
        .fco_lost(fco_lost[0]), .fco_error_count(fco_error_count[0]), .activity(activity[0]));

    tb_capture_stub #(.ADC_PERIOD(8.3342)) right_capture (
        .ctl_clk, .ctl_reset, .eclk_stop(eclk_stop[1]), .clkdiv_reset(clkdiv_reset[1]),
        .capture_reset(capture_reset[1]), .delay_load_n(delay_load_n[1]),
        .delay_move(delay_move[1]), .delay_direction(delay_direction[1]),
        .delay_cflag(delay_cflag[1]), .slip_request(slip_request[1]),
        .fco_error_limit(fco_error_limit[1]), .fco_aligned(fco_aligned[1]),
        .fco_lost(fco_lost[1]), .fco_error_count(fco_error_count[1]), .activity(activity[1]));

    // interrupt events, one pulse source per domain
    logic [5:1] domain_event = 0;
    logic       pll_a_lock = 1;
    logic       pll_b_lock = 1;
    wire        ctl_soft_reset;

    ctl_top dut (
        .ctl_clk, .ctl_reset, .por_reset, .ctl_soft_reset,
        .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .spi_miso_oe, .irq_n,
        .hs_req, .hs_clear, .hs_write, .hs_address, .hs_wdata,
        .hs_ack, .hs_rdata, .hs_alive,
        .domain_clk, .domain_reset, .domain_event, .soft_reset,
        .pll_a_lock, .pll_b_lock,
        .phy_reset_n(),
        .flash_clk, .flash_clk_ts, .flash_cs_n, .flash_d_out, .flash_d_oe, .flash_d_in,
        .left_eclk_stop(eclk_stop[0]), .left_clkdiv_reset(clkdiv_reset[0]),
        .left_capture_reset(capture_reset[0]), .left_delay_load_n(delay_load_n[0]),
        .left_delay_move(delay_move[0]), .left_delay_direction(delay_direction[0]),
        .left_slip_request(slip_request[0]),
        .left_fco_error_limit(fco_error_limit[0]),
        .left_fco_lost(fco_lost[0]), .left_fco_error_count(fco_error_count[0]),
        .left_activity(activity[0]), .left_side_good(side_good[0]),
        .right_eclk_stop(eclk_stop[1]), .right_clkdiv_reset(clkdiv_reset[1]),
        .right_capture_reset(capture_reset[1]), .right_delay_load_n(delay_load_n[1]),
        .right_delay_move(delay_move[1]), .right_delay_direction(delay_direction[1]),
        .right_slip_request(slip_request[1]),
        .right_fco_error_limit(fco_error_limit[1]),
        .right_fco_lost(fco_lost[1]), .right_fco_error_count(fco_error_count[1]),
        .right_activity(activity[1]), .right_side_good(side_good[1])
    );

    // results
    int errors = 0;
    int checks = 0;

    task automatic fail(string message);
        errors++;
        if (errors <= 30)
            $display("%t: FAIL %s", $realtime, message);
    endtask

    task automatic check(bit condition, string message);
        checks++;
        if (!condition) fail(message);
    endtask

    task automatic ctl_cycles(int count);
        repeat (count) @(posedge ctl_clk);
    endtask

    // every channel access ends within the bound, and no request is raised
    // before the acknowledge of the last one has fallen
    int channel_age [5:1];
    int worst_access [5:1];
    int channel_errors [5:1];
    int channel_accesses [5:1];

    always @(posedge ctl_clk) begin
        for (int n = 1; n <= 5; n++) begin
            if (ctl_reset) begin
                channel_age[n] <= 0;
            end else if (dut.bus.channel_start[n]) begin
                channel_age[n] <= 1;
                channel_accesses[n]++;
            end else if (channel_age[n] > 0) begin
                channel_age[n] <= channel_age[n] + 1;
                if (channel_age[n] == ACCESS_BOUND + 2)
                    fail($sformatf("block %0d access still open after %0d cycles", n, ACCESS_BOUND + 2));
            end
            if (dut.bus.channel_done[n]) begin
                if (channel_age[n] > worst_access[n]) worst_access[n] = channel_age[n];
                if (channel_age[n] > ACCESS_BOUND)
                    fail($sformatf("block %0d access took %0d cycles", n, channel_age[n]));
                if (dut.bus.channel_error[n]) channel_errors[n]++;
                channel_age[n] <= 0;
            end
        end
    end

    // the same bound seen from the moment the spi access reaches the bus,
    // which includes any wait behind the loader
    int spi_age = 0;
    int worst_spi = 0;
    int spi_waits = 0;

    always @(posedge ctl_clk) begin
        if (ctl_reset) begin
            spi_age <= 0;
        end else if (dut.bus.spi_request && !dut.bus.spi_taken) begin
            spi_age <= 1;
        end else if (dut.bus.spi_done) begin
            if (spi_age > worst_spi) worst_spi = spi_age;
            if (spi_age > ACCESS_BOUND)
                fail($sformatf("spi access took %0d cycles", spi_age));
            spi_age <= 0;
        end else if (spi_age > 0) begin
            spi_age <= spi_age + 1;
        end
        if (dut.bus.spi_waiting && dut.bus.channel_busy[2] && dut.bus.spi_block == 4'd2)
            spi_waits++;
    end

    for (genvar n = 1; n <= 5; n++) begin : request_rules
        always @(posedge hs_req[n])
            if (hs_ack[n]) fail($sformatf("block %0d request raised with acknowledge high", n));

        // the fields must already hold in the cycle before the request rises
        logic [44:0] fields_before;

        always @(negedge ctl_clk) begin
            if (hs_req[n] && {hs_write[n], hs_address[n], hs_wdata[n]} !== fields_before)
                fail($sformatf("block %0d fields changed while the request was up", n));
            fields_before <= {hs_write[n], hs_address[n], hs_wdata[n]};
        end
    end

    // register access helpers
    logic [31:0] read_data;
    logic [7:0]  read_status;

    function automatic logic [15:0] block_address(int block, int offset);
        return 16'(block << 12 | offset);
    endfunction

    task automatic read_expect(logic [15:0] address, logic [31:0] want, string what);
        spi_read(address, read_data, read_status);
        check(read_status[7:4] == 4'h5, $sformatf("%s: status marker %h", what, read_status));
        check(read_status[0] == 0, $sformatf("%s: read of %h ended in error", what, address));
        check(read_data == want, $sformatf("%s: read %h from %h, expected %h", what, read_data, address, want));
    endtask

    task automatic read_error(logic [15:0] address, string what);
        spi_read(address, read_data, read_status);
        check(read_status[0] == 1 && read_data == 0,
              $sformatf("%s: read of %h gave %h status %h, expected an error", what, address, read_data, read_status));
    endtask

    `include "tb_ctl_tests.svh"

    string test;

    initial begin
        $timeformat(-9, 0, " ns", 0);
        if (!$value$plusargs("test=%s", test))
            test = "blocks";
        if (test inside {"flash_good", "flash_crc", "flash_magic", "flash_version", "flash_length",
                         "flash_host", "all"}) begin
            string image;
            if (!$value$plusargs("image=%s", image))
                $fatal(1, "no flash image given");
            flash.load_hex(image);
            // only block 2 takes part, the other clocks are stopped to save time
            domain_run = 5'b00010;
            left_capture.dco_present = 0;
            right_capture.dco_present = 0;
        end
        #95;
        por_reset = 0;
        ctl_reset = 0;
        #200;
        domain_reset_request = '0;
        ctl_cycles(400);

        case (test)
            "blocks":      test_blocks();
            "stopped":     test_stopped();
            "resets":      test_resets();
            "ctlreset":    test_ctl_reset();
            "flash_good":  test_flash_good();
            "flash_crc":   test_flash_refused("crc");
            "flash_magic": test_flash_refused("magic");
            "flash_version": test_flash_refused("version");
            "flash_length": test_flash_refused("length");
            "flash_host":  test_flash_host();
            "align":       test_align();
            "alignreset":  test_align_reset();
            "health":      test_health();
            default:       fail($sformatf("unknown test %s", test));
        endcase

        check(spi_miso_setup_faults == 0, $sformatf("%0d MISO changes inside the setup window", spi_miso_setup_faults));
        check(flash_contention == 0, "flash data lines driven from both ends");
        check(dp.accesses_in_reset + pt.accesses_in_reset + mac.accesses_in_reset
              + adc_l.accesses_in_reset + adc_r.accesses_in_reset == 0,
              "a register port was accessed while its domain was in reset");
        check(dp.double_serves + pt.double_serves + mac.double_serves
              + adc_l.double_serves + adc_r.double_serves == 0,
              "a request was served twice");
        $display("tb_ctl %s: %0d checks, %0d errors, worst access cycles %0d %0d %0d %0d %0d, worst spi access %0d, cycles behind the loader %0d",
                 test, checks, errors, worst_access[1], worst_access[2], worst_access[3],
                 worst_access[4], worst_access[5], worst_spi, spi_waits);
        if (errors == 0)
            $display("1 passed, 0 failed");
        else
            $display("0 passed, 1 failed");
        $finish;
    end

    initial begin
        #(200ms);
        fail("time limit");
        $display("0 passed, 1 failed");
        $finish;
    end

endmodule
