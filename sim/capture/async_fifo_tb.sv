`timescale 1ns/1ps

module async_fifo_tb;

    localparam int WIDTH = 16;

    logic write_clk = 0;
    logic read_clk = 0;
    logic write_reset = 1;
    logic read_reset = 1;
    logic write_enable = 0;
    logic read_enable = 0;
    logic [WIDTH-1:0] write_data;
    logic [WIDTH-1:0] read_data;
    logic write_full;
    logic read_empty;
    logic read_in_reset;

    always #5.0 write_clk = ~write_clk;
    always #6.65 read_clk = ~read_clk;

    async_fifo #(.WIDTH(WIDTH), .ADDRESS_BITS(4)) dut (.*);

    // scoreboard
    logic [WIDTH-1:0] expected [$];
    logic [WIDTH-1:0] sequence_number = 0;
    int errors = 0;
    int reads = 0;
    int writes = 0;
    int write_chance;
    int read_chance;
    bit force_write = 0;
    bit force_read = 0;

    task automatic fail(string message);
        errors++;
        if (errors <= 10)
            $display("%0t ns: %s", $realtime, message);
    endtask

    always @(posedge write_reset or posedge read_reset)
        expected.delete();

    // writer
    always @(posedge write_clk) begin
        if (write_enable && !write_full) begin
            expected.push_back(write_data);
            sequence_number <= sequence_number + 1;
            writes++;
        end
        if ((write_reset || read_reset) && !write_full)
            fail("writer not full during a reset");
    end

    always @(negedge write_clk) begin
        write_enable <= force_write || $urandom_range(99) < write_chance;
        write_data   <= (write_enable && !write_full) ? sequence_number + 1 : sequence_number;
    end

    // reader
    always @(posedge read_clk) begin
        if (read_enable && !read_empty) begin
            reads++;
            if (expected.size() == 0)
                fail($sformatf("read %0d with nothing written since the last reset", read_data));
            else begin
                if (read_data !== expected[0])
                    fail($sformatf("read %0d, expected %0d", read_data, expected[0]));
                void'(expected.pop_front());
            end
        end
        if ((write_reset || read_reset) && !read_empty)
            fail("reader not empty during a reset");
    end

    always @(negedge read_clk)
        read_enable <= force_read || $urandom_range(99) < read_chance;

    // one reset alone in mid-traffic, then an access in the first cycle after it
    task automatic reset_alone(bit write_side, int cycles);
        if (write_side) begin
            @(negedge write_clk) write_reset = 1;
            repeat (cycles) @(negedge write_clk);
            write_reset = 0;
        end else begin
            @(negedge read_clk) read_reset = 1;
            repeat (cycles) @(negedge read_clk);
            read_reset = 0;
        end
        force_write = 1;
        force_read = 1;
        repeat (3) @(posedge write_clk);
        force_write = 0;
        force_read = 0;
    endtask

    initial begin
        repeat (4) @(negedge write_clk);
        write_reset = 0;
        read_reset = 0;

        // reader faster than writer, so the FIFO runs nearly empty
        write_chance = 60;
        read_chance = 95;
        repeat (500) @(posedge write_clk);
        reset_alone(1, 2);
        repeat (500) @(posedge write_clk);
        reset_alone(0, 2);
        repeat (500) @(posedge write_clk);

        // reader slower than writer, so the FIFO is full when the reset hits
        write_chance = 95;
        read_chance = 30;
        repeat (300) @(posedge write_clk);
        reset_alone(1, 1);
        repeat (300) @(posedge write_clk);
        reset_alone(0, 1);
        repeat (300) @(posedge write_clk);

        // drain
        write_chance = 0;
        read_chance = 100;
        repeat (200) @(posedge read_clk);
        if (expected.size() != 0)
            fail($sformatf("%0d words written and never read", expected.size()));

        if (reads < 1000)
            fail($sformatf("only %0d reads", reads));
        $display("async_fifo_tb: %0d writes, %0d reads, %0d errors", writes, reads, errors);
        if (errors == 0)
            $display("1 passed, 0 failed");
        else
            $display("0 passed, 1 failed");
        $finish;
    end

endmodule
