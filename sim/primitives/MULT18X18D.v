module MULT18X18D #(
    parameter REG_INPUTA_CLK = "NONE",
    parameter REG_INPUTA_CE = "CE0",
    parameter REG_INPUTA_RST = "RST0",
    parameter REG_INPUTB_CLK = "NONE",
    parameter REG_INPUTB_CE = "CE0",
    parameter REG_INPUTB_RST = "RST0",
    parameter REG_INPUTC_CLK = "NONE",
    parameter REG_PIPELINE_CLK = "NONE",
    parameter REG_PIPELINE_CE = "CE0",
    parameter REG_PIPELINE_RST = "RST0",
    parameter REG_OUTPUT_CLK = "NONE",
    parameter REG_OUTPUT_CE = "CE0",
    parameter REG_OUTPUT_RST = "RST0",
    parameter CLK0_DIV = "ENABLED",
    parameter CLK1_DIV = "ENABLED",
    parameter CLK2_DIV = "ENABLED",
    parameter CLK3_DIV = "ENABLED",
    parameter HIGHSPEED_CLK = "NONE",
    parameter GSR = "ENABLED",
    parameter CAS_MATCH_REG = "FALSE",
    parameter SOURCEB_MODE = "B_SHIFT",
    parameter MULT_BYPASS = "DISABLED",
    parameter RESETMODE = "SYNC"
) (
    input  A0, A1, A2, A3, A4, A5, A6, A7, A8, A9, A10, A11, A12, A13, A14, A15, A16, A17,
    input  B0, B1, B2, B3, B4, B5, B6, B7, B8, B9, B10, B11, B12, B13, B14, B15, B16, B17,
    input  C0, C1, C2, C3, C4, C5, C6, C7, C8, C9, C10, C11, C12, C13, C14, C15, C16, C17,
    input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  CLK0, CLK1, CLK2, CLK3, CE0, CE1, CE2, CE3, RST0, RST1, RST2, RST3,
    output P0, P1, P2, P3, P4, P5, P6, P7, P8, P9, P10, P11, P12, P13, P14, P15, P16, P17,
    output P18, P19, P20, P21, P22, P23, P24, P25, P26, P27, P28, P29, P30, P31, P32, P33, P34, P35,
    output SIGNEDP
);

    // the shift and register-out ports of the cascade are left out, so a design
    // that uses them fails to elaborate instead of running wrong

    wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

    // operands carry their sign control through the input registers
    reg  [18:0] a_q, b_q;
    reg  [35:0] pipeline_q, output_q;
    wire [18:0] a_in = REG_INPUTA_CLK == "NONE" ? {SIGNEDA, a} : a_q;
    wire [18:0] b_in = REG_INPUTB_CLK == "NONE" ? {SIGNEDB, b} : b_q;

    wire [35:0] a_wide = a_in[18] ? {{18{a_in[17]}}, a_in[17:0]} : {18'd0, a_in[17:0]};
    wire [35:0] b_wide = b_in[18] ? {{18{b_in[17]}}, b_in[17:0]} : {18'd0, b_in[17:0]};
    wire [35:0] product = a_wide * b_wide;
    wire [35:0] pipeline = REG_PIPELINE_CLK == "NONE" ? product : pipeline_q;
    wire [35:0] result = REG_OUTPUT_CLK == "NONE" ? pipeline : output_q;

    always @(posedge CLK0)
        if (RST0) begin
            a_q        <= 19'd0;
            b_q        <= 19'd0;
            pipeline_q <= 36'd0;
            output_q   <= 36'd0;
        end else if (CE0) begin
            a_q        <= {SIGNEDA, a};
            b_q        <= {SIGNEDB, b};
            pipeline_q <= product;
            output_q   <= pipeline;
        end

    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
            P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = result;
    assign SIGNEDP = a_in[18] | b_in[18];

    // only CLK0, CE0 and RST0 with a synchronous reset are modelled
    initial
        if ((REG_INPUTA_CLK != "NONE" && REG_INPUTA_CLK != "CLK0")
            || (REG_INPUTB_CLK != "NONE" && REG_INPUTB_CLK != "CLK0")
            || (REG_PIPELINE_CLK != "NONE" && REG_PIPELINE_CLK != "CLK0")
            || (REG_OUTPUT_CLK != "NONE" && REG_OUTPUT_CLK != "CLK0")
            || REG_INPUTA_CE != "CE0" || REG_INPUTB_CE != "CE0" || REG_PIPELINE_CE != "CE0" || REG_OUTPUT_CE != "CE0"
            || REG_INPUTA_RST != "RST0" || REG_INPUTB_RST != "RST0" || REG_PIPELINE_RST != "RST0"
            || REG_OUTPUT_RST != "RST0" || RESETMODE != "SYNC" || MULT_BYPASS != "DISABLED"
            || CAS_MATCH_REG != "FALSE" || HIGHSPEED_CLK != "NONE") begin
            $display("MULT18X18D model: register mode not modelled");
            $finish;
        end

    always @(SOURCEA or SOURCEB)
        if (SOURCEA === 1'b1 || SOURCEB === 1'b1) begin
            $display("MULT18X18D model: shift inputs not modelled");
            $finish;
        end

endmodule
