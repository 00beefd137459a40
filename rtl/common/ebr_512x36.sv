module ebr_512x36 #(
    parameter logic [20479:0] INIT = 20480'd0
) (
    input  logic        clk,
    input  logic        write_enable,
    input  logic [8:0]  write_address,
    input  logic [35:0] write_data,
    input  logic [8:0]  read_address,
    output logic [35:0] read_data
);

    // the read data pass the block's own output register, which yosys does not
    // infer, so a read takes two cycles with no fabric register behind it
    PDPW16KD #(
        .REGMODE("OUTREG"), .RESETMODE("SYNC"), .GSR("DISABLED"),
        .INITVAL_00(INIT[0 +: 320]), .INITVAL_01(INIT[320 +: 320]), .INITVAL_02(INIT[640 +: 320]),
        .INITVAL_03(INIT[960 +: 320]), .INITVAL_04(INIT[1280 +: 320]), .INITVAL_05(INIT[1600 +: 320]),
        .INITVAL_06(INIT[1920 +: 320]), .INITVAL_07(INIT[2240 +: 320]), .INITVAL_08(INIT[2560 +: 320]),
        .INITVAL_09(INIT[2880 +: 320]), .INITVAL_0A(INIT[3200 +: 320]), .INITVAL_0B(INIT[3520 +: 320]),
        .INITVAL_0C(INIT[3840 +: 320]), .INITVAL_0D(INIT[4160 +: 320]), .INITVAL_0E(INIT[4480 +: 320]),
        .INITVAL_0F(INIT[4800 +: 320]), .INITVAL_10(INIT[5120 +: 320]), .INITVAL_11(INIT[5440 +: 320]),
        .INITVAL_12(INIT[5760 +: 320]), .INITVAL_13(INIT[6080 +: 320]), .INITVAL_14(INIT[6400 +: 320]),
        .INITVAL_15(INIT[6720 +: 320]), .INITVAL_16(INIT[7040 +: 320]), .INITVAL_17(INIT[7360 +: 320]),
        .INITVAL_18(INIT[7680 +: 320]), .INITVAL_19(INIT[8000 +: 320]), .INITVAL_1A(INIT[8320 +: 320]),
        .INITVAL_1B(INIT[8640 +: 320]), .INITVAL_1C(INIT[8960 +: 320]), .INITVAL_1D(INIT[9280 +: 320]),
        .INITVAL_1E(INIT[9600 +: 320]), .INITVAL_1F(INIT[9920 +: 320]),
        .INITVAL_20(INIT[10240 +: 320]), .INITVAL_21(INIT[10560 +: 320]),
        .INITVAL_22(INIT[10880 +: 320]), .INITVAL_23(INIT[11200 +: 320]),
        .INITVAL_24(INIT[11520 +: 320]), .INITVAL_25(INIT[11840 +: 320]),
        .INITVAL_26(INIT[12160 +: 320]), .INITVAL_27(INIT[12480 +: 320]),
        .INITVAL_28(INIT[12800 +: 320]), .INITVAL_29(INIT[13120 +: 320]),
        .INITVAL_2A(INIT[13440 +: 320]), .INITVAL_2B(INIT[13760 +: 320]),
        .INITVAL_2C(INIT[14080 +: 320]), .INITVAL_2D(INIT[14400 +: 320]),
        .INITVAL_2E(INIT[14720 +: 320]), .INITVAL_2F(INIT[15040 +: 320]),
        .INITVAL_30(INIT[15360 +: 320]), .INITVAL_31(INIT[15680 +: 320]),
        .INITVAL_32(INIT[16000 +: 320]), .INITVAL_33(INIT[16320 +: 320]),
        .INITVAL_34(INIT[16640 +: 320]), .INITVAL_35(INIT[16960 +: 320]),
        .INITVAL_36(INIT[17280 +: 320]), .INITVAL_37(INIT[17600 +: 320]),
        .INITVAL_38(INIT[17920 +: 320]), .INITVAL_39(INIT[18240 +: 320]),
        .INITVAL_3A(INIT[18560 +: 320]), .INITVAL_3B(INIT[18880 +: 320]),
        .INITVAL_3C(INIT[19200 +: 320]), .INITVAL_3D(INIT[19520 +: 320]),
        .INITVAL_3E(INIT[19840 +: 320]), .INITVAL_3F(INIT[20160 +: 320])
    ) memory (
        .DI0(write_data[0]), .DI1(write_data[1]), .DI2(write_data[2]), .DI3(write_data[3]),
        .DI4(write_data[4]), .DI5(write_data[5]), .DI6(write_data[6]), .DI7(write_data[7]),
        .DI8(write_data[8]), .DI9(write_data[9]), .DI10(write_data[10]), .DI11(write_data[11]),
        .DI12(write_data[12]), .DI13(write_data[13]), .DI14(write_data[14]), .DI15(write_data[15]),
        .DI16(write_data[16]), .DI17(write_data[17]), .DI18(write_data[18]), .DI19(write_data[19]),
        .DI20(write_data[20]), .DI21(write_data[21]), .DI22(write_data[22]), .DI23(write_data[23]),
        .DI24(write_data[24]), .DI25(write_data[25]), .DI26(write_data[26]), .DI27(write_data[27]),
        .DI28(write_data[28]), .DI29(write_data[29]), .DI30(write_data[30]), .DI31(write_data[31]),
        .DI32(write_data[32]), .DI33(write_data[33]), .DI34(write_data[34]), .DI35(write_data[35]),
        .ADW0(write_address[0]), .ADW1(write_address[1]), .ADW2(write_address[2]),
        .ADW3(write_address[3]), .ADW4(write_address[4]), .ADW5(write_address[5]),
        .ADW6(write_address[6]), .ADW7(write_address[7]), .ADW8(write_address[8]), .BE0(1'b1),
        .BE1(1'b1), .BE2(1'b1), .BE3(1'b1), .CEW(write_enable), .CLKW(clk), .CSW0(1'b0), .CSW1(1'b0),
        .CSW2(1'b0), .ADR0(1'b0), .ADR1(1'b0), .ADR2(1'b0), .ADR3(1'b0), .ADR4(1'b0),
        .ADR5(read_address[0]), .ADR6(read_address[1]), .ADR7(read_address[2]), .ADR8(read_address[3]),
        .ADR9(read_address[4]), .ADR10(read_address[5]), .ADR11(read_address[6]),
        .ADR12(read_address[7]), .ADR13(read_address[8]), .CER(1'b1), .OCER(1'b1), .CLKR(clk),
        .CSR0(1'b0), .CSR1(1'b0), .CSR2(1'b0), .RST(1'b0), .DO0(read_data[0]), .DO1(read_data[1]),
        .DO2(read_data[2]), .DO3(read_data[3]), .DO4(read_data[4]), .DO5(read_data[5]),
        .DO6(read_data[6]), .DO7(read_data[7]), .DO8(read_data[8]), .DO9(read_data[9]),
        .DO10(read_data[10]), .DO11(read_data[11]), .DO12(read_data[12]), .DO13(read_data[13]),
        .DO14(read_data[14]), .DO15(read_data[15]), .DO16(read_data[16]), .DO17(read_data[17]),
        .DO18(read_data[18]), .DO19(read_data[19]), .DO20(read_data[20]), .DO21(read_data[21]),
        .DO22(read_data[22]), .DO23(read_data[23]), .DO24(read_data[24]), .DO25(read_data[25]),
        .DO26(read_data[26]), .DO27(read_data[27]), .DO28(read_data[28]), .DO29(read_data[29]),
        .DO30(read_data[30]), .DO31(read_data[31]), .DO32(read_data[32]), .DO33(read_data[33]),
        .DO34(read_data[34]), .DO35(read_data[35])
    );

endmodule
