module capture_gearbox #(
    parameter int LANES = 9
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  slip,
    input  logic [LANES-1:0][3:0] lane_bits,
    output logic                  word_valid,
    output logic [LANES-1:0][5:0] words
);

    // bits held per lane, newest in bit 0; at most five wait for a word
    logic [3:0]            held_count;
    logic [LANES-1:0][4:0] held;
    logic [3:0]            total;
    logic                  word_ready;
    logic [1:0]            shift;

    // A slip drops the oldest bit, which moves every word boundary one bit
    // later. The word then starts one bit lower in the joined bits, so the
    // slip only lowers the shift that picks the word.
    assign total      = slip ? held_count + 4'd3 : held_count + 4'd4;
    assign word_ready = total >= 4'd6;
    assign shift      = 2'(total - 4'd6);

    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            held_count <= '0;
            word_valid <= 1'b0;
        end else begin
            word_valid <= word_ready;
            held_count <= word_ready ? total - 4'd6 : total;
        end

    // the word is joined[shift + 5 : shift], picked in two steps of one and
    // two bits that every word bit shares
    for (genvar lane = 0; lane < LANES; lane++) begin : lanes
        logic [8:0] joined;
        logic [7:0] half;

        assign joined = {held[lane], lane_bits[lane]};
        assign half   = shift[0] ? joined[8:1] : joined[7:0];

        always_ff @(posedge clk or posedge reset)
            if (reset) begin
                held[lane]  <= '0;
                words[lane] <= '0;
            end else begin
                held[lane] <= joined[4:0];
                if (word_ready)
                    words[lane] <= shift[1] ? half[7:2] : half[5:0];
            end
    end

endmodule
