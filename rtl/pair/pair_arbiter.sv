module pair_arbiter
    import pair_pkg::*;
#(
    parameter int SIDE = 0
) (
    input  logic                clk,
    input  logic                reset,
    input  pair_config_t        settings,
    input  logic signed [19:0]  expected [4],

    // candidate FIFO, read side
    input  logic [43:0]         candidate_data,
    input  logic                candidate_empty,
    output logic                candidate_read,
    input  logic                flush,

    // pixel sequence
    output logic                lists_ready,
    input  logic                want_valid,
    input  logic [15:0]         want_pixel,
    input  logic                want_load,
    input  logic                run_start,
    input  logic [1:0]          engine_start,
    input  logic                lost,
    output logic                lanes_done,
    input  logic                copy_start,
    output logic                copy_done,
    output logic                fold_done,
    input  logic                output_start,
    output logic                output_done,
    output logic                history_done,
    input  logic                history_clear,

    // boundary of beams 3 and 4: the right arbiter sends the lists, pairs and claims of beam 4,
    // the left one computes the boundary and sends back what beam 4 needs
    output edge_list_t          edge_list_out,
    input  edge_list_t          edge_list_in,
    output list_run_t           edge_run_out,
    input  list_run_t           edge_run_in,
    output edge_pair_t          edge_pair_out,
    input  edge_pair_t          edge_pair_in,
    output logic [17:0]         edge_explained_out,
    input  logic [17:0]         edge_explained_in,
    output logic [17:0]         edge_near_out,
    input  logic [17:0]         edge_near_in,
    output logic [7:0]          edge_copy_out,
    input  logic [7:0]          edge_copy_in,
    output logic [7:0]          edge_claimed_out,
    input  logic [7:0]          edge_claimed_in,
    output edge_fold_t          edge_fold_out,
    input  edge_fold_t          edge_fold_in,
    output history_write_t      edge_history_out,
    input  history_write_t      edge_history_in,

    // pair records of this side, in beam and return order
    output logic                record_valid,
    output logic                records_finished,
    output logic [63:0]         record_data,
    input  logic                record_read,

    output side_counts_t        counts
);

    localparam logic [2:0] FIRST_BEAM = SIDE == 0 ? 3'd0 : 3'd4;
    localparam int SEEN = SIDE == 0 ? 5 : 4;
    localparam int BOUNDARIES = SEEN - 1;

    // candidate words, one held in a register ahead of the list logic because the FIFO's read
    // data come straight from its distributed RAM
    logic [43:0] word;
    logic        word_valid;
    logic        word_take;
    logic [1:0]  word_lane;
    logic        word_direction;
    logic        word_end;
    logic        word_low;
    logic [15:0] word_pixel;
    logic [2:0]  word_status;
    peak_t       word_peak;

    assign word_end       = word[43];
    assign word_lane      = word[14:13];
    assign word_direction = word[16];
    assign word_low       = word[17];
    assign word_pixel     = word[42:27];
    assign word_status    = {word[12:5] != 8'd0, word[20], word[21]};
    assign word_peak      = '{position: word[42:28], magnitude: word[27:18],
                              corrected: 11'(word[27:18]) + 11'(pair_tables::SCALLOP[{~word[33], word[32:28]}])};

    // list pages: a list fills the page its committed list does not use and takes it over at its
    // list end. Each page keeps the pixel number and status of the list written into it.
    logic [3:0]  fill_count [4][2];
    logic        fill_low [4][2];
    logic        current [4][2];
    logic        held [4][2];
    logic [3:0]  held_count [4][2];
    logic        held_low [4][2];
    logic [2:0]  held_status [4][2];
    logic [15:0] page_pixel [4][2][2];
    logic [2:0]  page_status [4][2][2];
    logic        busy;

    // a list end that finds both pages in use is parked until the waiting list commits and then
    // takes the freed page. It has no candidates, because any candidate of its list would have
    // waited in the word register ahead of it, so only its header is kept.
    logic        parked [4][2];
    logic [15:0] parked_pixel [4][2];
    logic [2:0]  parked_status [4][2];

    // a committed list is kept while it may still be paired: the list of the pixel record in
    // hand, or any list while no record is in hand or once the record's lists are released. A
    // list that ends meanwhile waits in its fill page and takes over once the committed list is
    // released or no longer wanted. Only the words of its own beam and direction stop behind it,
    // because a lost chirp's list end can come ahead of other beams' lists of the pixel in hand.
    // Pixel numbers restart after a dp_clk reset, so no order between them is assumed.
    logic       wanted [4][2];
    logic       wanted_next [4][2][2];
    logic       current_next [4][2];
    logic       want_fresh;
    logic       keep_all;
    logic [1:0] word_here [4];
    logic [1:0] take_here [4];
    logic [1:0] accept_here [4];
    logic [1:0] list_kept [4];
    logic [1:0] waiting [4];
    logic [1:0] commit [4];
    logic [1:0] behind_here [4];
    logic [1:0] park_here [4];
    logic [1:0] refill_here [4];
    logic       accept_peak;
    logic       keep_run;

    // record hand-over
    logic        pixel_in_hand;
    logic [15:0] pixel_number;
    logic        pixel_taken;

    // registered for the wire from pair_top. In the cycle after a record is taken the arbiter
    // still sees none in hand, so every committed list is kept one cycle longer.
    always_ff @(posedge clk) begin
        pixel_in_hand <= !reset && want_valid;
        pixel_number  <= want_pixel;
        pixel_taken   <= !reset && want_load;
    end

    always_ff @(posedge clk)
        if (reset || flush)
            word_valid <= 1'b0;
        else if (candidate_read) begin
            word       <= candidate_data;
            word_valid <= 1'b1;
        end else if (word_take)
            word_valid <= 1'b0;

    // each beam and direction decides on its own, which keeps a select by the word's lane out
    // of the commit and the fill enables
    always_comb
        for (int lane = 0; lane < 4; lane++)
            for (int direction = 0; direction < 2; direction++) begin
                word_here[lane][direction]   = word_valid && word_lane == 2'(lane)
                                               && word_direction == direction[0];
                take_here[lane][direction]   = word_here[lane][direction] && !waiting[lane][direction];
                accept_here[lane][direction] = take_here[lane][direction] && !word_end
                                               && (word_low ? !fill_low[lane][direction]
                                                            : fill_count[lane][direction] != 4'd8);
                list_kept[lane][direction]   = held[lane][direction]
                                               && (!pixel_in_hand || keep_all || wanted[lane][direction]);
                commit[lane][direction]      = !list_kept[lane][direction]
                                               && (waiting[lane][direction] || word_here[lane][direction] && word_end);
                behind_here[lane][direction] = word_here[lane][direction] && word_end && waiting[lane][direction]
                                               && !parked[lane][direction];
                park_here[lane][direction]   = behind_here[lane][direction] && list_kept[lane][direction];
                refill_here[lane][direction] = waiting[lane][direction] && !list_kept[lane][direction]
                                               && (parked[lane][direction] || behind_here[lane][direction]);
            end

    assign word_take      = word_valid && (!waiting[word_lane][word_direction]
                                           || word_end && !parked[word_lane][word_direction]);
    assign candidate_read = !candidate_empty && (!word_valid || word_take);
    assign accept_peak    = word_take && !word_end
                            && (word_low ? !fill_low[word_lane][word_direction]
                                         : fill_count[word_lane][word_direction] != 4'd8);

    // the pixel-number tests are registered, so every committed list is kept in the cycle after
    // a record is taken, while they still compare against the record before. Only the test of
    // the page that becomes current is kept, and a list end taken in this cycle is tested from
    // the word.
    always_comb
        for (int lane = 0; lane < 4; lane++)
            for (int direction = 0; direction < 2; direction++) begin
                current_next[lane][direction] = !reset && (current[lane][direction] ^ commit[lane][direction]);
                for (int page = 0; page < 2; page++)
                    if (take_here[lane][direction] && word_end && current[lane][direction] != page[0])
                        wanted_next[lane][direction][page] = word_pixel == pixel_number;
                    else
                        wanted_next[lane][direction][page] = page_pixel[lane][direction][page] == pixel_number;
            end

    // the record in hand stays until its history is written, while a lost side, which ends its
    // lists at its strobes, can be two pixels ahead of it. Every committed list is therefore
    // kept from copy_start to the second cycle after the next record is taken, the last cycle
    // in which the pixel-number tests still compare against the record before.
    always_ff @(posedge clk) begin
        want_fresh <= !reset && pixel_taken;
        keep_all   <= !reset && (pixel_taken || copy_start || keep_all && !want_fresh);
        for (int lane = 0; lane < 4; lane++)
            for (int direction = 0; direction < 2; direction++)
                wanted[lane][direction] <= wanted_next[lane][direction][current_next[lane][direction]];
    end

    always_comb
        for (int lane = 0; lane < 4; lane++)
            for (int direction = 0; direction < 2; direction++)
                held_status[lane][direction] = page_status[lane][direction][current[lane][direction]];

    // lists being filled, waiting and parked, all dropped by a flush. A list end that comes while
    // a list waits takes the page that the waiting list frees in the same cycle, or else is parked.
    // While a list waits, commit is the inverse of its keep test, so the keep test is used here to
    // keep the word decode off the path into waiting.
    always_ff @(posedge clk)
        for (int lane = 0; lane < 4; lane++)
            for (int direction = 0; direction < 2; direction++) begin
                if (reset || flush)
                    waiting[lane][direction] <= 1'b0;
                else
                    waiting[lane][direction] <= parked[lane][direction] || behind_here[lane][direction]
                                                || list_kept[lane][direction] && (waiting[lane][direction]
                                                   || word_here[lane][direction] && word_end);

                if (reset || flush || commit[lane][direction]) begin
                    fill_count[lane][direction] <= '0;
                    fill_low[lane][direction]   <= 1'b0;
                end else if (accept_here[lane][direction]) begin
                    if (word_low)
                        fill_low[lane][direction] <= 1'b1;
                    else
                        fill_count[lane][direction] <= fill_count[lane][direction] + 1'b1;
                end
            end

    always_ff @(posedge clk)
        for (int lane = 0; lane < 4; lane++)
            for (int direction = 0; direction < 2; direction++)
                if (reset || flush)
                    parked[lane][direction] <= 1'b0;
                else if (parked[lane][direction])
                    parked[lane][direction] <= list_kept[lane][direction];
                else if (park_here[lane][direction]) begin
                    parked[lane][direction]        <= 1'b1;
                    parked_pixel[lane][direction]  <= word_pixel;
                    parked_status[lane][direction] <= word_status;
                end

    // page headers: no list end leaves the register while a header is parked, so the parked bit
    // alone selects between the two
    logic [15:0] header_pixel [4][2];
    logic [2:0]  header_status [4][2];

    always_comb
        for (int lane = 0; lane < 4; lane++)
            for (int direction = 0; direction < 2; direction++) begin
                header_pixel[lane][direction]  = parked[lane][direction] ? parked_pixel[lane][direction] : word_pixel;
                header_status[lane][direction] = parked[lane][direction] ? parked_status[lane][direction] : word_status;
            end

    // committed lists, of which a flush keeps only those of a run that pair_top has started
    assign keep_run = busy || run_start || history_clear;

    always_ff @(posedge clk)
        if (reset) begin
            for (int lane = 0; lane < 4; lane++)
                for (int direction = 0; direction < 2; direction++) begin
                    held[lane][direction]    <= 1'b0;
                    current[lane][direction] <= 1'b0;
                end
        end else
            for (int lane = 0; lane < 4; lane++)
                for (int direction = 0; direction < 2; direction++) begin
                    for (int page = 0; page < 2; page++)
                        if (take_here[lane][direction] && word_end && current[lane][direction] != page[0]
                            || refill_here[lane][direction] && current[lane][direction] == page[0]) begin
                            page_pixel[lane][direction][page]  <= header_pixel[lane][direction];
                            page_status[lane][direction][page] <= header_status[lane][direction];
                        end
                    // the lists of the pixel just paired are released
                    if (copy_start && wanted[lane][direction])
                        held[lane][direction] <= 1'b0;
                    if (commit[lane][direction]) begin
                        held[lane][direction]       <= 1'b1;
                        held_count[lane][direction] <= fill_count[lane][direction];
                        held_low[lane][direction]   <= fill_low[lane][direction];
                        current[lane][direction]    <= !current[lane][direction];
                    end
                    if (flush)
                        held[lane][direction] <= held[lane][direction] && keep_run && wanted[lane][direction];
                end

    always_ff @(posedge clk)
        if (reset || copy_start)
            busy <= 1'b0;
        else if (run_start)
            busy <= 1'b1;

    // registered for the wire back to pair_top, whose cycle count starts one higher to cover it
    always_ff @(posedge clk)
        if (reset)
            lists_ready <= 1'b0;
        else begin
            logic ready;
            ready = !busy && !want_fresh;
            for (int lane = 0; lane < 4; lane++)
                ready = ready && held[lane][1] && wanted[lane][1];
            lists_ready <= ready;
        end

    // accepted candidates go to the engine and the claim copy a cycle later
    logic       store_write;
    logic [1:0] store_lane;
    logic       store_direction;
    logic       store_page;
    logic [3:0] store_index;
    peak_t      store_peak;

    always_ff @(posedge clk) begin
        store_write     <= !reset && accept_peak;
        store_lane      <= word_lane;
        store_direction <= word_direction;
        store_page      <= !current[word_lane][word_direction];
        store_index     <= word_low ? 4'd8 : fill_count[word_lane][word_direction];
        store_peak      <= word_peak;
    end

    // only the right arbiter sends lists, run parameters and pairs of its edge beam
    if (SIDE == 1) begin : edge_lists
        always_ff @(posedge clk)
            edge_list_out <= '{write: !reset && store_write && store_lane == 2'd0, direction: store_direction,
                               page: store_page, index: store_index, position: store_peak.position,
                               magnitude: store_peak.magnitude};
    end else begin : no_edge_lists
        assign edge_list_out = '0;
    end

    // run parameters, held from the start of a run: a lost side has no lists, a stale up list is dropped
    list_run_t  run_next [4];
    list_run_t  held_run [4];
    list_run_t  run [SEEN];
    logic [2:0] status [4];
    logic       armed;

    always_comb
        for (int lane = 0; lane < 4; lane++) begin
            logic use_up;
            use_up = !lost && held[lane][0] && wanted[lane][0];
            run_next[lane] = '{up_page: current[lane][0], down_page: current[lane][1],
                               up_count: use_up ? held_count[lane][0] : 4'd0,
                               down_count: lost ? 4'd0 : held_count[lane][1],
                               up_low_present: use_up && held_low[lane][0],
                               down_low_present: !lost && held_low[lane][1]};
        end

    always_ff @(posedge clk)
        if (run_start)
            for (int lane = 0; lane < 4; lane++) begin
                logic use_up;
                use_up = !lost && held[lane][0] && wanted[lane][0];
                held_run[lane] <= run_next[lane];
                status[lane]   <= held_status[lane][1] | (use_up ? held_status[lane][0] : 3'd0);
            end

    for (genvar beam = 0; beam < SEEN; beam++) begin : runs
        if (beam == 4) begin : edge_beam
            assign run[beam] = edge_run_in;
        end else begin : own_beam
            assign run[beam] = held_run[beam];
        end
    end

    assign edge_run_out = SIDE == 1 ? held_run[0] : '0;

    always_ff @(posedge clk)
        if (reset)
            armed <= 1'b0;
        else if (run_start)
            armed <= 1'b1;
        else if (copy_start)
            armed <= 1'b0;

    // engines, beams 0 and 1 in the first, 2 and 3 in the second
    logic [1:0]     engine_done;
    logic [1:0]     pair_write;
    logic [1:0]     pair_beam;
    logic [2:0]     pair_index [2];
    pair_slot_t     pair_data [2];
    logic [3:0]     engine_swapped [4];
    logic [4:0]     engine_lone [4];
    logic           history_start;
    logic [1:0]     engine_history_beam;
    history_write_t engine_history [2];

    for (genvar engine = 0; engine < 2; engine++) begin : engines
        logic [3:0] up_count [2], down_count [2];
        logic [3:0] swapped [2];
        logic [4:0] lone [2];

        assign up_count   = '{held_run[2 * engine].up_count, held_run[2 * engine + 1].up_count};
        assign down_count = '{held_run[2 * engine].down_count, held_run[2 * engine + 1].down_count};
        assign engine_swapped[2 * engine]     = swapped[0];
        assign engine_swapped[2 * engine + 1] = swapped[1];
        assign engine_lone[2 * engine]        = lone[0];
        assign engine_lone[2 * engine + 1]    = lone[1];

        pair_engine #(.BEAMS(2)) unit (
            .clk              (clk),
            .reset            (reset),
            .settings         (settings),
            .expected         (expected[2 * engine +: 2]),
            .list_write       (store_write && store_lane[1] == engine[0]),
            .list_beam        (store_lane[0]),
            .list_direction   (store_direction),
            .list_page        (store_page),
            .list_index       (store_index),
            .list_peak        (store_peak),
            .start            (engine_start[engine]),
            .up_page          ({held_run[2 * engine + 1].up_page, held_run[2 * engine].up_page}),
            .down_page        ({held_run[2 * engine + 1].down_page, held_run[2 * engine].down_page}),
            .up_count         (up_count),
            .down_count       (down_count),
            .up_low_present   ({held_run[2 * engine + 1].up_low_present, held_run[2 * engine].up_low_present}),
            .down_low_present ({held_run[2 * engine + 1].down_low_present, held_run[2 * engine].down_low_present}),
            .done             (engine_done[engine]),
            .pair_write       (pair_write[engine]),
            .pair_beam        (pair_beam[engine]),
            .pair_index       (pair_index[engine]),
            .pair_data        (pair_data[engine]),
            .swapped          (swapped),
            .lone             (lone),
            .history_clear    ((history_clear && engine_done[engine]) || history_start),
            .history_beam     (engine_history_beam[engine]),
            .history_write    (engine_history[engine])
        );
    end

    function automatic pair_probe_t probe_of(pair_slot_t pair);
        return '{valid: pair.valid, up_position: pair.up_position, down_position: pair.down_position,
                 strength: 11'(pair.up_magnitude) + 11'(pair.down_magnitude)};
    endfunction

    pair_probe_t load_pairs [2];

    assign load_pairs[0] = probe_of(pair_data[0]);
    assign load_pairs[1] = probe_of(pair_data[1]);

    // pairs of the two beams of an engine in one LUT RAM. No pass reads two beams of one engine in
    // the same cycle: the copy pass reads the presence and peak tests of beams 0 and 3 in its
    // first sub-pass and of beams 1 and 2 in its second, beside the probes. The output pass starts
    // during the last sub-pass of the fold test, which reads no store, and takes the stores over.
    typedef struct packed {
        pair_slot_t slot;
        logic [10:0] strength;
    } stored_pair_t;

    stored_pair_t pair_read [2];
    logic         store_beam [2];
    logic         pass_running;
    logic [5:0]   pass_step;
    logic         writing;
    logic [3:0]   output_step;
    logic [6:0]   history_step;
    logic         phase_start;

    assign phase_start = copy_start || output_start || history_start;

    // the beam half of each store address is registered, formed from the counts of the next cycle;
    // the history reads one beam a step, in both stores at the same half
    function automatic logic signed [3:0] history_source(logic [6:0] step);
        logic       engine, upper;
        logic [5:0] offset;
        logic [4:0] position;
        engine   = step >= 7'd48;
        offset   = engine ? 6'(step - 7'd48) : step[5:0];
        upper    = offset >= 6'd24;
        position = upper ? 5'(offset - 6'd24) : offset[4:0];
        return 4'(2 * engine) + 4'(upper) + (position[4:3] == 2'd1 ? -4'sd1 : position[4:3] == 2'd2 ? 4'sd1 : 4'sd0);
    endfunction

    always_ff @(posedge clk) begin
        logic [5:0]        pass_next;
        logic [3:0]        output_next;
        logic signed [3:0] source_next;
        pass_next     = copy_start ? 6'd0 : pass_step + 6'd1;
        output_next   = output_start ? 4'd0 : output_step + 4'd1;
        source_next   = history_source(history_start ? 7'd0 : history_step + 7'd1);
        store_beam[0] <= source_next[0];
        store_beam[1] <= source_next[0];
        if (output_start || (writing && output_step != 4'd15)) begin
            store_beam[0] <= !output_next[3];
            store_beam[1] <= output_next[3];
        end else if (copy_start || (pass_running && pass_step != 6'd63)) begin
            store_beam[0] <= !pass_next[5] && pass_next[4:3] == 2'd1;
            store_beam[1] <= !pass_next[5] && pass_next[4:3] == 2'd0;
        end
    end

    for (genvar engine = 0; engine < 2; engine++) begin : pair_stores
        stored_pair_t memory [16];
        (* keep *) logic [2:0] address;

        always_ff @(posedge clk)
            address <= phase_start ? 3'd0 : address + 3'd1;

        always_ff @(posedge clk)
            if (pair_write[engine])
                memory[{pair_beam[engine], pair_index[engine]}] <= '{slot: pair_data[engine],
                                                                     strength: load_pairs[engine].strength};

        assign pair_read[engine] = memory[{store_beam[engine], address}];
    end

    function automatic pair_probe_t probe_from(stored_pair_t stored);
        return '{valid: stored.slot.valid, up_position: stored.slot.up_position,
                 down_position: stored.slot.down_position, strength: stored.strength};
    endfunction

    pair_probe_t edge_read;

    if (SIDE == 1) begin : edge_pairs_out
        always_ff @(posedge clk)
            edge_pair_out <= '{write: !reset && pair_write[0] && !pair_beam[0], index: pair_index[0],
                               pair: load_pairs[0]};
    end else begin : no_edge_pairs_out
        assign edge_pair_out = '0;
    end

    if (SEEN == 5) begin : edge_pairs
        pair_probe_t memory [8];

        always_ff @(posedge clk)
            if (edge_pair_in.write)
                memory[edge_pair_in.index] <= edge_pair_in.pair;

        // the output pass starts during the last sub-pass, which reads only this memory
        (* keep *) logic [2:0] address;

        always_ff @(posedge clk)
            address <= copy_start ? 3'd0 : address + 3'd1;

        assign edge_read = memory[address];
    end else begin : no_edge_pairs
        assign edge_read = '0;
    end

    // claim copy of the lists, one block RAM per direction for the beams of the side (both pages,
    // the low-band peak at index 8) and distributed RAM for beam 4 in the left arbiter
    logic [1:0] explain_done;
    logic [8:0] explained_left [2][SEEN];
    logic [8:0] explained_right [2][SEEN];
    logic [8:0] near_left [2][SEEN];
    logic [8:0] near_right [2][SEEN];

    for (genvar direction = 0; direction < 2; direction++) begin : explains
        logic [3:0]      count [SEEN];
        logic [SEEN-1:0] low_present;
        logic [SEEN-1:0] page;
        logic [2:0]      read_beam;
        logic [3:0]      read_index;
        candidate_t      candidate;

        for (genvar beam = 0; beam < SEEN; beam++) begin : runs
            assign count[beam]       = direction ? run[beam].down_count : run[beam].up_count;
            assign low_present[beam] = direction ? run[beam].down_low_present : run[beam].up_low_present;
            assign page[beam]        = direction ? run[beam].down_page : run[beam].up_page;
        end

        (* ram_style = "block", no_rw_check *) candidate_t copy [128];
        candidate_t copy_read;

        always_ff @(posedge clk) begin
            if (store_write && store_direction == direction[0])
                copy[{store_lane, store_page, store_index}] <= '{position: store_peak.position,
                                                                 magnitude: store_peak.magnitude};
            copy_read <= copy[{read_beam[1:0], page[read_beam[1:0]], read_index}];
        end

        if (SEEN == 5) begin : with_edge
            candidate_t memory [16];
            candidate_t edge_low [2];
            logic       from_edge;
            logic       low;
            logic [3:0] address;

            always_ff @(posedge clk)
                if (edge_list_in.write && edge_list_in.direction == direction[0] && !edge_list_in.index[3])
                    memory[{edge_list_in.page, edge_list_in.index[2:0]}] <= '{position: edge_list_in.position,
                                                                             magnitude: edge_list_in.magnitude};

            always_ff @(posedge clk)
                if (edge_list_in.write && edge_list_in.direction == direction[0] && edge_list_in.index[3])
                    edge_low[edge_list_in.page] <= '{position: edge_list_in.position,
                                                     magnitude: edge_list_in.magnitude};

            always_ff @(posedge clk) begin
                from_edge <= read_beam == 3'd4;
                low       <= read_index[3];
                address   <= {page[4], read_index[2:0]};
            end

            assign candidate = !from_edge ? copy_read : low ? edge_low[address[3]] : memory[address];
        end else begin : without_edge
            assign candidate = copy_read;
        end

        pair_explain #(.BOUNDARIES(BOUNDARIES)) unit (
            .clk             (clk),
            .reset           (reset),
            .settings        (settings),
            .start           (run_start),
            .count           (count),
            .low_present     (low_present),
            .read_beam       (read_beam),
            .read_index      (read_index),
            .candidate       (candidate),
            .done            (explain_done[direction]),
            .explained_left  (explained_left[direction]),
            .explained_right (explained_right[direction]),
            .near_left       (near_left[direction]),
            .near_right      (near_right[direction])
        );
    end

    // peaks explained by each neighbour
    logic [8:0] up_left [4], up_right [4];
    logic [8:0] down_left [4], down_right [4];
    logic [8:0] up_near_left [4], up_near_right [4];
    logic [8:0] down_near_left [4], down_near_right [4];

    for (genvar beam = 0; beam < 4; beam++) begin : explained_routes
        if (SIDE == 1 && beam == 0) begin : edge_beam
            assign up_left[beam]        = edge_explained_in[8:0];
            assign down_left[beam]      = edge_explained_in[17:9];
            assign up_near_left[beam]   = edge_near_in[8:0];
            assign down_near_left[beam] = edge_near_in[17:9];
        end else begin : own_beam
            assign up_left[beam]        = explained_left[0][beam];
            assign down_left[beam]      = explained_left[1][beam];
            assign up_near_left[beam]   = near_left[0][beam];
            assign down_near_left[beam] = near_left[1][beam];
        end
        assign up_right[beam]        = explained_right[0][beam];
        assign down_right[beam]      = explained_right[1][beam];
        assign up_near_right[beam]   = near_right[0][beam];
        assign down_near_right[beam] = near_right[1][beam];
    end

    if (SEEN == 5) begin : edge_explained
        assign edge_explained_out = {explained_left[1][4], explained_left[0][4]};
        assign edge_near_out      = {near_left[1][4], near_left[0][4]};
    end else begin : no_edge_explained
        assign edge_explained_out = '0;
        assign edge_near_out      = '0;
    end

    assign lanes_done = armed && !run_start && &engine_done && &explain_done;

    // copy and fold passes: the bank holds the pairs of both late beams (1 and 3 of the side) and
    // meets the pairs of their neighbours, read one a step. Each pass has four sub-passes of eight
    // steps, a late beam against one neighbour each, and the fold pass follows the copy pass at
    // once. Beam 1 comes first. The left arbiter marks beam 4 in the third sub-pass of the copy
    // pass, early enough for the right one to decide its claims before its fold pass, and meets
    // beam 4 last in the fold pass, so the fold sums of beam 4 reach the right arbiter after its
    // own.
    localparam logic [1:0] EARLY_LOW = 2'd0, EARLY_HIGH = 2'd1, EDGE = 2'd2;

    function automatic logic [2:0] route(logic fold, logic [1:0] sub);
        case (sub)
            2'd0:    return {1'b0, EARLY_LOW};
            2'd1:    return {1'b0, EARLY_HIGH};
            2'd2:    return SIDE == 0 && !fold ? {1'b1, EDGE} : {1'b1, EARLY_HIGH};
            default: return SIDE == 0 && !fold ? {1'b1, EARLY_HIGH} : {1'b1, EDGE};
        endcase
    endfunction

    always_ff @(posedge clk)
        if (reset)
            pass_running <= 1'b0;
        else if (copy_start) begin
            pass_running <= 1'b1;
            pass_step    <= '0;
        end else if (pass_running) begin
            pass_step <= pass_step + 1'b1;
            if (pass_step == 6'd63)
                pass_running <= 1'b0;
        end

    logic [7:0] pair_valid_bits [4];
    logic [7:0] pair_explained [4];
    logic [7:0] pair_crossed [4];
    logic [7:0] copy_marks [4];
    logic [7:0] claimed [4];
    logic [7:0] kept [4];

    logic        mark_live;
    logic [5:0]  mark_step;
    logic        mark_copy;
    logic        result_live;
    logic [5:0]  result_step;
    logic [10:0] result_direct, result_folded;
    logic [7:0]  slot_copy [2];
    logic [11:0] slot_direct [8], slot_folded [8];
    logic [2:0]  probe_route;
    logic [1:0]  mark_source, result_source;
    pair_probe_t probe;
    logic        eligible;
    logic [2:0]  probe_index;

    assign probe_route   = route(pass_step[5], pass_step[4:3]);
    assign probe_index   = pass_step[2:0];
    assign mark_source   = 2'(route(mark_step[5], mark_step[4:3]));
    assign result_source = 2'(route(result_step[5], result_step[4:3]));

    // whether a probe may meet the slots is decided a step ahead, apart from the validity of the
    // probe read: a fold probe of an early beam by its keep flag, an edge probe by the claim of the
    // other arbiter. Those flags are final at least four cycles before the fold step is presented.
    logic probe_gate, probe_needs_valid;

    always_ff @(posedge clk) begin
        logic [5:0] step;
        logic [2:0] index, next_route;
        step       = copy_start ? 6'd0 : pass_step + 6'd1;
        index      = step[2:0];
        next_route = route(step[5], step[4:3]);
        case (next_route[1:0])
            EARLY_LOW: begin
                probe_gate        <= !step[5] || kept[0][index];
                probe_needs_valid <= !step[5];
            end
            EARLY_HIGH: begin
                probe_gate        <= !step[5] || kept[2][index];
                probe_needs_valid <= !step[5];
            end
            default: begin
                probe_gate        <= SEEN == 5 && !(step[5] && edge_claimed_in[index]);
                probe_needs_valid <= 1'b1;
            end
        endcase
    end

    always_comb begin
        case (probe_route[1:0])
            EARLY_LOW:  probe = probe_from(pair_read[0]);
            EARLY_HIGH: probe = probe_from(pair_read[1]);
            default:    probe = edge_read;
        endcase
        eligible = probe_gate && (!probe_needs_valid || probe.valid);
    end


    pair_boundary bank (
        .clk            (clk),
        .reset          (reset),
        .settings       (settings),
        .load           ({pair_write[1] && pair_beam[1], pair_write[0] && pair_beam[0]}),
        .load_index     (pair_index),
        .load_pair      (load_pairs),
        .start          (copy_start),
        .probe_live     (pass_running),
        .probe_step     (pass_step),
        .probe_beam     (probe_route[2]),
        .probe          (probe),
        .probe_eligible (eligible),
        .slot_kept      ('{kept[1], kept[3]}),
        .mark_live      (mark_live),
        .mark_step      (mark_step),
        .mark_copy      (mark_copy),
        .result_live    (result_live),
        .result_step    (result_step),
        .result_direct  (result_direct),
        .result_folded  (result_folded),
        .total_load     (writing && output_step == 4'd7),
        .slot_copy      (slot_copy),
        .slot_direct    (slot_direct),
        .slot_folded    (slot_folded)
    );

    // presence and the peak test of every pair: beams 0 and 3 in the first sub-pass of the copy
    // pass, beams 1 and 2 in the second, from store data registered ahead of the test
    logic       test_live;
    logic [2:0] test_index;
    logic [1:0] test_beam [2];
    logic       test_valid [2];
    logic [3:0] test_up [2], test_down [2];

    always_ff @(posedge clk) begin
        test_live  <= pass_running && pass_step[5:4] == 2'd0;
        test_index <= probe_index;
        for (int engine = 0; engine < 2; engine++) begin
            test_beam[engine]  <= 2'(2 * engine) + 2'(store_beam[engine]);
            test_valid[engine] <= pair_read[engine].slot.valid;
            test_up[engine]    <= pair_read[engine].slot.up_peak;
            test_down[engine]  <= pair_read[engine].slot.down_peak;
        end
    end

    // the flags of each engine's pair are selected into registers and written a cycle later, which
    // keeps the selects apart from the long wires to the flag registers of all four beams. The last
    // pair of the second sub-pass is written long before the fold test reads its claim.
    logic       mark_test_live;
    logic [2:0] mark_test_index;
    logic [1:0] mark_test_beam [2];
    logic       mark_test_valid [2];
    logic       mark_test_explained [2];
    logic       mark_test_crossed [2];

    always_ff @(posedge clk) begin
        mark_test_live  <= test_live;
        mark_test_index <= test_index;
        for (int engine = 0; engine < 2; engine++) begin
            logic [1:0] beam;
            logic [3:0] up, down;
            beam = test_beam[engine];
            up   = test_up[engine];
            down = test_down[engine];
            mark_test_beam[engine]      <= beam;
            mark_test_valid[engine]     <= test_valid[engine];
            mark_test_explained[engine] <= up_left[beam][up] && down_left[beam][down]
                                           || up_right[beam][up] && down_right[beam][down];
            mark_test_crossed[engine]   <= up_near_left[beam][up] && down_near_right[beam][down]
                                           || up_near_right[beam][up] && down_near_left[beam][down];
        end
    end

    always_ff @(posedge clk)
        if (mark_test_live)
            for (int engine = 0; engine < 2; engine++) begin
                pair_valid_bits[mark_test_beam[engine]][mark_test_index] <= mark_test_valid[engine];
                pair_explained[mark_test_beam[engine]][mark_test_index]  <= mark_test_explained[engine];
                pair_crossed[mark_test_beam[engine]][mark_test_index]    <= mark_test_crossed[engine];
            end

    // copy marks of the early beams from the probe results
    logic [7:0] early_copy [2];
    logic [7:0] edge_copy;

    always_ff @(posedge clk)
        if (copy_start) begin
            early_copy[0] <= '0;
            early_copy[1] <= '0;
            edge_copy     <= '0;
        end else if (mark_live && mark_copy)
            case (mark_source)
                EARLY_LOW:  early_copy[0][mark_step[2:0]] <= 1'b1;
                EARLY_HIGH: early_copy[1][mark_step[2:0]] <= 1'b1;
                default:    edge_copy[mark_step[2:0]] <= 1'b1;
            endcase

    assign edge_copy_out = SEEN == 5 ? edge_copy : 8'd0;

    assign copy_marks[0] = early_copy[0] | (SIDE == 1 ? edge_copy_in : 8'd0);
    assign copy_marks[1] = slot_copy[0];
    assign copy_marks[2] = early_copy[1];
    assign copy_marks[3] = slot_copy[1];

    // claims follow the marks in every cycle. The route order completes a beam's claims at least
    // four cycles before the first fold step that reads them is presented (beam 4 on the right,
    // beam 2 on the left).
    always_ff @(posedge clk)
        for (int beam = 0; beam < 4; beam++)
            for (int k = 0; k < 8; k++) begin
                logic claim;
                claim = claims_enabled(settings) && pair_valid_bits[beam][k]
                        && (copy_marks[beam][k] || pair_explained[beam][k] || pair_crossed[beam][k]);
                claimed[beam][k] <= claim;
                kept[beam][k]    <= pair_valid_bits[beam][k] && !claim;
            end

    assign edge_claimed_out = SIDE == 1 ? claimed[0] : 8'd0;

    // fold sums of the early beams: a neighbour's first result is written, the second one added
    typedef struct packed {
        logic [11:0] direct;
        logic [11:0] folded;
    } sums_t;

    logic        sum_write [2];
    logic        sum_add [2];
    logic [2:0]  sum_index [2];
    logic [10:0] sum_direct [2], sum_folded [2];

    always_comb begin
        sum_write[0]  = result_live && result_source == EARLY_LOW;
        sum_add[0]    = 1'b0;
        sum_index[0]  = result_step[2:0];
        sum_direct[0] = result_direct;
        sum_folded[0] = result_folded;
        if (SIDE == 1 && edge_fold_in.write) begin
            sum_write[0]  = 1'b1;
            sum_add[0]    = 1'b1;
            sum_index[0]  = edge_fold_in.index;
            sum_direct[0] = 11'(edge_fold_in.direct);
            sum_folded[0] = 11'(edge_fold_in.folded);
        end
        sum_write[1]  = result_live && result_source == EARLY_HIGH;
        sum_add[1]    = result_step[4:3] == 2'd2;
        sum_index[1]  = result_step[2:0];
        sum_direct[1] = result_direct;
        sum_folded[1] = result_folded;
    end

    sums_t sum_read [2];
    sums_t sum_next [2];
    logic  sum_final [2];

    for (genvar early = 0; early < 2; early++) begin : sums
        sums_t memory [8];
        assign sum_read[early] = memory[sum_index[early]];
        assign sum_next[early] = '{direct: (sum_add[early] ? sum_read[early].direct : 12'd0) + 12'(sum_direct[early]),
                                   folded: (sum_add[early] ? sum_read[early].folded : 12'd0) + 12'(sum_folded[early])};

        // beam 0 of the left side has one neighbour, every other early beam two
        assign sum_final[early] = sum_write[early] && (sum_add[early] || (SIDE == 0 && early == 0));

        always_ff @(posedge clk)
            if (sum_write[early])
                memory[sum_index[early]] <= sum_next[early];
    end

    // fold test of the early beams, decided as their sums are completed: beam 0 of the left side at
    // its write (results of steps 32 to 39), beam 2 at its add (steps 48 to 55) and beam 4 of the
    // right side at the add from the other arbiter (its steps 56 to 63). The two early beams of a
    // side never complete in the same cycle.
    logic [1:0]  early_choice [2][8];
    logic        choice_live, choice_beam, choice_folded_low, total_choice_live, total_choice_beam;
    logic        total_choice_folded_low;
    logic [2:0]  choice_index, total_choice_index;
    logic [11:0] choice_low, choice_high, total_choice_high;
    logic [13:0] choice_total;

    // the completed sum is registered before its compare, which keeps the sum store read and its
    // add apart from the choice
    logic  final_live, final_beam;
    logic [2:0] final_index;
    sums_t final_sum;

    always_ff @(posedge clk) begin
        final_live  <= !reset && (sum_final[0] || sum_final[1]);
        final_beam  <= sum_final[1];
        final_index <= sum_final[1] ? sum_index[1] : sum_index[0];
        final_sum   <= sum_final[1] ? sum_next[1] : sum_next[0];
    end

    always_ff @(posedge clk) begin
        choice_live        <= !reset && final_live;
        choice_beam        <= final_beam;
        choice_index       <= final_index;
        choice_folded_low  <= final_sum.folded <= final_sum.direct;
        choice_low         <= final_sum.folded <= final_sum.direct ? final_sum.folded : final_sum.direct;
        choice_high        <= final_sum.folded <= final_sum.direct ? final_sum.direct : final_sum.folded;
        total_choice_live  <= !reset && choice_live;
        total_choice_beam  <= choice_beam;
        total_choice_index <= choice_index;
        total_choice_folded_low <= choice_folded_low;
        total_choice_high  <= choice_high;
        choice_total       <= 14'(choice_low) + 14'(choice_low >> settings.resolve_shift) + 14'(settings.beam_margin);
        if (total_choice_live)
            early_choice[total_choice_beam][total_choice_index]
                <= choice_total > 14'(total_choice_high) ? 2'd0 : total_choice_folded_low ? 2'd2 : 2'd1;
    end

    always_ff @(posedge clk)
        edge_fold_out <= '{write: !reset && SEEN == 5 && result_live && result_source == EDGE,
                           index: result_step[2:0], direct: 12'(result_direct), folded: 12'(result_folded)};

    // fold_done rises with the result of step 51, so the output pass starts while the last twelve
    // steps are still in the bank. Each half of the output pass reads its beams after their fold
    // tests are complete: beam 1 and beam 2 in the first half (at least two cycles of margin),
    // beam 3 and beam 0 in the second (beam 4 of the right side one cycle). The totals of beam 3
    // are loaded at the last step of the first half, in the first cycle in which the nearest
    // pairs of step 63 are in place.
    always_ff @(posedge clk)
        if (reset) begin
            copy_done <= 1'b0;
            fold_done <= 1'b0;
        end else begin
            if (copy_start)
                copy_done <= 1'b0;
            else if (mark_live && mark_step == 6'd31)
                copy_done <= 1'b1;
            if (copy_start)
                fold_done <= 1'b0;
            else if (result_live && result_step == 6'd51)
                fold_done <= 1'b1;
        end

    // output: two lanes write the kept pairs in order, one pair a cycle each. Each lane reads the
    // store of one engine, lane 0 beam 1 and then beam 0, lane 1 beam 2 and then beam 3, so one
    // lane takes a late beam and the other the choices of an early beam in every step.
    typedef struct packed {
        logic [1:0]  reading;
        logic        ambiguous;
        logic        near_fold;
        logic        shared;
        logic [14:0] up_position;
        logic [14:0] down_position;
        logic [9:0]  up_magnitude;
        logic [9:0]  down_magnitude;
    } record_t;

    logic       output_half;
    logic [2:0] output_index;
    logic [3:0] record_count [4];
    logic [2:0] write_index [4];
    logic [1:0] final_reading [4][8];
    logic [7:0] final_firm [4];
    logic [3:0] read_index;
    logic [2:0] read_lane;
    logic       read_live, total_live, late;
    logic [3:0] read_step, total_step, late_step;

    assign output_half  = output_step[3];
    assign output_index = output_step[2:0];

    always_ff @(posedge clk)
        if (reset)
            writing <= 1'b0;
        else if (output_start) begin
            writing     <= 1'b1;
            output_step <= '0;
        end else if (writing) begin
            output_step <= output_step + 1'b1;
            if (output_step == 4'd15)
                writing <= 1'b0;
        end

    always_ff @(posedge clk) begin
        read_live  <= !reset && !output_start && writing;
        read_step  <= output_step;
        total_live <= !reset && !output_start && read_live;
        total_step <= read_step;
        late       <= !reset && !output_start && total_live;
        late_step  <= total_step;
    end

    // a register, because it clears the engines' history across the die
    always_ff @(posedge clk)
        history_start <= !reset && !output_start && total_live && total_step == 4'd15;

    always_ff @(posedge clk)
        if (reset || output_start)
            output_done <= 1'b0;
        else if (history_start)
            output_done <= 1'b1;

    logic [1:0] lane_beam [2];
    logic [1:0] late_beam [2];
    logic       late_keep [2];
    logic       late_decide [2];
    pair_slot_t late_pair [2];
    logic [1:0] late_reading [2];

    assign lane_beam[0] = {1'b0, !output_half};
    assign lane_beam[1] = {1'b1, output_half};

    // the steadier test of the late beam of the step, lane 0 in the first half and lane 1 in the
    // second. Only the smaller sum can pass: with folded <= direct the direct test passes only
    // where the folded one does, and the folded test wins; with folded > direct the folded test
    // cannot pass.
    logic        late_folded_low, total_late_folded_low, read_half, total_half;
    logic [11:0] late_low, late_high, total_late_high;
    logic [13:0] late_total;
    logic [1:0]  late_choice, read_early_choice, total_early_choice;

    // the totals and choices are read at a count of their own, because the output step is wired
    // across the arbiter
    (* keep *) logic [3:0] totals_count;

    always_ff @(posedge clk)
        totals_count <= output_start ? 4'd0 : totals_count + 4'd1;

    always_ff @(posedge clk) begin
        logic [11:0] direct, folded;
        direct = slot_direct[totals_count[2:0]];
        folded = slot_folded[totals_count[2:0]];
        late_folded_low       <= folded <= direct;
        late_low              <= folded <= direct ? folded : direct;
        late_high             <= folded <= direct ? direct : folded;
        read_early_choice     <= early_choice[!totals_count[3]][totals_count[2:0]];
        read_half             <= output_half;
        total_late_folded_low <= late_folded_low;
        total_late_high       <= late_high;
        late_total            <= 14'(late_low) + 14'(late_low >> settings.resolve_shift) + 14'(settings.beam_margin);
        total_early_choice    <= read_early_choice;
        total_half            <= read_half;
    end

    assign late_choice = late_total > 14'(total_late_high) ? 2'd0 : total_late_folded_low ? 2'd2 : 2'd1;

    for (genvar lane = 0; lane < 2; lane++) begin : lanes
        // read, the test, then the write
        pair_slot_t  read_pair, total_pair, decide_pair;
        logic        read_keep, total_keep, decide_keep;
        logic [1:0]  read_beam, total_beam, decide_beam;
        logic        decide;
        logic [1:0]  choice;

        always_ff @(posedge clk) begin
            read_pair  <= pair_read[lane].slot;
            read_keep  <= writing && kept[lane_beam[lane]][output_index];
            read_beam  <= lane_beam[lane];
            total_pair <= read_pair;
            total_keep <= read_keep;
            total_beam <= read_beam;
        end

        assign choice = total_half == lane[0] ? late_choice : total_early_choice;

        always_ff @(posedge clk) begin
            decide_pair <= total_pair;
            decide_keep <= total_keep;
            decide_beam <= total_beam;
            decide      <= resolve_enabled(settings) && total_pair.ambiguous && choice != 2'd0;
            late_reading[lane] <= resolve_enabled(settings) && total_pair.ambiguous && choice != 2'd0
                                  ? (choice == 2'd1 ? 2'd0 : total_pair.down_position > total_pair.up_position ? 2'd1 : 2'd2)
                                  : total_pair.reading;
        end

        assign late_keep[lane]   = late && decide_keep;
        assign late_decide[lane] = decide;
        assign late_pair[lane]   = decide_pair;
        assign late_beam[lane]   = decide_beam;
    end

    // records in one LUT RAM per lane, beams 0 and 1 in that of lane 0 and beams 2 and 3 in that
    // of lane 1
    record_t record_stored [2];

    for (genvar lane = 0; lane < 2; lane++) begin : records
        record_t memory [16];

        always_ff @(posedge clk)
            if (late_keep[lane])
                memory[{late_beam[lane][0], write_index[late_beam[lane]]}]
                    <= '{reading: late_reading[lane], ambiguous: late_pair[lane].ambiguous && !late_decide[lane],
                         near_fold: late_pair[lane].near_fold, shared: late_pair[lane].shared,
                         up_position: late_pair[lane].up_position, down_position: late_pair[lane].down_position,
                         up_magnitude: late_pair[lane].up_magnitude, down_magnitude: late_pair[lane].down_magnitude};

        assign record_stored[lane] = memory[{read_lane[0], read_index[2:0]}];
    end

    for (genvar beam = 0; beam < 4; beam++) begin : outputs
        localparam int LANE = beam / 2;
        logic write;

        assign write = late_keep[LANE] && late_beam[LANE] == 2'(beam);

        always_ff @(posedge clk)
            if (output_start) begin
                write_index[beam]  <= '0;
                record_count[beam] <= '0;
            end else if (write) begin
                final_reading[beam][late_step[2:0]] <= late_reading[LANE];
                final_firm[beam][late_step[2:0]]    <= late_pair[LANE].firm || late_decide[LANE];
                write_index[beam]  <= write_index[beam] + 1'b1;
                record_count[beam] <= record_count[beam] + 1'b1;
            end
    end

    // record stream: beam 0 of the side first

    always_ff @(posedge clk)
        if (reset || output_start) begin
            read_lane  <= '0;
            read_index <= '0;
        end else if (output_done && read_lane != 3'd4) begin
            if (read_index >= record_count[read_lane[1:0]]) begin
                read_lane  <= read_lane + 1'b1;
                read_index <= '0;
            end else if (record_read)
                read_index <= read_index + 1'b1;
        end

    assign record_valid     = output_done && read_lane != 3'd4 && read_index < record_count[read_lane[1:0]];
    assign record_data      = {FIRST_BEAM + read_lane, read_index[2:0],
                               record_stored[read_lane[1]], status[read_lane[1:0]]};
    assign records_finished = output_done && read_lane == 3'd4;

    // history: 48 steps for the first engine and then 48 for the second, the slots of its lower
    // beam and then of its upper beam, each filled from the beam itself, its lower and its upper
    // neighbour, eight pairs apiece
    logic history_running;

    always_ff @(posedge clk)
        if (reset || run_start) begin
            history_running <= 1'b0;
            history_done    <= 1'b0;
        end else if (history_start) begin
            history_running <= 1'b1;
            history_step    <= '0;
        end else if (history_running) begin
            history_step <= history_step + 1'b1;
            if (history_step == 7'd95) begin
                history_running <= 1'b0;
                history_done    <= 1'b1;
            end
        end

    function automatic history_entry_t entry_of(stored_pair_t stored, logic [1:0] reading, logic firm);
        return '{up_position: stored.slot.up_position, down_position: stored.slot.down_position,
                 reading: reading, firm: firm, age: stored.slot.age,
                 variation_direct: stored.slot.variation_direct, variation_folded: stored.slot.variation_folded};
    endfunction

    // the edge beam's entries for the other arbiter: beam 3 in steps 8 to 15, beam 4 in steps 88
    // to 95. In those steps the reader has no beam of its own and reads the edge beam.
    localparam int EDGE_BEAM = SIDE == 0 ? 3 : 0;
    localparam int EDGE_FROM = SIDE == 0 ? 8 : 88;

    logic              history_engine, history_upper;
    logic [1:0]        group;
    logic [2:0]        history_index;
    logic signed [3:0] source;
    logic              foreign, present, keep;
    logic [2:0]        taken;
    history_write_t    write_next;
    logic              foreign_next, engine_next;
    logic              edge_steps;
    logic [6:0]        history_step_next;

    // the decodes of the step are registered from the step of the next cycle
    assign history_step_next = reset || run_start ? history_step
                             : history_start ? 7'd0
                             : history_running ? history_step + 7'd1 : history_step;

    always_ff @(posedge clk) begin
        logic [5:0]        offset;
        logic [4:0]        position;
        logic              engine, upper;
        logic signed [3:0] beam;
        engine         = history_step_next >= 7'd48;
        offset         = engine ? 6'(history_step_next - 7'd48) : history_step_next[5:0];
        upper          = offset >= 6'd24;
        position       = upper ? 5'(offset - 6'd24) : offset[4:0];
        beam           = history_source(history_step_next);
        history_engine <= engine;
        history_upper  <= upper;
        group          <= position[4:3];
        source         <= beam;
        foreign        <= (SIDE == 1 && beam == -4'sd1) || (SIDE == 0 && beam == 4'sd4);
        present        <= beam >= 0 && beam <= 3;
        edge_steps     <= history_step_next >= 7'(EDGE_FROM) && history_step_next < 7'(EDGE_FROM + 8);
    end

    assign history_index = history_step[2:0];
    assign keep          = history_running && present && kept[source[1:0]][history_index];

    always_ff @(posedge clk)
        if (!history_running || history_index == 3'd7)
            taken <= '0;
        else if (keep)
            taken <= taken + 1'b1;

    always_ff @(posedge clk) begin
        write_next.write <= keep;
        write_next.slot  <= {group, taken};
        write_next.entry <= entry_of(pair_read[source[1]], final_reading[source[1:0]][history_index],
                                     final_firm[source[1:0]][history_index]);
        foreign_next     <= history_running && foreign;
        engine_next      <= history_engine;
        engine_history_beam[0] <= history_upper;
        engine_history_beam[1] <= history_upper;
    end

    for (genvar engine = 0; engine < 2; engine++) begin : histories
        always_comb begin
            engine_history[engine] = write_next;
            if (foreign_next) begin
                engine_history[engine]      = edge_history_in;
                engine_history[engine].slot = {write_next.slot[4:3], edge_history_in.slot[2:0]};
            end
            engine_history[engine].write = engine_history[engine].write && engine_next == engine[0];
        end
    end

    // the edge beam's entries for the other arbiter
    logic [2:0] edge_taken;
    logic       edge_keep;

    assign edge_keep = history_running && edge_steps && kept[EDGE_BEAM][history_index];

    always_ff @(posedge clk)
        if (!history_running || history_index == 3'd7)
            edge_taken <= '0;
        else if (edge_keep)
            edge_taken <= edge_taken + 1'b1;

    always_ff @(posedge clk) begin
        edge_history_out.write <= edge_keep;
        edge_history_out.slot  <= {2'b00, edge_taken};
    end

    assign edge_history_out.entry = write_next.entry;

    // counts of the pixel
    logic [1:0] step_counts [6];

    always_comb
        for (int counter = 0; counter < 6; counter++) begin
            step_counts[counter] = '0;
            for (int lane = 0; lane < 2; lane++) begin
                logic [5:0] flags;
                flags = {late_decide[lane], late_pair[lane].track_decided, late_pair[lane].shared,
                         late_pair[lane].near_fold, late_pair[lane].ambiguous && !late_decide[lane], 1'b1};
                step_counts[counter] = step_counts[counter] + 2'(late_keep[lane] && flags[counter]);
            end
        end

    always_ff @(posedge clk)
        if (reset || output_start) begin
            counts <= '0;
            if (!reset) begin
                logic [6:0] swaps, lone, claim_total;
                swaps       = '0;
                lone        = '0;
                claim_total = '0;
                for (int beam = 0; beam < 4; beam++) begin
                    swaps = swaps + 7'(engine_swapped[beam]);
                    lone  = lone + 7'(engine_lone[beam]);
                    for (int k = 0; k < 8; k++)
                        claim_total = claim_total + 7'(claimed[beam][k]);
                end
                counts.swapped <= swaps;
                counts.lone    <= lone;
                counts.claimed <= claim_total;
            end
        end else if (late) begin
            counts.pairs         <= counts.pairs + 7'(step_counts[0]);
            counts.ambiguous     <= counts.ambiguous + 7'(step_counts[1]);
            counts.near_fold     <= counts.near_fold + 7'(step_counts[2]);
            counts.shared        <= counts.shared + 7'(step_counts[3]);
            counts.track_decided <= counts.track_decided + 7'(step_counts[4]);
            counts.beam_decided  <= counts.beam_decided + 7'(step_counts[5]);
        end

endmodule
