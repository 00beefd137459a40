module frame_ring (
    input  logic        write_clock,
    input  logic        write_reset,
    input  logic        ring_write,
    input  logic [10:0] ring_write_address,
    input  logic [63:0] ring_write_data,
    output logic        slot_free,
    output logic [2:0]  write_slot,
    input  logic        commit,
    input  logic [37:0] commit_descriptor,
    output logic        write_in_reset,

    input  logic        read_clock,
    input  logic        read_reset,
    input  logic        ring_read,
    input  logic [10:0] ring_read_address,
    output logic [63:0] ring_read_data,
    output logic        frame_waiting,
    output logic [2:0]  read_slot,
    output logic [37:0] head_descriptor,
    output logic [3:0]  frames_waiting,
    input  logic        release_slot,
    output logic        read_in_reset
);

    function automatic logic [3:0] to_gray(input logic [3:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [3:0] from_gray(input logic [3:0] value);
        logic [3:0] binary;
        binary[3] = value[3];
        for (int i = 2; i >= 0; i--)
            binary[i] = binary[i + 1] ^ value[i];
        return binary;
    endfunction

    logic [3:0] write_binary, write_gray, read_gray_at_writer, read_binary_at_writer;
    logic [3:0] read_binary, read_gray, write_gray_at_reader, write_binary_at_reader;

    // one-unit reset
    logic unit_reset;
    logic write_held, read_held;
    logic read_released_at_writer, write_released_at_reader;

    assign unit_reset = write_reset | read_reset;

    reset_sync write_reset_sync (.clk(write_clock), .reset_in(unit_reset), .reset_out(write_held));
    reset_sync read_reset_sync  (.clk(read_clock),  .reset_in(unit_reset), .reset_out(read_held));

    sync_2ff read_state_sync (.clk(write_clock), .reset(write_held), .in(~read_held), .out(read_released_at_writer));
    sync_2ff write_state_sync (.clk(read_clock), .reset(read_held), .in(~write_held), .out(write_released_at_reader));

    assign write_in_reset = write_held | ~read_released_at_writer;
    assign read_in_reset = read_held | ~write_released_at_reader;

    // frame storage, eight slots of 256 words
    logic [63:0] ring [2048];

    always_ff @(posedge write_clock)
        if (ring_write)
            ring[ring_write_address] <= ring_write_data;

    // a plain register after the EBR output, because the EBR clock-to-out leaves
    // no room for logic at the MAC clock
    logic [63:0] ring_output;

    always_ff @(posedge read_clock) begin
        if (ring_read)
            ring_output <= ring[ring_read_address];
        ring_read_data <= ring_output;
    end

    // descriptors, written before the pointer that publishes them
    logic [37:0] descriptors [8];

    always_ff @(posedge write_clock)
        if (commit && !write_in_reset)
            descriptors[write_binary[2:0]] <= commit_descriptor;

    // write pointer

    sync_2ff #(.WIDTH(4)) read_pointer_sync (
        .clk(write_clock), .reset(write_held), .in(read_gray), .out(read_gray_at_writer));

    assign read_binary_at_writer = from_gray(read_gray_at_writer);
    assign slot_free = !write_in_reset && (write_binary - read_binary_at_writer) != 4'd8;
    assign write_slot = write_binary[2:0];

    always_ff @(posedge write_clock or posedge write_held)
        if (write_held) begin
            write_binary <= '0;
            write_gray <= '0;
        end else if (commit && !write_in_reset) begin
            write_binary <= write_binary + 1'b1;
            write_gray <= to_gray(write_binary + 1'b1);
        end

    // read pointer

    sync_2ff #(.WIDTH(4)) write_pointer_sync (
        .clk(read_clock), .reset(read_held), .in(write_gray), .out(write_gray_at_reader));

    assign write_binary_at_reader = from_gray(write_gray_at_reader);
    assign frame_waiting = !read_in_reset && read_gray != write_gray_at_reader;
    // a status count only, so a registered copy is enough
    always_ff @(posedge read_clock or posedge read_held)
        if (read_held)
            frames_waiting <= '0;
        else
            frames_waiting <= read_in_reset ? 4'd0 : write_binary_at_reader - read_binary;
    assign read_slot = read_binary[2:0];
    assign head_descriptor = descriptors[read_binary[2:0]];

    always_ff @(posedge read_clock or posedge read_held)
        if (read_held) begin
            read_binary <= '0;
            read_gray <= '0;
        end else if (release_slot && frame_waiting) begin
            read_binary <= read_binary + 1'b1;
            read_gray <= to_gray(read_binary + 1'b1);
        end

endmodule
