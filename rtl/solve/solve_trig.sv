module solve_trig #(
    parameter SINE_FILE = "rtl/solve/sine_table.hex"
) (
    input  logic               clock,
    input  logic signed [18:0] angle,
    output logic [25:0]        sine,
    output logic [25:0]        versine,
    output logic               negative
);

    localparam int ENTRIES = 768;

    // half the squared step, round(delta^2 x 2246 / 2^20), indexed by the 8-bit step
    function automatic logic [5:0] half_square_entry(input int code);
        int delta;
        delta = code >= 128 ? code - 256 : code;
        return 6'((delta * delta * 2246 + 524288) >> 20);
    endfunction

    logic [5:0] half_square_table [256];

    initial
        for (int code = 0; code < 256; code++)
            half_square_table[code] = half_square_entry(code);

    // magnitude, then table index and step
    logic [17:0] magnitude_1;
    logic        negative_1;

    always_ff @(posedge clock) begin
        magnitude_1 <= angle[18] ? 18'(-angle) : 18'(angle);
        negative_1 <= angle[18];
    end

    logic [17:0] rounded_1;
    logic [9:0]  index_2;
    logic signed [7:0] delta_2;
    logic        negative_2;

    assign rounded_1 = magnitude_1 + 18'd128;

    always_ff @(posedge clock) begin
        index_2 <= rounded_1[17:8];
        delta_2 <= $signed(rounded_1[7:0] ^ 8'h80);
        negative_2 <= negative_1;
    end

    // sine and cosine at the table point; the step as three partial sums of x 34315
    logic [26:0] table_data [1024];
    logic [26:0] sine_3, cosine_3;

    initial $readmemh(SINE_FILE, table_data, 0, ENTRIES);

    always_ff @(posedge clock) begin
        sine_3 <= table_data[index_2];
        cosine_3 <= table_data[10'(ENTRIES) - index_2];
    end

    logic signed [23:0] part_high_3, part_middle_3, part_low_3;
    logic [5:0]         half_square_3;
    logic               negative_3;

    always_ff @(posedge clock) begin
        part_high_3 <= (24'(delta_2) <<< 15) + (24'(delta_2) <<< 10);
        part_middle_3 <= (24'(delta_2) <<< 9) + (24'(delta_2) <<< 3);
        part_low_3 <= (24'(delta_2) <<< 1) + 24'(delta_2);
        half_square_3 <= half_square_table[$unsigned(delta_2)];
        negative_3 <= negative_2;
    end

    logic signed [17:0] step_4;
    logic [26:0]        sine_4, cosine_4;
    logic [5:0]         half_square_4;
    logic               negative_4;

    always_ff @(posedge clock) begin
        step_4 <= 18'((part_high_3 + part_middle_3 + part_low_3 + 24'sd32) >>> 6);
        sine_4 <= sine_3;
        cosine_4 <= cosine_3;
        half_square_4 <= half_square_3;
        negative_4 <= negative_3;
    end

    // first-order and second-order products in multipliers
    logic signed [35:0] cosine_step_5, sine_step_5;
    logic [14:0]        sine_square_5, cosine_square_5;
    logic [26:0]        sine_5, cosine_5;
    logic               negative_5;

    always_ff @(posedge clock) begin
        cosine_step_5 <= step_4 * $signed({1'b0, cosine_4[26:10]});
        sine_step_5 <= step_4 * $signed({1'b0, sine_4[26:10]});
        sine_square_5 <= sine_4[26:18] * half_square_4;
        cosine_square_5 <= cosine_4[26:18] * half_square_4;
        sine_5 <= sine_4;
        cosine_5 <= cosine_4;
        negative_5 <= negative_4;
    end

    // the table terms and the second-order terms are summed a stage ahead of the first-order ones
    logic signed [35:0] cosine_step_6, sine_step_6;
    logic signed [28:0] sine_base_6, versine_base_6;
    logic               negative_6;

    always_ff @(posedge clock) begin
        sine_base_6 <= $signed({2'd0, sine_5}) - $signed({14'd0, sine_square_5 >> 8});
        versine_base_6 <= $signed(29'(1 << 26)) - $signed({2'd0, cosine_5}) + $signed({14'd0, cosine_square_5 >> 8});
        cosine_step_6 <= cosine_step_5;
        sine_step_6 <= sine_step_5;
        negative_6 <= negative_5;
    end

    // sum and clamp
    logic signed [28:0] sine_sum, versine_sum;

    assign sine_sum = sine_base_6 + 29'(cosine_step_6 >>> 16);
    assign versine_sum = versine_base_6 + 29'(sine_step_6 >>> 16);

    function automatic logic [25:0] clamp(input logic signed [28:0] value);
        if (value < 0)
            return '0;
        if (value > 29'sd67108863)
            return 26'h3FFFFFF;
        return value[25:0];
    endfunction

    always_ff @(posedge clock) begin
        sine <= clamp(sine_sum);
        versine <= clamp(versine_sum);
        negative <= negative_6;
    end

endmodule
