`timescale 1ps / 1ps

module solve_tb;

    localparam int PROGRAM_MAX = 32768;
    localparam int EXPECT_MAX = 16384;
    localparam int OP_REGISTER = 1;
    localparam int OP_BEAT = 2;
    localparam int OP_WAIT = 3;
    localparam int OP_RESET = 4;
    localparam logic [3:0] KIND_POINT = 4'd0;
    localparam logic [3:0] KIND_END = 4'd1;
    localparam logic [3:0] KIND_RESET = 4'd2;

    logic clock = 1'b0;
    logic reset = 1'b1;
    always #5556 clock = ~clock;

    // register bus
    logic        reg_valid = 1'b0;
    logic        reg_write = 1'b0;
    logic [15:0] reg_address = '0;
    logic [31:0] reg_write_data = '0;
    logic        reg_ready, reg_hit;
    logic [31:0] reg_read_data;

    // pair input
    logic         pair_valid = 1'b0;
    logic         pair_ready;
    logic         pair_last = 1'b0;
    logic [63:0]  pair_data = '0;
    logic [191:0] pixel = '0;

    // point output
    logic         point_valid;
    logic         point_last;
    logic [127:0] point_data;
    logic [191:0] point_pixel;

    solve_unit dut (
        .clock, .reset,
        .pair_valid, .pair_ready, .pair_last, .pair_data, .pixel,
        .point_valid, .point_last, .point_data, .point_pixel,
        .reg_valid, .reg_write, .reg_address, .reg_write_data, .reg_ready, .reg_read_data, .reg_hit
    );

    logic [271:0] program_lines [PROGRAM_MAX];
    logic [195:0] expect_lines [EXPECT_MAX];
    int expected_count;
    int received = 0;
    int mismatches = 0;
    string vectors;

    // end beats at least 26 cycles apart, because the solve holds one pixel record
    int cycle = 0;
    int end_cycle = -26;

    always @(posedge clock) begin
        cycle++;
        if (!reset && pair_valid && pair_ready && pair_last) begin
            if (cycle - end_cycle < 26) begin
                mismatches++;
                $display("end beat %0d cycles after the one before", cycle - end_cycle);
            end
            end_cycle = cycle;
        end
    end

    // points since the last reset, for the SOLVE_POINTS counter
    int points = 0;

    always @(posedge clock)
        if (reset)
            points = 0;
        else if (point_valid && !point_last)
            points++;

    // output check; a reset marker ends the beats that may be lost in a reset
    int compared = 0;

    always @(posedge clock)
        if (!reset && point_valid) begin
            if (received >= expected_count || expect_lines[received][195:192] == KIND_RESET) begin
                mismatches++;
                if (mismatches < 10)
                    $display("extra output beat %0d", received);
            end else if (point_last != (expect_lines[received][195:192] == KIND_END)
                         || (!point_last && point_data != expect_lines[received][127:0])
                         || (point_last && point_pixel != expect_lines[received][191:0])) begin
                mismatches++;
                if (mismatches < 10)
                    $display("beat %0d: got %0d %h, expected %h", received, point_last,
                             point_last ? point_pixel : {64'h0, point_data}, expect_lines[received]);
            end
            received++;
            compared++;
        end

    // stimulus changes on the falling edge, so the design samples it a half cycle later
    task automatic register_write(input logic [15:0] address, input logic [31:0] data);
        @(negedge clock);
        reg_valid = 1'b1;
        reg_write = 1'b1;
        reg_address = address;
        reg_write_data = data;
        while (!reg_ready) @(negedge clock);
        @(negedge clock);
        reg_valid = 1'b0;
        reg_write = 1'b0;
    endtask

    task automatic send_beat(input logic last, input logic [191:0] record, input logic [63:0] data);
        @(negedge clock);
        pair_valid = 1'b1;
        pair_last = last;
        pixel = record;
        pair_data = data;
        while (!pair_ready) @(negedge clock);
        @(negedge clock);
        pair_valid = 1'b0;
    endtask

    initial begin
        // the EBR come out of configuration cleared; a netlist has them cleared already
`ifndef NETLIST
        for (int i = 0; i < 12288; i++)
            dut.store.memory[i] = '0;
`endif
        if (!$value$plusargs("vectors=%s", vectors))
            vectors = "build/backend";
        for (int i = 0; i < PROGRAM_MAX; i++)
            program_lines[i] = '0;
        for (int i = 0; i < EXPECT_MAX; i++)
            expect_lines[i] = {196{1'b1}};
        $readmemh({vectors, "/solve_program.hex"}, program_lines);
        $readmemh({vectors, "/solve_expect.hex"}, expect_lines);
        expected_count = 0;
        while (expected_count < EXPECT_MAX && expect_lines[expected_count] != {196{1'b1}})
            expected_count++;
        if (program_lines[0] == '0 || expected_count == 0) begin
            $display("no vectors in %s", vectors);
            $display("0 passed, 1 failed");
            $finish;
        end

        repeat (5) @(negedge clock);
        reset = 1'b0;
        repeat (3) @(negedge clock);

        for (int line = 0; line < PROGRAM_MAX && program_lines[line][271:268] != 0; line++) begin
            case (int'(program_lines[line][271:268]))
                OP_REGISTER: register_write(program_lines[line][47:32], program_lines[line][31:0]);
                OP_BEAT: send_beat(program_lines[line][256], program_lines[line][255:64], program_lines[line][63:0]);
                OP_WAIT: repeat (int'(program_lines[line][31:0])) @(negedge clock);
                OP_RESET: begin
                    @(negedge clock);
                    reset = 1'b1;
                    while (received < expected_count && expect_lines[received][195:192] != KIND_RESET)
                        received++;
                    received++;
                    repeat (int'(program_lines[line][31:0])) @(negedge clock);
                    reset = 1'b0;
                end
                default: begin
                    $display("unknown command on line %0d", line);
                    mismatches++;
                end
            endcase
        end
        repeat (200) @(posedge clock);

        // points counter, then its clear
        @(negedge clock);
        reg_address = 16'h2252;
        #1;
        if (reg_read_data != 32'(points)) begin
            mismatches++;
            $display("SOLVE_POINTS reads %0d, %0d points were sent", reg_read_data, points);
        end
        register_write(16'h2252, 32'd0);
        reg_address = 16'h2252;
        #1;
        if (reg_read_data != 32'd0) begin
            mismatches++;
            $display("SOLVE_POINTS reads %0d after its clear", reg_read_data);
        end

        if (received != expected_count) begin
            $display("received %0d beats, expected %0d", received, expected_count);
            mismatches++;
        end
        $display("solve: %0d beats compared, %0d mismatches", compared, mismatches);
        if (mismatches == 0)
            $display("1 passed, 0 failed");
        else
            $display("0 passed, 1 failed");
        $finish;
    end

endmodule
