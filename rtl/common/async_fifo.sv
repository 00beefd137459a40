module async_fifo #(
    parameter int WIDTH = 8,
    parameter int ADDRESS_BITS = 4
) (
    input  logic             write_clk,
    input  logic             write_reset,
    input  logic             write_enable,
    input  logic [WIDTH-1:0] write_data,
    output logic             write_full,

    input  logic             read_clk,
    input  logic             read_reset,
    input  logic             read_enable,
    output logic [WIDTH-1:0] read_data,
    output logic             read_empty,
    output logic             read_in_reset
);

    localparam int DEPTH = 1 << ADDRESS_BITS;

    function automatic logic [ADDRESS_BITS:0] to_gray(logic [ADDRESS_BITS:0] value);
        return value ^ (value >> 1);
    endfunction

    // one-unit reset
    logic unit_reset;
    logic write_held;
    logic read_held;
    logic write_released;
    logic read_released;
    logic read_released_at_writer;
    logic write_released_at_reader;

    assign unit_reset = write_reset | read_reset;

    reset_sync write_reset_sync (.clk(write_clk), .reset_in(unit_reset), .reset_out(write_held));
    reset_sync read_reset_sync  (.clk(read_clk),  .reset_in(unit_reset), .reset_out(read_held));

    assign write_released = ~write_held;
    assign read_released  = ~read_held;

    sync_2ff read_state_sync (
        .clk   (write_clk),
        .reset (write_held),
        .in    (read_released),
        .out   (read_released_at_writer)
    );

    sync_2ff write_state_sync (
        .clk   (read_clk),
        .reset (read_held),
        .in    (write_released),
        .out   (write_released_at_reader)
    );

    // storage and pointers
    logic [WIDTH-1:0] memory [DEPTH];

    logic [ADDRESS_BITS:0] write_binary;
    logic [ADDRESS_BITS:0] write_gray;
    logic [ADDRESS_BITS:0] read_gray_at_writer;
    logic [ADDRESS_BITS:0] write_binary_next;
    logic                  pointer_full;
    logic                  write_accept;
    logic [ADDRESS_BITS:0] read_binary;
    logic [ADDRESS_BITS:0] read_gray;
    logic [ADDRESS_BITS:0] write_gray_at_reader;
    logic [ADDRESS_BITS:0] read_binary_next;
    logic                  read_accept;

    // write side
    sync_2ff #(.WIDTH(ADDRESS_BITS + 1)) read_pointer_sync (
        .clk   (write_clk),
        .reset (write_held),
        .in    (read_gray),
        .out   (read_gray_at_writer)
    );

    assign write_binary_next = write_binary + 1'b1;
    assign pointer_full = write_gray == {~read_gray_at_writer[ADDRESS_BITS:ADDRESS_BITS-1],
                                         read_gray_at_writer[ADDRESS_BITS-2:0]};
    assign write_full = pointer_full | write_held | ~read_released_at_writer;
    assign write_accept = write_enable & ~write_full;

    always_ff @(posedge write_clk)
        if (write_accept)
            memory[write_binary[ADDRESS_BITS-1:0]] <= write_data;

    always_ff @(posedge write_clk or posedge write_held)
        if (write_held) begin
            write_binary <= '0;
            write_gray   <= '0;
        end else if (write_accept) begin
            write_binary <= write_binary_next;
            write_gray   <= to_gray(write_binary_next);
        end

    // read side
    sync_2ff #(.WIDTH(ADDRESS_BITS + 1)) write_pointer_sync (
        .clk   (read_clk),
        .reset (read_held),
        .in    (write_gray),
        .out   (write_gray_at_reader)
    );

    assign read_binary_next = read_binary + 1'b1;
    assign read_in_reset = read_held | ~write_released_at_reader;
    assign read_empty    = read_gray == write_gray_at_reader | read_in_reset;
    assign read_accept = read_enable & ~read_empty;
    assign read_data   = memory[read_binary[ADDRESS_BITS-1:0]];

    always_ff @(posedge read_clk or posedge read_held)
        if (read_held) begin
            read_binary <= '0;
            read_gray   <= '0;
        end else if (read_accept) begin
            read_binary <= read_binary_next;
            read_gray   <= to_gray(read_binary_next);
        end

endmodule
