module ctl_counter #(
    parameter int WIDTH = 16
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             clear,
    input  logic             count,
    output logic [WIDTH-1:0] value
);

    // The reset and the clear are synchronous, so that both go to the set
    // and reset input of the flops instead of a multiplexer in front. A clear
    // and a count in one cycle leave one. The carry out of the increment is
    // set exactly when every bit is, so it stops the count at the top.
    logic [WIDTH-1:1] upper;
    logic [WIDTH-1:1] upper_next;
    logic             lowest;
    logic             full;
    logic             step;

    assign value              = {upper, lowest};
    assign {full, upper_next} = {1'b0, upper} + WIDTH'(lowest);
    assign step               = count && !full;

    always_ff @(posedge clk)
        if (reset || clear)
            upper <= '0;
        else if (step)
            upper <= upper_next;

    always_ff @(posedge clk)
        if (reset)
            lowest <= 1'b0;
        else if (clear)
            lowest <= count;
        else if (step)
            lowest <= !lowest;

endmodule
