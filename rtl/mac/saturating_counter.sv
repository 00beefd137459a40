module saturating_counter (
    input  logic        clock,
    input  logic        reset,
    input  logic        count,
    input  logic        clear,
    output logic [31:0] value
);

    // reset and clear are synchronous, so both use the flip-flop set/reset input instead
    // of a LUT per bit. An event in the cycle of a clear is still counted.
    logic [32:0] next;

    assign next = {1'b0, value} + 33'd1;

    always_ff @(posedge clock)
        if (reset || (clear && !count))
            value <= '0;
        else if (count && !next[32])
            value <= next[31:0];

endmodule
