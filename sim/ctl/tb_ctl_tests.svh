// block 0 offsets
localparam logic [15:0] ID              = 16'h0000;
localparam logic [15:0] VERSION         = 16'h0001;
localparam logic [15:0] SCRATCH         = 16'h0002;
localparam logic [15:0] RESET_CONTROL   = 16'h0003;
localparam logic [15:0] RESET_STATUS    = 16'h0004;
localparam logic [15:0] STATUS          = 16'h0005;
localparam logic [15:0] IRQ_ENABLE      = 16'h0006;
localparam logic [15:0] TEMPERATURE     = 16'h0007;
localparam logic [15:0] TEMPERATURE_LIMIT = 16'h0008;
localparam logic [15:0] PLL_A_LOSSES    = 16'h0010;
localparam logic [15:0] LEFT_LOSSES     = 16'h0011;
localparam logic [15:0] RIGHT_LOSSES    = 16'h0012;
localparam logic [15:0] LOAD_FAILURES   = 16'h0014;
localparam logic [15:0] RESET_CAUSE     = 16'h0015;
localparam logic [15:0] BUS_ERROR_ADDRESS = 16'h0016;
localparam logic [15:0] PHY_CONTROL     = 16'h0017;
localparam logic [15:0] LEFT_FCO_ERRORS = 16'h0035;
localparam logic [15:0] FLASH_COMMAND   = 16'h0020;
localparam logic [15:0] FLASH_ADDRESS   = 16'h0021;
localparam logic [15:0] FLASH_LENGTH    = 16'h0022;
localparam logic [15:0] FLASH_STATUS    = 16'h0023;
localparam logic [15:0] ALIGN_CONTROL   = 16'h0030;
localparam logic [15:0] LEFT_ALIGN_STATUS = 16'h0031;
localparam logic [15:0] RIGHT_ALIGN_STATUS = 16'h0032;
localparam logic [15:0] LEFT_ALIGN_TIME = 16'h0033;
localparam logic [15:0] RIGHT_ALIGN_TIME = 16'h0034;
localparam logic [15:0] LEFT_LANE_TRIM  = 16'h0038;
localparam logic [15:0] RIGHT_LANE_TRIM = 16'h003a;
localparam logic [15:0] FLASH_PAGE      = 16'h0040;

localparam logic [31:0] BLOCK_IDS [5:1] = '{32'hb10c_0005, 32'hb10c_0004, 32'hb10c_0003,
                                            32'hb10c_0002, 32'hb10c_0001};

// flash commands and load results
localparam int OP_PROGRAM = 1;
localparam int OP_ERASE = 2;
localparam int OP_STATUS = 3;
localparam int OP_READ = 4;
localparam int OP_LOAD = 5;
localparam int LOAD_OK = 1;
localparam int LOAD_MAGIC = 2;
localparam int LOAD_VERSION = 3;
localparam int LOAD_LENGTH = 4;
localparam int LOAD_CRC = 5;

function automatic logic [31:0] pattern(int block, int offset, int round);
    return 32'(block * 32'h1111_0000 + offset * 32'h0101 + round * 32'h0100_0000) ^ 32'h5a00_00a5;
endfunction

task automatic wait_domain_cycles(int block, int count);
    repeat (count) @(posedge domain_clk[block]);
endtask

// every block answers and keeps what it is given
task automatic test_blocks();
    wait (side_good[0] && side_good[1]);
    spi_write(STATUS, 32'hffff_ffff);
    read_expect(ID, 32'h464d_4357, "id");
    spi_write(SCRATCH, 32'hcafe_f00d);
    read_expect(SCRATCH, 32'hcafe_f00d, "scratch");
    // the words kept in the block RAM copy, and an offset beyond the map
    // whose low bits are those of a trim word
    for (int k = 0; k < 4; k++)
        spi_write(LEFT_LANE_TRIM + 16'(k), 32'h5a00_0000 | 32'(k));
    spi_write(16'h00b8, 32'hdead_beef);
    read_expect(16'h00b8, 32'h0, "offset beyond the block 0 map");
    for (int k = 0; k < 4; k++)
        read_expect(LEFT_LANE_TRIM + 16'(k), 32'h5a00_0000 | 32'(k), "lane trim word");
    read_expect(SCRATCH, 32'hcafe_f00d, "scratch after the trim writes");
    for (int block = 1; block <= 5; block++) begin
        read_expect(block_address(block, 0), BLOCK_IDS[block], "block id");
        for (int offset = 1; offset < 4; offset++)
            spi_write(block_address(block, offset), pattern(block, offset, 0));
        for (int offset = 1; offset < 4; offset++)
            read_expect(block_address(block, offset), pattern(block, offset, 0), "block register");
    end
    read_expect(STATUS, 32'h0, "status before the unmapped access");
    read_error(16'h6000, "unmapped block");
    check(read_status == 8'h55, $sformatf("unmapped read status %h", read_status));
    read_expect(STATUS, 32'h1, "status after the unmapped access");
    spi_write(STATUS, 32'h1);
    read_expect(STATUS, 32'h0, "status cleared");
    read_expect(RESET_STATUS, 32'h0003_3e00, "reset status with every channel ready");
    read_expect(BUS_ERROR_ADDRESS, 32'h6000, "address of the failed access");
    read_expect(VERSION, 32'h0000_0001, "version");
    read_expect(RESET_CAUSE, 32'h1, "reset cause after RESET_N");
    spi_write(RESET_CAUSE, 32'h1);
    read_expect(RESET_CAUSE, 32'h0, "reset cause cleared");
    read_expect(TEMPERATURE_LIMIT, 32'h3f, "temperature limit at reset");
    spi_write(PHY_CONTROL, 32'h1);
    read_expect(PHY_CONTROL, 32'h1, "PHY reset held");
    spi_write(PHY_CONTROL, 32'h0);
    spi_write(RIGHT_LANE_TRIM + 1, 32'h1234_5678);
    read_expect(RIGHT_LANE_TRIM + 1, 32'h1234_5678, "right lane trims");
    spi_read(LEFT_ALIGN_STATUS, read_data, read_status);
    check(read_data[0] == 1 && read_data[7:4] == 0, $sformatf("left align status %h", read_data));
    spi_read(RIGHT_ALIGN_STATUS, read_data, read_status);
    check(read_data[0] == 1 && read_data[7:4] == 0, $sformatf("right align status %h", read_data));
    spi_read(LEFT_ALIGN_TIME, read_data, read_status);
    check(read_data > 0 && read_data < 200, $sformatf("left alignment took %0d us", read_data));
    read_expect(RIGHT_ALIGN_TIME, dut.right_align_time, "right alignment time");
    read_expect(LEFT_FCO_ERRORS, 32'(left_capture.fco_error_count), "left FCO error count");
    read_expect(RIGHT_LOSSES, 32'h0, "right losses");
endtask

// an access to a stopped domain ends in error, the others stay reachable,
// and after the clock returns the same domain answers with its own data
task automatic test_stopped();
    int error_count;
    int offsets [7] = '{0, 1, 2, 3, 4, 6, 9};
    error_count = 0;
    for (int block = 1; block <= 5; block++) begin
        int other;
        other = block % 5 + 1;
        foreach (offsets[k]) begin
            logic [31:0] first_value;
            logic [31:0] second_value;
            first_value = pattern(block, 1, k);
            second_value = pattern(block, 2, k);
            spi_write(block_address(block, 1), first_value);
            spi_write(block_address(block, 2), second_value);
            spi_write(block_address(block, 3), pattern(block, 3, k));

            // stop the domain clock a few of its cycles into the request
            fork
                spi_read(block_address(block, 2), read_data, read_status);
                begin
                    @(posedge hs_req[block]);
                    wait_domain_cycles(block, offsets[k]);
                    domain_run[block] = 0;
                end
            join
            if (read_status[0]) begin
                error_count++;
                check(read_data == 0, "an error completion carries data");
            end else begin
                check(read_data == second_value, $sformatf("block %0d read %h before the stop", block, read_data));
            end
            domain_run[block] = 0;

            read_expect(block_address(other, 0), BLOCK_IDS[other], "other block while one is stopped");
            read_error(block_address(block, 1), "stopped block");
            spi_read(STATUS, read_data, read_status);
            check(read_data[block] == 1, $sformatf("status bit of block %0d not set", block));
            spi_write(STATUS, 32'(1) << block);

            // a write to the stopped block fails now and never lands later,
            // also while its fields are still on the channel
            spi_write(block_address(block, 3), 32'hbad0_0000 | k);
            #(2us);

            // a late acknowledge of the abandoned request must not complete this one
            domain_run[block] = 1;
            read_expect(block_address(block, 1), first_value, "same block after the clock returns");
            check(read_status[3] == 1, "failed write not reported in the next status byte");
            read_expect(block_address(block, 2), second_value, "second register after the clock returns");
            read_expect(block_address(block, 3), pattern(block, 3, k), "register after a failed write");
        end
    end
    check(error_count > 0, "no stop point produced an error completion");
    $display("stopped: %0d of %0d stop points ended in error", error_count, 5 * 7);
endtask

// each domain reset alone in mid-traffic, then a request waiting at the
// moment its reset ends
task automatic test_resets();
    for (int block = 1; block <= 5; block++) begin
        logic [31:0] written [$];
        logic done;
        written.push_back(32'h0);
        done = 0;
        fork
            begin
                for (int round = 0; round < 12; round++) begin
                    logic [31:0] value;
                    value = pattern(block, 3, round + 1);
                    spi_write(block_address(block, 3), value);
                    written.push_back(value);
                    spi_read(block_address(block, 3), read_data, read_status);
                    if (!read_status[0])
                        check(read_data inside {written}, $sformatf("block %0d read %h, never written", block, read_data));
                end
                done = 1;
            end
            begin
                #(3000 + 1700 * block);
                domain_reset_request[block] = 1;
                #(900);
                domain_reset_request[block] = 0;
            end
        join

        // resets of a few domain cycles while a write waits for its
        // acknowledge: the write is carried out at most once
        for (int shift = 0; shift < 6; shift++) begin
            fork
                spi_write(block_address(block, 5), pattern(block, 5, shift));
                begin
                    @(posedge hs_req[block]);
                    wait_domain_cycles(block, shift);
                    domain_reset_request[block] = 1;
                    #1;
                    domain_reset_request[block] = 0;
                end
            join
            ctl_cycles(100);
        end

        // the request is presented while the reset is held and released
        // at a sweep of points around the presentation
        for (int shift = 0; shift < 8; shift++) begin
            domain_reset_request[block] = 1;
            fork
                spi_read(block_address(block, 0), read_data, read_status);
                begin
                    @(posedge dut.bus.channel_start[block]);
                    wait_domain_cycles(block, shift);
                    #0.1;
                    domain_reset_request[block] = 0;
                end
            join
            check(read_status[0] == 0 && read_data == BLOCK_IDS[block],
                  $sformatf("block %0d read across its reset end (shift %0d) gave %h status %h",
                            block, shift, read_data, read_status));
        end

        // soft reset from block 0, then the first access after it ends
        spi_write(block_address(block, 4), 32'h1234_5678);
        spi_write(RESET_CONTROL, 32'(1) << block);
        read_error(block_address(block, 4), "block in soft reset");
        spi_write(RESET_CONTROL, 32'h0);
        read_expect(block_address(block, 4), 32'h0, "first access after the soft reset");
        spi_write(STATUS, 32'hffff_ffff);
    end
endtask

// a ctl reset that ends inside a transaction must not run its tail
task automatic spi_bytes(byte values [$]);
    byte ignored;
    foreach (values[k]) spi_byte(values[k], ignored);
endtask

task automatic test_ctl_reset();
    byte head [$] = '{8'h02, 8'h10, 8'h05};
    byte tail [$] = '{8'h02, 8'h10, 8'h05, 8'haa, 8'hbb, 8'hcc, 8'hdd};
    spi_write(16'h1005, 32'h1111_1111);
    spi_write(SCRATCH, 32'h600d_cafe);
    spi_write(RIGHT_LANE_TRIM, 32'h0102_0304);
    read_expect(SCRATCH, 32'h600d_cafe, "scratch before the ctl resets");

    // reset between bytes, released with CS_N still low
    spi_select();
    spi_bytes(head);
    ctl_reset = 1;
    #(300);
    ctl_reset = 0;
    #(300);
    spi_bytes(tail);
    spi_deselect();
    read_expect(16'h1005, 32'h1111_1111, "register after a reset inside the transaction");

    // reset held when CS_N falls, released mid-transaction
    ctl_reset = 1;
    spi_select();
    spi_bytes(head);
    ctl_reset = 0;
    #(300);
    spi_bytes(tail);
    spi_deselect();
    read_expect(16'h1005, 32'h1111_1111, "register after a reset across the select");

    // reset in the middle of a byte
    spi_select();
    fork
        spi_bytes('{8'h02, 8'h10, 8'h05, 8'h02, 8'h10, 8'h05, 8'haa, 8'hbb, 8'hcc, 8'hdd});
        begin
            #(3 * 16 * spi_half + 5 * spi_half);
            ctl_reset = 1;
            #(150);
            ctl_reset = 0;
        end
    join
    spi_deselect();
    read_expect(16'h1005, 32'h1111_1111, "register after a reset inside a byte");

    // reset while a channel request is up
    spi_write(16'h3006, 32'h6666_0006);
    fork
        spi_read(16'h3006, read_data, read_status);
        begin
            @(posedge hs_req[3]);
            ctl_reset = 1;
            #(60);
            ctl_reset = 0;
        end
    join
    read_expect(16'h3006, 32'h6666_0006, "channel after a ctl reset during its request");
    read_expect(SCRATCH, 32'h0, "scratch after the ctl reset");
    read_expect(RIGHT_LANE_TRIM, 32'h0, "right lane trim after the ctl reset");

    // the soft reset bit of ctl gives a pulse of 16 cycles
    fork
        spi_write(RESET_CONTROL, 32'h1);
        begin
            int width;
            @(posedge ctl_soft_reset);
            width = 0;
            forever begin
                @(negedge ctl_clk);
                if (!ctl_soft_reset) break;
                width++;
            end
            check(width == 16, $sformatf("ctl soft reset pulse of %0d cycles", width));
        end
    join
endtask

// flash loader
task automatic wait_load(output int result);
    int guard;
    guard = 0;
    do begin
        #(50us);
        spi_read(FLASH_STATUS, read_data, read_status);
        guard++;
    end while (read_data[1] && guard < 800);
    result = read_data[7:4];
endtask

task automatic test_flash_good();
    int result;
    int file;
    int mismatches;
    logic [63:0] want;

    // host accesses to block 2 meet the loader writes on the same channel
    wait (dut.flash.streaming);
    for (int round = 0; round < 24; round++) begin
        spi_write(block_address(2, 1 + round % 3), pattern(2, 1, round));
        read_expect(block_address(2, 1 + round % 3), pattern(2, 1, round), "block 2 during a load");
    end
    wait_load(result);
    check(result == LOAD_OK, $sformatf("load result %0d", result));
    check(pt.store_writes == 12288, $sformatf("%0d calibration words written", pt.store_writes));
    check(pt.slope_writes == 1536, $sformatf("%0d slope entries written", pt.slope_writes));
    check(pt.cal_control == 32'h3, $sformatf("CAL_CONTROL %h after the load", pt.cal_control));
    mismatches = 0;
    file = $fopen({"", image_words_path()}, "r");
    if (file == 0) begin
        fail("expected words file missing");
    end else begin
        for (int k = 0; k < 12288; k++) begin
            void'($fscanf(file, "%h", want));
            if (pt.store[k] !== want) mismatches++;
        end
        for (int k = 0; k < 1536; k++) begin
            logic [31:0] slope;
            void'($fscanf(file, "%h", slope));
            if (pt.slopes[k] !== slope) mismatches++;
        end
        $fclose(file);
    end
    check(mismatches == 0, $sformatf("%0d calibration entries differ from the image", mismatches));
    if (mismatches != 0)
        $display("slopes %h %h %h ... %h, slope address %0d", pt.slopes[0], pt.slopes[1], pt.slopes[2], pt.slopes[1535], pt.slope_address);
    spi_read(STATUS, read_data, read_status);
    check(read_data[11] == 1 && read_data[12] == 0, $sformatf("status %h after a good load", read_data));
endtask

function automatic string image_words_path();
    string path;
    if (!$value$plusargs("words=%s", path)) path = "";
    return path;
endfunction

// a bad region ends the load before any write towards block 2
task automatic test_flash_refused(string reason);
    int result;
    wait_load(result);
    check(result == (reason == "crc" ? LOAD_CRC : reason == "version" ? LOAD_VERSION
                     : reason == "length" ? LOAD_LENGTH : LOAD_MAGIC), $sformatf("load result %0d", result));
    check(channel_accesses[2] == 0, $sformatf("%0d block 2 accesses during a refused load", channel_accesses[2]));
    check(pt.store_writes == 0 && pt.slope_writes == 0 && pt.control_writes == 0,
          "block 2 written by a refused load");
    spi_read(STATUS, read_data, read_status);
    check(read_data[12] == 1 && read_data[11] == 0, $sformatf("status %h after a refused load", read_data));
    read_expect(LOAD_FAILURES, 32'h1, "load failure count");
endtask

task automatic flash_command(int op, int address, int length);
    spi_write(FLASH_ADDRESS, 32'(address));
    spi_write(FLASH_LENGTH, 32'(length));
    spi_write(FLASH_COMMAND, 32'(op));
endtask

task automatic wait_flash_idle();
    int guard;
    guard = 0;
    do begin
        #(5us);
        spi_read(FLASH_STATUS, read_data, read_status);
        guard++;
    end while ((read_data[0] || read_data[1]) && guard < 2000);
    check(guard < 2000, "flash stays busy");
endtask

task automatic test_flash_host();
    int result;

    // the start-up load owns the flash: a program now is refused
    ctl_cycles(200);
    spi_read(FLASH_STATUS, read_data, read_status);
    check(read_data[1] == 1, $sformatf("no load running at start-up, status %h", read_data));
    flash_command(OP_PROGRAM, 32'h90_0200, 16);
    spi_read(FLASH_STATUS, read_data, read_status);
    check(read_data[16] == 1, "program during a load not refused");
    wait_load(result);
    check(result == LOAD_OK, $sformatf("start-up load result %0d", result));
    check(flash.program_count == 0, "refused program reached the flash");

    // erase, program a page from the buffer and read it back
    for (int k = 0; k < 64; k++)
        spi_write(FLASH_PAGE + 16'(k), 32'h0102_0304 * (k + 1));
    flash_command(OP_ERASE, 32'h90_0000, 0);
    wait_flash_idle();
    check(flash.erase_count == 1, "sector erase not seen by the flash");
    flash_command(OP_PROGRAM, 32'h90_0100, 256);
    wait_flash_idle();
    check(flash.program_count == 1, "page program not seen by the flash");
    for (int k = 0; k < 256; k++) begin
        logic [31:0] word;
        word = 32'h0102_0304 * (k / 4 + 1);
        check(flash.peek(32'h90_0100 + k) == word[8 * (3 - k % 4) +: 8],
              $sformatf("flash byte %0d after program", k));
    end
    for (int k = 0; k < 64; k++)
        spi_write(FLASH_PAGE + 16'(k), 32'h0);
    flash_command(OP_READ, 32'h90_0100, 256);
    wait_flash_idle();
    for (int k = 0; k < 64; k += 9)
        read_expect(FLASH_PAGE + 16'(k), 32'h0102_0304 * (k + 1), "page read back");
    flash_command(OP_READ, 32'h90_0105, 6);
    wait_flash_idle();
    read_expect(FLASH_PAGE, 32'h0406_0803, "short read, first word");
    read_expect(FLASH_PAGE + 1, 32'h0609_0000, "short read, zero-filled tail");
    flash_command(OP_STATUS, 0, 0);
    wait_flash_idle();
    spi_read(FLASH_STATUS, read_data, read_status);
    check(read_data[15:8] == 8'h00 && read_data[17:16] == 0, $sformatf("flash status %h", read_data));

    // a load asked for during an erase waits for the flash
    flash_command(OP_ERASE, 32'h90_0000, 0);
    flash_command(OP_LOAD, 0, 0);
    spi_read(FLASH_STATUS, read_data, read_status);
    check(read_data[16] == 0 && read_data[3] == 1, $sformatf("load during an erase: status %h", read_data));
    wait_flash_idle();
    check(flash.erase_count == 2, "second erase not seen");
    wait_load(result);
    check(result == LOAD_OK, $sformatf("queued load result %0d", result));
    check(pt.store_writes == 2 * 12288, $sformatf("%0d words after two loads", pt.store_writes));
endtask

// alignment supervisor
task automatic wait_good(int side, realtime limit, output realtime took);
    realtime start;
    start = $realtime;
    while (!side_good[side] && $realtime - start < limit) @(posedge ctl_clk);
    took = $realtime - start;
endtask

// every data lane steps from zero to the centre plus its trim, clamped to the line
task automatic check_lane_steps(int side, logic [63:0] trims);
    int centre;
    int want;
    for (int lane = 0; lane < 8; lane++) begin
        centre = side == 0 ? left_capture.steps[8] : right_capture.steps[8];
        want = centre + int'($signed(trims[8 * lane +: 8]));
        want = want < 0 ? 0 : want > 127 ? 127 : want;
        check((side == 0 ? left_capture.steps[lane] : right_capture.steps[lane]) == want,
              $sformatf("side %0d lane %0d stepped %0d times, expected %0d", side, lane,
                        side == 0 ? left_capture.steps[lane] : right_capture.steps[lane], want));
    end
endtask

task automatic test_align();
    realtime took;
    int centre;
    left_capture.eye_low = 23;
    left_capture.eye_high = 77;
    left_capture.good_slip = 4;
    right_capture.eye_low = 5;
    right_capture.eye_high = 49;
    right_capture.good_slip = 1;
    spi_write(LEFT_LANE_TRIM, 32'h02_01_00_ff);
    spi_write(LEFT_LANE_TRIM + 1, 32'hfe_03_00_00);
    // right trims that reach both ends of the delay line
    spi_write(RIGHT_LANE_TRIM, 32'h80_7f_e0_00);
    spi_write(RIGHT_LANE_TRIM + 1, 32'h05_64_65_9b);
    spi_write(ALIGN_CONTROL, 32'h0008_1033);

    wait_good(0, 1ms, took);
    check(side_good[0], "left never good");
    wait_good(1, 1ms, took);
    check(side_good[1], "right never good");
    centre = (23 + 77) / 2;
    check(left_capture.taps[8] inside {[centre - 1 : centre + 1]}, $sformatf("left FCO tap %0d", left_capture.taps[8]));
    check(left_capture.taps[0] == left_capture.taps[8] - 1 && left_capture.taps[3] == left_capture.taps[8] + 2
          && left_capture.taps[7] == left_capture.taps[8] - 2,
          $sformatf("left lane taps %0d %0d %0d", left_capture.taps[0], left_capture.taps[3], left_capture.taps[7]));
    check(left_capture.slip == 4, $sformatf("left slip %0d", left_capture.slip));
    check(right_capture.taps[8] inside {[26:28]}, $sformatf("right FCO tap %0d", right_capture.taps[8]));
    check_lane_steps(0, 64'hfe03_0000_0201_00ff);
    check_lane_steps(1, 64'h0564_659b_807f_e000);

    // left clock stops: left lost, right untouched
    fork
        begin
            left_capture.dco_present = 0;
            #(4us);
            check(!side_good[0], "left still good 4 us after its clock stopped");
            read_expect(LEFT_LOSSES, 32'h1, "left loss count");
            #(20us);
            left_capture.dco_present = 1;
            wait_good(0, 1ms, took);
            check(side_good[0], "left not good again");
            check(took < 200us, $sformatf("left realigned in %0t", took));
            $display("left realigned %0.1f us after its clock returned", took / 1us);
        end
        begin
            realtime start;
            start = $realtime;
            while ($realtime - start < 300us) begin
                @(posedge ctl_clk);
                if (!side_good[1]) begin
                    fail("right lost while the left clock was away");
                    break;
                end
            end
        end
    join

    // frame words go wrong on the right with its clock running
    right_capture.break_word = 1;
    #(2us);
    check(!side_good[1], "right still good with wrong frame words");
    right_capture.break_word = 0;
    wait_good(1, 1ms, took);
    check(side_good[1], "right not good again");
    spi_read(STATUS, read_data, read_status);
    check(read_data[10:7] == 4'b1111, $sformatf("status %h after both losses", read_data));
endtask

// ctl reset with both sides aligned and during a realignment
task automatic soft_ctl_reset();
    // RESET_CONTROL bit 0 through a release synchronizer, as at the top level
    fork
        spi_write(RESET_CONTROL, 32'h1);
        begin
            @(posedge ctl_soft_reset);
            ctl_reset = 1;
            @(negedge ctl_soft_reset);
            ctl_cycles(3);
            ctl_reset = 0;
        end
    join
endtask

typedef struct {
    int slips;
    int moves;
    int loads;
    int divider_resets;
    int clock_stops;
    int capture_resets;
    int fco_tap;
    int slip;
} capture_counts_t;

function automatic capture_counts_t left_counts();
    return '{left_capture.slips_taken, left_capture.moves, left_capture.loads, left_capture.divider_resets,
             left_capture.clock_stops, left_capture.capture_resets, left_capture.taps[8], left_capture.slip};
endfunction

function automatic capture_counts_t right_counts();
    return '{right_capture.slips_taken, right_capture.moves, right_capture.loads, right_capture.divider_resets,
             right_capture.clock_stops, right_capture.capture_resets, right_capture.taps[8], right_capture.slip};
endfunction

function automatic string show_counts(capture_counts_t counts);
    return $sformatf("slips %0d, moves %0d, loads %0d, divider resets %0d, clock stops %0d, capture resets %0d, FCO tap %0d, slip %0d",
                     counts.slips, counts.moves, counts.loads, counts.divider_resets,
                     counts.clock_stops, counts.capture_resets, counts.fco_tap, counts.slip);
endfunction

task automatic watch_good(realtime span, string what);
    realtime start;
    start = $realtime;
    while ($realtime - start < span) begin
        @(posedge ctl_clk);
        if (!side_good[0] || !side_good[1] || fco_lost[0] || fco_lost[1]) begin
            fail($sformatf("%s: side good %b%b, FCO lost %b%b", what, side_good[1], side_good[0], fco_lost[1], fco_lost[0]));
            break;
        end
    end
endtask

task automatic test_align_reset();
    realtime took;
    capture_counts_t left_before;
    capture_counts_t right_before;
    logic [31:0] left_status;
    logic [31:0] right_status;
    int base;

    // both eyes need an odd number of slips, so that a cleared toggle would show
    left_capture.eye_low = 23;
    left_capture.eye_high = 77;
    left_capture.good_slip = 3;
    right_capture.eye_low = 5;
    right_capture.eye_high = 49;
    right_capture.good_slip = 1;
    spi_write(ALIGN_CONTROL, 32'h0008_1033);
    wait_good(0, 1ms, took);
    wait_good(1, 1ms, took);
    check(side_good[0] && side_good[1], "sides not good before the reset");
    check(left_capture.slips_requested % 2 == 1 && right_capture.slips_requested % 2 == 1,
          $sformatf("slip requests %0d and %0d, both must be odd", left_capture.slips_requested, right_capture.slips_requested));
    #(20us);

    left_before = left_counts();
    right_before = right_counts();
    check(left_before.moves > 0 && right_before.moves > 0, "no delay moves before the reset");
    spi_read(LEFT_ALIGN_STATUS, left_status, read_status);
    spi_read(RIGHT_ALIGN_STATUS, right_status, read_status);
    $display("left before the reset: %s", show_counts(left_before));
    $display("right before the reset: %s", show_counts(right_before));

    fork
        soft_ctl_reset();
        watch_good(200us, "after a ctl reset with both sides good");
    join

    $display("left after the reset: %s", show_counts(left_counts()));
    $display("right after the reset: %s", show_counts(right_counts()));
    check(left_counts() == left_before, $sformatf("left capture side changed by the reset: %s", show_counts(left_counts())));
    check(right_counts() == right_before, $sformatf("right capture side changed by the reset: %s", show_counts(right_counts())));
    read_expect(LEFT_ALIGN_STATUS, left_status, "left alignment status after the reset");
    read_expect(RIGHT_ALIGN_STATUS, right_status, "right alignment status after the reset");
    read_expect(LEFT_LOSSES, 32'h0, "left losses after the reset");
    read_expect(RIGHT_LOSSES, 32'h0, "right losses after the reset");

    // left realigned by the host, reset in its sweep after an odd number of slips
    right_before = right_counts();
    base = left_capture.slips_requested;
    spi_write(ALIGN_CONTROL, 32'h0008_1013);
    while (!(dut.left_align.step == 4'd6 && (left_capture.slips_requested - base) % 2 == 1))
        @(posedge ctl_clk);
    ctl_cycles(30);
    soft_ctl_reset();
    wait_good(0, 1ms, took);
    check(side_good[0], "left not good again after a reset in its sweep");
    check(left_capture.slip == 3, $sformatf("left slip %0d after a reset in its sweep", left_capture.slip));
    check(left_capture.slips_taken == left_capture.slips_requested,
          $sformatf("left capture took %0d slips for %0d requests", left_capture.slips_taken, left_capture.slips_requested));
    check(side_good[1] && right_counts() == right_before,
          $sformatf("right changed by the left realignment: %s", show_counts(right_counts())));
endtask

// health: temperature, lock loss, events and the interrupt
task automatic test_health();
    #(20us);
    spi_read(TEMPERATURE, read_data, read_status);
    check(read_data[31] == 1 && read_data[5:0] == 6'd20, $sformatf("temperature %h", read_data));
    spi_write(IRQ_ENABLE, 32'h0001_0040);
    check(irq_n == 1, "interrupt before any event");
    pll_a_lock = 0;
    #(200);
    pll_a_lock = 1;
    ctl_cycles(10);
    check(irq_n == 0, "no interrupt after a lock loss");
    read_expect(PLL_A_LOSSES, 32'h1, "lock loss count");
    spi_write(STATUS, 32'h40);
    ctl_cycles(4);
    check(irq_n == 1, "interrupt stays after clearing");
    for (int n = 1; n <= 5; n++) begin
        @(posedge domain_clk[n]);
        domain_event[n] <= 1;
        @(posedge domain_clk[n]);
        domain_event[n] <= 0;
    end
    ctl_cycles(10);
    spi_read(STATUS, read_data, read_status);
    check(read_data[20:16] == 5'h1f, $sformatf("event bits %b", read_data[20:16]));
    check(irq_n == 0, "no interrupt after the dp event");
    spi_write(STATUS, 32'hffff_ffff);
    ctl_cycles(4);
    check(irq_n == 1, "interrupt after clearing every status bit");

    // the lock loss count survives a ctl reset
    ctl_reset = 1;
    #(100);
    ctl_reset = 0;
    ctl_cycles(20);
    read_expect(PLL_A_LOSSES, 32'h1, "lock loss count after a ctl reset");

    // every event toggle is left at one above, and the reset must not show it as an event
    spi_read(STATUS, read_data, read_status);
    check(read_data[20:16] == 5'h0, $sformatf("event bits %b after a ctl reset", read_data[20:16]));
    por_reset = 1;
    #(100);
    por_reset = 0;
    ctl_cycles(20);
    read_expect(PLL_A_LOSSES, 32'h0, "lock loss count after RESET_N");
endtask
