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

    logic       compute_set;
    logic [1:0] window_set;

    // collection
    logic [8:0]  window_address;
    logic [35:0] window_read;
    logic [3:0]  collect_enable;
    logic [8:0]  collect_address;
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
        .data_address, .data_read, .table_address, .table_read,
        .write_enable(compute_enable), .write_address(compute_address), .write_data(compute_data),
        .beat_valid, .beat_bin, .beat_power_low, .beat_power_high, .finished
    );

    // two bank sets, roles swapped at every computed chirp
    logic [35:0] read_data [2][4];

    for (genvar set = 0; set < 2; set++) begin : sets
        for (genvar b = 0; b < 4; b++) begin : banks
            logic        computing;
            logic        write_enable;
            address_t    write_address, read_address;
            logic [35:0] write_data;

            assign computing = compute_set == 1'(set);

            always_comb begin
                if (computing) begin
                    write_enable  = compute_enable[b];
                    write_address = compute_address[b];
                    write_data    = compute_data[b];
                    read_address  = data_address[b];
                end else begin
                    write_enable  = collect_enable[b];
                    write_address = collect_address;
                    write_data    = collect_data;
                    read_address  = b == 3 ? window_address : table_address[b < 3 ? b : 0];
                end
            end

            // reads and writes of the engine never meet on one word
            ebr_512x36 #(.INIT(b == 0 ? fft_tables_pkg::BANK0_INIT : b == 1 ? fft_tables_pkg::BANK1_INIT
                               : b == 2 ? fft_tables_pkg::BANK2_INIT : fft_tables_pkg::BANK3_INIT)) bank (
                .clk,
                .write_enable, .write_address, .write_data,
                .read_address, .read_data(read_data[set][b])
            );
        end
    end

    always_comb
        for (int b = 0; b < 4; b++)
            data_read[b] = read_data[compute_set][b];

    always_comb
        for (int j = 0; j < 3; j++)
            table_read[j] = read_data[!compute_set][j];

    assign window_read = read_data[window_set[1]][3];

    // a chirp end swaps the sets unless the other one is still busy
    logic accept;

    assign accept = chirp_end && !chirp_lost && !busy;
    assign start  = accept;

    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            compute_set <= 1'b0;
            window_set  <= 2'b11;
            overrun     <= 1'b0;
        end else begin
            if (accept)
                compute_set <= !compute_set;
            window_set <= {window_set[0], !compute_set};
            overrun    <= chirp_end && !chirp_lost && busy;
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
