module fft_bank_reference #(
    parameter int BANK = 0
) (
    input  logic        clk,
    input  logic        write_enable,
    input  logic [8:0]  write_address,
    input  logic [35:0] write_data,
    input  logic [8:0]  read_address,
    output logic [35:0] read_data
);

    (* no_rw_check *) logic [35:0] memory [0:511];

    initial $readmemh({"rtl/fft/fft_bank", 8'(8'd48 + BANK), ".hex"}, memory);

    always_ff @(posedge clk) begin
        if (write_enable)
            memory[write_address] <= write_data;
        read_data <= memory[read_address];
    end

endmodule

module fft_bank_references (
    input  logic         clk,
    input  logic [3:0]   write_enable,
    input  logic [8:0]   write_address,
    input  logic [35:0]  write_data,
    input  logic [8:0]   read_address,
    output logic [143:0] read_data
);

    for (genvar b = 0; b < 4; b++) begin : banks
        fft_bank_reference #(.BANK(b)) bank (
            .clk, .write_enable(write_enable[b]), .write_address, .write_data, .read_address,
            .read_data(read_data[36 * b +: 36])
        );
    end

endmodule
