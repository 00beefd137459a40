// $alu on CCU2C for a constant carry-in
//
// nextpnr puts a feed-in cell in front of every chain whose CIN is connected,
// constant or not, and routes the constant to it. Here the first half of the
// chain generates the carry-in from its LUT2 (D0 tied high keeps the LUT4 at
// zero), so CIN stays open and bit k of the sum lies in half k + 1. An odd
// width fills the half that would otherwise be idle.

(* techmap_celltype = "$alu" *)
module _90_carry_alu (A, B, CI, BI, X, Y, CO);
    parameter A_SIGNED = 0;
    parameter B_SIGNED = 0;
    parameter A_WIDTH = 1;
    parameter B_WIDTH = 1;
    parameter Y_WIDTH = 1;

    parameter _TECHMAP_CONSTMSK_CI_ = 0;
    parameter _TECHMAP_CONSTVAL_CI_ = 0;

    (* force_downto *)
    input [A_WIDTH-1:0] A;
    (* force_downto *)
    input [B_WIDTH-1:0] B;
    (* force_downto *)
    output [Y_WIDTH-1:0] X, Y;

    input CI, BI;
    (* force_downto *)
    output [Y_WIDTH-1:0] CO;

    // small adders go to LUTs and a carry-in from logic keeps the stock map
    wire _TECHMAP_FAIL_ = Y_WIDTH <= 4 || !_TECHMAP_CONSTMSK_CI_;

    localparam HALVES = ((Y_WIDTH + 2) / 2) * 2;
    localparam CELLS = HALVES / 2;

    (* force_downto *)
    wire [Y_WIDTH-1:0] A_buf, B_buf;
    \$pos #(.A_SIGNED(A_SIGNED), .A_WIDTH(A_WIDTH), .Y_WIDTH(Y_WIDTH)) A_conv (.A(A), .Y(A_buf));
    \$pos #(.A_SIGNED(B_SIGNED), .A_WIDTH(B_WIDTH), .Y_WIDTH(Y_WIDTH)) B_conv (.A(B), .Y(B_buf));

    // operands by half; half 0 is the carry generator
    (* force_downto *)
    wire [HALVES-1:0] AH = {{(HALVES - Y_WIDTH - 1){1'b0}}, A_buf, 1'b0};
    (* force_downto *)
    wire [HALVES-1:0] BH = {{(HALVES - Y_WIDTH - 1){1'b0}}, B_buf, 1'b0};
    (* force_downto *)
    wire [Y_WIDTH-1:0] BB = BI ? ~B_buf : B_buf;

    (* force_downto *)
    wire [HALVES-1:0] SH;
    (* force_downto *)
    wire [CELLS-1:0] FCO;

    localparam [15:0] SUM_INIT = 16'b1001011010101010;
    localparam [15:0] GENERATE_INIT = _TECHMAP_CONSTVAL_CI_ ? 16'h000F : 16'h0000;

    genvar i;
    generate
        for (i = 0; i < CELLS; i = i + 1) begin : slice
            if (i == 0) begin : first
                (* carry_generator *)
                CCU2C #(
                    .INIT0(GENERATE_INIT),
                    .INIT1(SUM_INIT),
                    .INJECT1_0("NO"),
                    .INJECT1_1("NO")
                ) ccu2c_i (
                    .A0(1'b0), .B0(1'b0), .C0(1'b0), .D0(1'b1),
                    .A1(AH[1]), .B1(BH[1]), .C1(BI), .D1(1'b1),
                    .S0(SH[0]), .S1(SH[1]),
                    .COUT(FCO[0])
                );
            end else begin : next
                CCU2C #(
                    .INIT0(SUM_INIT),
                    .INIT1(SUM_INIT),
                    .INJECT1_0("NO"),
                    .INJECT1_1("NO")
                ) ccu2c_i (
                    .CIN(FCO[i-1]),
                    .A0(AH[2*i]), .B0(BH[2*i]), .C0(BI), .D0(1'b1),
                    .A1(AH[2*i+1]), .B1(BH[2*i+1]), .C1(BI), .D1(1'b1),
                    .S0(SH[2*i]), .S1(SH[2*i+1]),
                    .COUT(FCO[i])
                );
            end
        end
    endgenerate

    assign Y = SH[Y_WIDTH:1];

    // carry out of bit k leaves half k + 1, from COUT where that half is the
    // second of its cell and from logic where it is the first
    generate
        for (i = 0; i < Y_WIDTH; i = i + 1) begin : carry
            if (i % 2 == 0) begin : from_cell
                assign CO[i] = FCO[i/2];
            end else begin : from_logic
                assign CO[i] = (A_buf[i] && BB[i]) || (CO[i-1] && (A_buf[i] || BB[i]));
            end
        end
    endgenerate

    assign X = A_buf ^ BB;
endmodule
