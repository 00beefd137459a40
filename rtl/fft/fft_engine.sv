module fft_engine (
    input  logic        clk,
    input  logic        reset,

    input  logic        in_valid,
    input  logic        in_last,
    input  logic [11:0] in_sample,
    input  logic [9:0]  in_index,
    input  logic [19:0] in_tag,

    output logic        out_valid,
    output logic        out_last,
    output logic [7:0]  out_bin,
    output logic [35:0] out_power_low,
    output logic [35:0] out_power_high,
    output logic [19:0] out_tag,

    output logic        overrun,
    output logic        queue_overflow
);

    import fft_pkg::*;

    // collection
    logic [8:0]  window_address;
    logic [35:0] window_read;
    logic [3:0]  collect_enable;
    logic [6:0]  collect_address;
    logic [35:0] collect_data;
    logic        chirp_end, chirp_lost;
    logic [19:0] chirp_tag;
    logic [9:0]  chirp_words;

    fft_collect collect (
        .clk, .reset,
        .in_valid, .in_last, .in_sample, .in_index, .in_tag,
        .window_address, .window_read,
        .write_enable(collect_enable), .write_address(collect_address), .write_data(collect_data),
        .chirp_end, .chirp_lost, .chirp_tag, .chirp_words
    );

    // computation
    logic        start, busy;
    address_t    data_address [4];
    logic        read_collected;
    // keep the set multiplexer on its own, because ABC otherwise copies it
    // into each slot's bank multiplexer at 72 LUTs more
    (* keep *) logic [35:0] data_read [4];
    address_t    table_address [3];
    logic [35:0] table_read [3];
    logic [3:0]  compute_enable;
    address_t    compute_address [4];
    logic [35:0] compute_data [4];
    logic        beat_valid, finished;
    logic [7:0]  beat_bin;
    logic [35:0] beat_power_low, beat_power_high;

    fft_compute compute (
        .clk, .reset,
        .start, .words(chirp_words), .busy,
        .data_address, .read_collected, .data_read, .table_address, .table_read,
        .write_enable(compute_enable), .write_address(compute_address), .write_data(compute_data),
        .beat_valid, .beat_bin, .beat_power_low, .beat_power_high, .finished
    );

    // set 0 collects and set 1 computes. Pass 0 reads the chirp from set 0, which
    // keeps two chirps in its free words, so the next one is collected while pass 0
    // runs. The tables are read from set 0, and the window from set 1 during pass 0.
    logic        collect_region, compute_region;
    logic [1:0]  from_collected;
    logic [35:0] collected_read [4], computed_read [4];

    for (genvar b = 0; b < 4; b++) begin : banks
        localparam logic [20479:0] INIT = b == 0 ? fft_tables_pkg::BANK0_INIT : b == 1 ? fft_tables_pkg::BANK1_INIT
                                        : b == 2 ? fft_tables_pkg::BANK2_INIT : fft_tables_pkg::BANK3_INIT;

        // region 1 starts at word 128 in banks 0 and 3 and at word 384 in banks 1
        // and 2, clear of the tables that are read
        logic [1:0] collect_high, compute_high;
        address_t   collected_address, computed_address;

        assign collect_high = {collect_region && (b == 1 || b == 2), collect_region};
        assign compute_high = {compute_region && (b == 1 || b == 2), compute_region};

        always_comb begin
            if (read_collected)
                collected_address = {compute_high, data_address[b][6:0]};
            else
                collected_address = b == 3 ? window_address : table_address[b < 3 ? b : 0];
            computed_address = read_collected && b == 3 ? window_address : data_address[b];
        end

        // reads and writes of the engine never meet on one word
        ebr_512x36 #(.INIT(INIT)) collected (
            .clk,
            .write_enable(collect_enable[b]), .write_address({collect_high, collect_address}),
            .write_data(collect_data),
            .read_address(collected_address), .read_data(collected_read[b])
        );

        ebr_512x36 #(.INIT(INIT)) computed (
            .clk,
            .write_enable(compute_enable[b]), .write_address(compute_address[b]), .write_data(compute_data[b]),
            .read_address(computed_address), .read_data(computed_read[b])
        );
    end

    always_comb
        for (int b = 0; b < 4; b++)
            data_read[b] = from_collected[1] ? collected_read[b] : computed_read[b];

    always_comb
        for (int j = 0; j < 3; j++)
            table_read[j] = collected_read[j];

    assign window_read = from_collected[1] ? computed_read[3] : collected_read[3];

    // a chirp end starts the computation and moves the collection to the other
    // region unless the computation is still busy
    logic accept;

    assign accept = chirp_end && !chirp_lost && !busy;
    assign start  = accept;

    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            collect_region <= 1'b0;
            compute_region <= 1'b0;
            from_collected <= '0;
            overrun        <= 1'b0;
        end else begin
            if (accept) begin
                collect_region <= !collect_region;
                compute_region <= collect_region;
            end
            from_collected <= {from_collected[0], read_collected};
            overrun        <= chirp_end && !chirp_lost && busy;
        end

    // end beats in chirp order
    localparam int QUEUE = 4;

    (* ram_style = "distributed" *) logic [20:0] queue [QUEUE];
    logic [1:0]  queue_head, queue_tail;
    logic [2:0]  queue_fill;
    logic        push, pop, stored, head_computed;
    logic [19:0] head_tag;

    assign push          = chirp_end;
    assign stored        = push && !(queue_fill == 3'(QUEUE) && !pop);
    assign {head_computed, head_tag} = queue[queue_head];
    assign pop           = queue_fill != 3'd0 && (head_computed ? finished : !beat_valid);

    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            queue_head     <= '0;
            queue_tail     <= '0;
            queue_fill     <= '0;
            queue_overflow <= 1'b0;
        end else begin
            queue_overflow <= push && !stored;
            queue_fill     <= queue_fill + 3'(stored) - 3'(pop);
            if (stored)
                queue_tail <= queue_tail + 2'd1;
            if (pop)
                queue_head <= queue_head + 2'd1;
        end

    always_ff @(posedge clk)
        if (stored)
            queue[queue_tail] <= {accept, accept ? chirp_tag : {chirp_tag[19:3], 1'b1, chirp_tag[1:0]}};

    // spectrum stream
    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            out_valid <= 1'b0;
            out_last  <= 1'b0;
        end else begin
            out_valid <= beat_valid || pop;
            out_last  <= !beat_valid && pop;
        end

    always_ff @(posedge clk) begin
        out_bin        <= beat_bin;
        out_power_low  <= beat_power_low;
        out_power_high <= beat_power_high;
        out_tag        <= beat_valid ? '0 : head_tag;
    end

endmodule
