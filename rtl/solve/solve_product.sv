module solve_product (
    input  logic        clock,
    input  logic [21:0] length,
    input  logic [25:0] ratio,
    output logic [36:0] product
);

    // length in 2^-14 m times ratio in 2^-26 gives 2^-28 m. The main product drops the low
    // four bits of length and the low eight of ratio, and two small products restore the
    // part of them that the result keeps. All three go to multipliers.
    logic [35:0] main_1;
    logic [11:0] low_1;
    logic [15:0] tail_1;

    always_ff @(posedge clock) begin
        main_1 <= length[21:4] * ratio[25:8];
        low_1  <= ratio[25:18] * length[3:0];
        tail_1 <= ratio[7:0] * length[21:14];
    end

    logic [35:0] main_2;
    logic [16:0] small_2;

    always_ff @(posedge clock) begin
        main_2  <= main_1;
        small_2 <= (17'(low_1) << 4) + 17'(tail_1);
    end

    logic [36:0] partial_3;

    always_ff @(posedge clock)
        partial_3 <= 37'(main_2) + (37'(small_2) << 2);

    always_ff @(posedge clock)
        product <= partial_3;

endmodule
