`timescale 1ns / 1ps

module tb_scan #(
    // 3,060 dp_clk cycles at grade 8 and 2,550 at grade 7
    parameter int SPACING = 3060
);

    localparam real DP_PERIOD = 8.333;
    localparam int FILTER = 6;
    localparam int PIXEL_CYCLES = 3072;
    localparam int ACCEPT_MIN = 6;
    localparam int ACCEPT_MAX = 6;
    localparam int SILENT_RECORD = 6145;

    logic dp_clk = 0;
    logic reset = 1;
    logic por_reset = 1;
    always #(DP_PERIOD / 2) dp_clk = ~dp_clk;

    // scanner pins
    logic        strobe_pin = 0;
    logic [15:0] angle_pin = 0;
    logic        pll_b_lock = 1;

    logic        pixel_issue;
    logic [15:0] pixel_number;

    logic        status_valid [2];
    logic [15:0] status_pixel [2];
    logic [31:0] status_first [2];
    logic        status_lost [2];
    logic        status_short_tail [2];
    logic        status_truncated [2];

    logic         record_valid;
    logic [191:0] record;
    logic         record_full = 0;

    logic        reg_valid = 0;
    logic        reg_write = 0;
    logic [4:0]  reg_address = 0;
    logic [31:0] reg_wdata = 0;
    logic [31:0] reg_rdata;

    logic [5:0]  left_clear;
    logic [5:0]  right_clear;

    ctl_scan #(.SPACING(SPACING)) dut (
        .clk(dp_clk), .reset, .por_reset,
        .pixel_strobe_pin(strobe_pin), .angle_pin, .pll_b_lock,
        .pixel_issue, .pixel_number, .left_offset(), .right_offset(),
        .left_status_valid(status_valid[0]), .left_status_pixel(status_pixel[0]),
        .left_status_first(status_first[0]), .left_status_lost(status_lost[0]),
        .left_status_short_tail(status_short_tail[0]), .left_status_truncated(status_truncated[0]),
        .right_status_valid(status_valid[1]), .right_status_pixel(status_pixel[1]),
        .right_status_first(status_first[1]), .right_status_lost(status_lost[1]),
        .right_status_short_tail(status_short_tail[1]), .right_status_truncated(status_truncated[1]),
        .left_counts('0), .right_counts('0), .left_clear, .right_clear,
        .record_valid, .record, .record_full, .lost_event(),
        .reg_valid, .reg_write, .reg_address, .reg_wdata, .reg_rdata
    );

    int errors = 0;
    int checks = 0;

    task automatic fail(string message);
        errors++;
        if (errors <= 20)
            $display("%t: FAIL %s", $realtime, message);
    endtask

    // dp cycle count since reset, as the sequencer keeps it. A strobe is
    // accepted six cycles after the first edge that samples it high.
    longint unsigned now = 0;
    always @(posedge dp_clk)
        if (reset) now <= 0;
        else now <= now + 1;

    // side behaviour: 0 normal, 1 lost, 2 silent, 3 truncates
    int side_mode [2] = '{0, 0};
    longint unsigned side_index [2] = '{1000, 5000};

    typedef struct {
        longint unsigned due;
        logic [15:0] pixel;
        logic [31:0] first;
        logic lost;
        logic truncated;
    } status_t;

    status_t side_queue [2][$];

    // what each side sent for a pixel, by the low bits of its number
    logic [31:0]     sent_first [2][256];
    bit              silent [2][256];
    longint unsigned issued [256];
    longint unsigned delivered [2][256];
    longint unsigned last_record = 0;

    for (genvar side = 0; side < 2; side++) begin : sides
        always @(posedge dp_clk) begin
            status_valid[side] <= 0;
            if (pixel_issue) begin
                status_t entry;
                issued[pixel_number[7:0]] = now;
                silent[side][pixel_number[7:0]] = side_mode[side] == 2;
                entry.pixel = pixel_number;
                entry.first = 32'(side_index[side] + now / 2);
                entry.lost = side_mode[side] == 1;
                entry.truncated = side_mode[side] == 3;
                entry.due = now + (side_mode[side] == 1 ? 64 : PIXEL_CYCLES + 40 + 7 * side);
                sent_first[side][pixel_number[7:0]] = side_mode[side] == 2 ? 32'h0 : entry.lost ? 32'h0 : entry.first;
                if (side_mode[side] != 2)
                    side_queue[side].push_back(entry);
            end
            if (side_queue[side].size() > 0 && side_queue[side][0].due <= now) begin
                status_t entry;
                entry = side_queue[side].pop_front();
                delivered[side][entry.pixel[7:0]] = now;
                status_valid[side] <= 1;
                status_pixel[side] <= entry.pixel;
                status_first[side] <= entry.lost ? 32'h0 : entry.first;
                status_lost[side] <= entry.lost;
                status_short_tail[side] <= 0;
                status_truncated[side] <= entry.truncated;
            end
        end
    end

    // clear pulses, left counters in bits 0 to 5 and right in 6 to 11
    int clear_pulses [12] = '{default: 0};

    always @(posedge dp_clk)
        for (int k = 0; k < 6; k++) begin
            if (left_clear[k])
                clear_pulses[k]++;
            if (right_clear[k])
                clear_pulses[6 + k]++;
        end

    // expected records, filled by the scanner tasks
    typedef struct {
        longint unsigned rise;
        logic [15:0] angle;
        logic [1:0] lost;
        logic [1:0] truncated;
    } strobe_t;

    strobe_t expected [$];
    longint unsigned last_stamp = 0;
    logic [31:0] next_pixel = 0;
    int records = 0;

    always @(posedge dp_clk) if (record_valid) begin
        strobe_t want;
        records++;
        if (expected.size() == 0) begin
            fail($sformatf("record for pixel %0d without an accepted strobe", record[191:160]));
        end else begin
            longint unsigned stamp;
            want = expected.pop_front();
            stamp = record[159:96];
            last_stamp = stamp;
            checks++;
            if (record[191:160] != next_pixel)
                fail($sformatf("pixel number %0d, expected %0d", record[191:160], next_pixel));
            if (record[95:80] != want.angle)
                fail($sformatf("pixel %0d angle %h, expected %h", next_pixel, record[95:80], want.angle));
            if (stamp < want.rise + ACCEPT_MIN || stamp > want.rise + ACCEPT_MAX)
                fail($sformatf("pixel %0d timestamp %0d, strobe rose at %0d", next_pixel, stamp, want.rise));
            if (record[7:6] != want.lost)
                fail($sformatf("pixel %0d lost flags %b, expected %b", next_pixel, record[7:6], want.lost));
            if (record[3:2] != want.truncated)
                fail($sformatf("pixel %0d truncated flags %b, expected %b", next_pixel, record[3:2], want.truncated));
            if (record[15:8] != 0 || record[1:0] != 0)
                fail("reserved record bits set");
            if (record[79:48] != sent_first[0][next_pixel[7:0]] || record[47:16] != sent_first[1][next_pixel[7:0]])
                fail($sformatf("pixel %0d first samples %h %h, expected %h %h", next_pixel, record[79:48],
                               record[47:16], sent_first[0][next_pixel[7:0]], sent_first[1][next_pixel[7:0]]));
            // a pixel that both sides reported leaves once the older ones have
            if (!silent[0][next_pixel[7:0]] && !silent[1][next_pixel[7:0]]) begin
                longint unsigned ready;
                ready = delivered[0][next_pixel[7:0]] > delivered[1][next_pixel[7:0]]
                        ? delivered[0][next_pixel[7:0]] : delivered[1][next_pixel[7:0]];
                ready = ready > last_record ? ready : last_record;
                checks++;
                if (now > ready + 3)
                    fail($sformatf("pixel %0d recorded %0d cycles after both sides and the older pixels",
                                   next_pixel, now - ready));
            end
            last_record = now;
            // a side that never reports ends the pixel a fixed time after its issue
            if (silent[0][next_pixel[7:0]] || silent[1][next_pixel[7:0]]) begin
                checks++;
                if (now - issued[next_pixel[7:0]] != SILENT_RECORD)
                    fail($sformatf("pixel %0d with a silent side recorded %0d cycles after its issue, expected %0d",
                                   next_pixel, now - issued[next_pixel[7:0]], SILENT_RECORD));
            end
            next_pixel = next_pixel + 1;
        end
    end

    // the record that an accepted strobe rising before time base value `rise` must give
    function automatic void expect_strobe(longint unsigned rise, logic [15:0] angle, bit accepted);
        strobe_t entry;
        entry.rise = rise;
        entry.angle = angle;
        entry.lost = {side_mode[0] inside {1, 2}, side_mode[1] inside {1, 2}};
        entry.truncated = {side_mode[0] == 3, side_mode[1] == 3};
        if (accepted)
            expected.push_back(entry);
    endfunction

    // scanner: ANGLE held only for the setup and hold of the interface
    task automatic strobe(int high_ns, logic [15:0] angle, bit accepted);
        longint unsigned rise;
        angle_pin = ~angle;
        #(180.0);
        angle_pin = angle;
        #(20.0);
        strobe_pin = 1;
        fork
            begin
                @(posedge dp_clk);
                rise = now + 1;
            end
            begin
                #(high_ns);
                strobe_pin = 0;
            end
            begin
                #(100.0);
                angle_pin = ~angle;
            end
        join
        expect_strobe(rise, angle, accepted);
        #(200.0);
    endtask

    // A strobe whose pin rises just after the falling edge at which the time
    // base reads `at`, so that its rise is sampled by the next rising edge and
    // strobes placed this way are exactly as many cycles apart as their `at`.
    task automatic strobe_at(longint unsigned at, logic [15:0] angle, bit accepted);
        @(negedge dp_clk);
        checks++;
        if (now + 3 > at)
            fail($sformatf("strobe for cycle %0d placed at cycle %0d", at, now));
        while (now + 3 < at)
            @(negedge dp_clk);
        angle_pin = angle;
        repeat (3) @(negedge dp_clk);
        #(0.5);
        strobe_pin = 1;
        expect_strobe(at + 1, angle, accepted);
        #(100.0);
        angle_pin = ~angle;
        #(20.0);
        strobe_pin = 0;
    endtask

    task automatic wait_cycles(int count);
        repeat (count) @(posedge dp_clk);
    endtask

    task automatic read_register(input logic [4:0] address, output logic [31:0] value);
        @(posedge dp_clk);
        reg_valid <= 1;
        reg_write <= 0;
        reg_address <= address;
        // Read data are valid for one cycle only. Which edge takes the request
        // depends on the order of this process and the flops, and both
        // cycles are looked at, since the data are zero in the other one.
        @(negedge dp_clk);
        value = reg_rdata;
        @(posedge dp_clk);
        reg_valid <= 0;
        @(negedge dp_clk);
        value = value | reg_rdata;
        @(posedge dp_clk);
    endtask

    task automatic write_register(input logic [4:0] address, input logic [31:0] value);
        @(posedge dp_clk);
        reg_valid <= 1;
        reg_write <= 1;
        reg_address <= address;
        reg_wdata <= value;
        @(posedge dp_clk);
        reg_valid <= 0;
        reg_write <= 0;
    endtask

    task automatic expect_register(logic [4:0] address, logic [31:0] want, string name);
        logic [31:0] value;
        read_register(address, value);
        checks++;
        if (value !== want)
            fail($sformatf("%s reads %0d, expected %0d", name, value, want));
    endtask

    // pixel period in ns at 80 MS/s
    localparam real PIXEL_NS = 25600.0;

    task automatic pixel_gap(real ns);
        #(ns - 400.0 - 60.0);
    endtask

    string test;

    initial begin
        $timeformat(-9, 0, " ns", 0);
        if (!$value$plusargs("test=%s", test))
            test = "all";
        #100;
        por_reset = 0;
        reset = 0;
        wait_cycles(20);

        if (test == "all" || test == "strobes") begin
            // clean pixels, then glitches of every short length
            for (int k = 0; k < 4; k++) begin
                strobe(60, 16'h1000 + 16'(k), 1);
                pixel_gap(PIXEL_NS);
            end
            for (int width = 1; width < FILTER; width++) begin
                strobe(8 * width + 1, 16'h2000 + 16'(width), 0);
                #(3000.0);
            end
            pixel_gap(PIXEL_NS - 3000.0 * (FILTER - 1));
            strobe(60, 16'h3000, 1);
            pixel_gap(PIXEL_NS);

            // early strobe inside the spacing
            strobe(60, 16'h4000, 1);
            pixel_gap(PIXEL_NS * 0.5);
            strobe(60, 16'h4001, 0);
            pixel_gap(PIXEL_NS * 0.5);
            strobe(60, 16'h4002, 1);
            pixel_gap(PIXEL_NS);

            // missing strobes: one pixel period without a strobe
            side_mode = '{3, 3};
            strobe(60, 16'h5000, 1);
            pixel_gap(2.0 * PIXEL_NS);
            side_mode = '{0, 0};
            strobe(60, 16'h5001, 1);
            pixel_gap(PIXEL_NS);
            wait_cycles(PIXEL_CYCLES);

            expect_register(5'h07, FILTER - 1, "glitch count");
            expect_register(5'h06, 1, "early count");
            expect_register(5'h00, next_pixel - 1, "last pixel number");
            expect_register(5'h03, 16'h5001, "last angle");
            begin
                logic [31:0] low;
                read_register(5'h01, low);
                expect_register(5'h02, 32'(last_stamp >> 32), "timestamp high latched by the low read");
                checks++;
                if (low != last_stamp[31:0]) fail($sformatf("timestamp low %0d, expected %0d", low, last_stamp[31:0]));
            end
            expect_register(5'h04, 16, "left offset at reset");
            write_register(5'h05, 10'd700);
            expect_register(5'h05, 700, "right offset");
            expect_register(5'h18, 0, "PLL B losses");
        end

        if (test == "all" || test == "sides") begin
            side_mode = '{1, 0};
            strobe(60, 16'h6000, 1);
            pixel_gap(PIXEL_NS);
            side_mode = '{0, 2};
            strobe(60, 16'h6001, 1);
            pixel_gap(PIXEL_NS);
            wait_cycles(3 * PIXEL_CYCLES);
            side_mode = '{0, 0};
            strobe(60, 16'h6002, 1);
            pixel_gap(PIXEL_NS);
            wait_cycles(PIXEL_CYCLES);

            // a silent side on a slot that an earlier pixel of that side filled
            strobe(60, 16'h6003, 1);
            pixel_gap(PIXEL_NS);
            strobe(60, 16'h6004, 1);
            pixel_gap(PIXEL_NS);
            side_mode = '{2, 0};
            strobe(60, 16'h6005, 1);
            pixel_gap(PIXEL_NS);
            side_mode = '{0, 0};
            strobe(60, 16'h6006, 1);
            pixel_gap(PIXEL_NS);

            // statuses of the next group of four while the last slot waits
            side_mode = '{0, 2};
            strobe(60, 16'h6007, 1);
            pixel_gap(PIXEL_NS);
            side_mode = '{1, 1};
            strobe(60, 16'h6008, 1);
            pixel_gap(PIXEL_NS);
            side_mode = '{0, 0};
            wait_cycles(3 * PIXEL_CYCLES);
        end

        if (test == "all" || test == "spacing") begin
            // Strobes exactly SPACING cycles after the last accepted one are
            // taken, one cycle sooner is early. The first pair alternates the
            // shortest spacing with the 2,048 sample period.
            longint unsigned at;
            logic [31:0] early_before;
            read_register(5'h06, early_before);
            at = now + 100;
            strobe_at(at, 16'h7000, 1);
            for (int k = 1; k <= 6; k++) begin
                at += k % 2 == 1 ? SPACING : PIXEL_CYCLES;
                strobe_at(at, 16'h7000 + 16'(k), 1);
            end
            // one cycle short of the spacing: refused and counted early
            strobe_at(at + SPACING - 1, 16'h7100, 0);
            at += SPACING + 40;
            strobe_at(at, 16'h7101, 1);
            // a refused strobe does not restart the spacing, which runs from
            // the last accepted one
            strobe_at(at + SPACING / 2, 16'h7102, 0);
            at += SPACING;
            strobe_at(at, 16'h7103, 1);
            wait_cycles(2 * PIXEL_CYCLES);
            expect_register(5'h06, early_before + 2, "early count after the spacing strobes");
            expect_register(5'h07, 0, "glitch count after the spacing strobes");
        end

        if (test == "all" || test == "release") begin
            // A strobe that rose during a dp_clk reset and is still high at its
            // release is no pixel; the next strobe is pixel 0, and the one after
            // it pixel 1.
            strobe(60, 16'h8000, 1);
            pixel_gap(PIXEL_NS);
            wait_cycles(2 * PIXEL_CYCLES);
            checks++;
            if (expected.size() != 0)
                fail("records outstanding before the reset");
            reset = 1;
            #(2000.0);
            angle_pin = 16'h8001;
            #(20.0);
            strobe_pin = 1;
            #(100.0);
            angle_pin = 16'h8002;
            #(5000.0);
            @(negedge dp_clk);
            reset = 0;
            next_pixel = 0;
            #(11000.0);
            strobe_pin = 0;
            #(PIXEL_NS - 16120.0 - 200.0);
            strobe(60, 16'h8003, 1);
            pixel_gap(PIXEL_NS);
            strobe(60, 16'h8004, 1);
            pixel_gap(PIXEL_NS);
            wait_cycles(PIXEL_CYCLES);
            checks++;
            if (next_pixel != 2)
                fail($sformatf("%0d records after the release, expected 2", next_pixel));
            expect_register(5'h00, 1, "last pixel number after the release");
            expect_register(5'h03, 16'h8004, "last angle after the release");
            expect_register(5'h06, 0, "early count after the release");
            expect_register(5'h07, 0, "glitch count after the release");
        end

        if (test == "all" || test == "clears") begin
            // a write of any value to a framing counter clears that counter alone
            for (int address = 0; address < 32; address++) begin
                int earlier [12];
                earlier = clear_pulses;
                write_register(5'(address), address % 2 == 0 ? 32'h0 : 32'hffff_ffff);
                wait_cycles(3);
                for (int k = 0; k < 12; k++) begin
                    int want;
                    want = (k < 6 && address == 8 + k) || (k >= 6 && address == 16 + k - 6) ? 1 : 0;
                    checks++;
                    if (clear_pulses[k] - earlier[k] != want)
                        fail($sformatf("write to offset %02h gives %0d clear pulses of %s counter %0d, expected %0d",
                                       address, clear_pulses[k] - earlier[k], k < 6 ? "left" : "right", k % 6, want));
                end
            end

            // reads clear nothing
            begin
                int earlier [12];
                logic [31:0] value;
                earlier = clear_pulses;
                for (int address = 8; address < 22; address++)
                    read_register(5'(address), value);
                wait_cycles(3);
                checks++;
                if (clear_pulses != earlier)
                    fail("a read of a framing counter gives a clear pulse");
            end
        end

        wait_cycles(200);
        if (expected.size() != 0)
            fail($sformatf("%0d accepted strobes without a record", expected.size()));
        $display("tb_scan %s: %0d records, %0d checks, %0d errors", test, records, checks, errors);
        if (errors == 0)
            $display("1 passed, 0 failed");
        else
            $display("0 passed, 1 failed");
        $finish;
    end

endmodule
