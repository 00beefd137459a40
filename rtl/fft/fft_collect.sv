module fft_collect
    import fft_pkg::*;
(
    input  logic        clk,
    input  logic        reset,

    input  logic        in_valid,
    input  logic        in_last,
    input  logic [11:0] in_sample,
    input  logic [9:0]  in_index,
    input  logic [19:0] in_tag,

    output logic [8:0]  window_address,
    input  logic [35:0] window_read,

    output logic [3:0]  write_enable,
    output logic [6:0]  write_address,
    output logic [35:0] write_data,

    output logic        chirp_end,
    output logic        chirp_lost,
    output logic [19:0] chirp_tag,
    output logic [9:0]  chirp_words
);

    logic        armed;
    logic        valid0, last0, lost0;
    logic [11:0] sample0;
    logic [9:0]  index0;

    logic        valid1, last1, lost1, half1, odd1;
    logic [11:0] sample1;
    logic [8:0]  pair1;

    logic        valid2, last2, lost2, half2, odd2;
    logic [11:0] sample2;
    logic [8:0]  pair2;

    logic        valid3, last3, lost3, odd3;
    logic [8:0]  pair3;
    logic [11:0] tag3;

    logic        valid4, last4, lost4, odd4;
    logic [8:0]  pair4;
    logic [11:0] tag4;

    logic        valid5, last5, lost5, odd5;
    logic [35:0] product5;
    data_t       windowed5;
    logic [8:0]  pair5;
    logic [11:0] tag5;

    logic        pending;
    data_t       even;
    logic [8:0]  even_pair;
    logic [9:0]  words;
    address_t    pair_address, flush_address;

    // input register, samples wait for index 0 after reset
    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            armed  <= 1'b0;
            valid0 <= 1'b0;
            last0  <= 1'b0;
            lost0  <= 1'b0;
        end else begin
            valid0 <= in_valid && (in_last || armed || in_index == 10'd0);
            last0  <= in_last;
            lost0  <= in_tag[2] || !armed;
            if (in_valid && (in_last || in_index == 10'd0))
                armed <= 1'b1;
        end

    // a chirp-end beat carries its tag in the sample and index fields, bits 19:12
    // as the pair, because it has no sample and no sample beat needs a tag
    always_ff @(posedge clk) begin
        sample0 <= in_last ? in_tag[11:0] : in_sample;
        index0  <= in_last ? {1'b0, in_tag[19:12], 1'b0} : in_index;
    end

    assign window_address = {1'b1, index0[9] ? ~index0[8:1] : index0[8:1]};

    // coefficient read
    always_ff @(posedge clk) begin
        valid1  <= valid0;
        last1   <= last0;
        lost1   <= lost0;
        half1   <= index0[0] ^ index0[9];
        odd1    <= index0[0];
        sample1 <= sample0;
        pair1   <= index0[9:1];

        valid2        <= valid1;
        last2         <= last1;
        lost2         <= lost1;
        half2         <= half1;
        odd2          <= odd1;
        sample2       <= sample1;
        pair2         <= pair1;
    end

    // window multiply, operands registered in cycle 3 and the product out in cycle 5
    fft_multiplier window (
        .clk,
        .a({{6{sample2[11]}}, sample2}),
        .b(half2 ? window_read[35:18] : window_read[17:0]),
        .p(product5)
    );

    assign windowed5 = data_t'(($signed(product5) + 36'sd2048) >>> 12);

    always_ff @(posedge clk) begin
        valid3 <= valid2;
        last3  <= last2;
        lost3  <= lost2;
        odd3   <= odd2;
        pair3  <= pair2;
        tag3   <= sample2;

        valid4 <= valid3;
        last4  <= last3;
        lost4  <= lost3;
        odd4   <= odd3;
        pair4  <= pair3;
        tag4   <= tag3;

        valid5 <= valid4;
        last5  <= last4;
        lost5  <= lost4;
        odd5   <= odd4;
        pair5  <= pair4;
        tag5   <= tag4;
    end

    // pairs to the banks, flush at the chirp end
    assign pair_address  = digit_reverse(pair5);
    assign flush_address = digit_reverse(even_pair);

    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            pending      <= 1'b0;
            words        <= '0;
            write_enable <= '0;
            chirp_end    <= 1'b0;
            chirp_lost   <= 1'b0;
            chirp_words  <= '0;
        end else begin
            write_enable <= '0;
            chirp_end    <= 1'b0;
            if (valid5 && !last5) begin
                pending <= !odd5;
                if (odd5) begin
                    words        <= 10'(pair5) + 10'd1;
                    write_enable <= 4'b0001 << bank_of(pair_address);
                end
            end
            if (valid5 && last5) begin
                pending     <= 1'b0;
                words       <= '0;
                chirp_end   <= 1'b1;
                chirp_lost  <= lost5;
                chirp_words <= pending ? 10'(even_pair) + 10'd1 : words;
                if (pending && !lost5)
                    write_enable <= 4'b0001 << bank_of(flush_address);
            end
        end

    always_ff @(posedge clk) begin
        if (valid5 && !last5 && !odd5) begin
            even_pair <= pair5;
            even      <= windowed5;
        end
        if (valid5 && last5) begin
            write_address <= flush_address[8:2];
            write_data    <= {18'd0, even};
        end else begin
            write_address <= pair_address[8:2];
            write_data    <= {windowed5, even};
        end
    end

    always_ff @(posedge clk)
        if (valid5 && last5)
            chirp_tag <= {pair5[7:0], tag5};

endmodule
