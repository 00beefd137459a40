module pair_engine
    import pair_pkg::*;
#(
    parameter int BEAMS = 2
) (
    input  logic               clk,
    input  logic               reset,
    input  pair_config_t       settings,
    input  logic signed [19:0] expected [BEAMS],

    input  logic               list_write,
    input  logic               list_beam,
    input  logic               list_direction,
    input  logic               list_page,
    input  logic [3:0]         list_index,
    input  peak_t              list_peak,

    input  logic               start,
    input  logic [BEAMS-1:0]   up_page,
    input  logic [BEAMS-1:0]   down_page,
    input  logic [3:0]         up_count [BEAMS],
    input  logic [3:0]         down_count [BEAMS],
    input  logic [BEAMS-1:0]   up_low_present,
    input  logic [BEAMS-1:0]   down_low_present,
    output logic               done,

    output logic               pair_write,
    output logic               pair_beam,
    output logic [2:0]         pair_index,
    output pair_slot_t         pair_data,
    output logic [3:0]         swapped [BEAMS],
    output logic [4:0]         lone [BEAMS],

    input  logic               history_clear,
    input  logic               history_beam,
    input  history_write_t     history_write
);

    localparam int GROUPS = 3;
    localparam logic [1:0] NONE = 2'd3;

    // a cost table word; reading 3 marks a pair without an entry
    typedef struct packed {
        logic [1:0] reading;
        logic [4:0] cost;
        logic [4:0] match;
    } cell_t;

    // a pair taken by the walk or a recovery pass
    typedef struct packed {
        logic [3:0] up;
        logic [3:0] down;
        logic [4:0] match;
        logic       near_fold;
        logic       shared;
    } take_t;

    typedef struct packed {
        logic [14:0] position;
        logic [10:0] corrected;
    } cost_peak_t;

    typedef struct packed {
        logic [14:0] position;
        logic [9:0]  magnitude;
    } out_peak_t;

    function automatic logic beam_of(logic beam);
        return BEAMS > 1 ? beam : 1'b0;
    endfunction

    function automatic logic exists(cell_t word);
        return word.reading != NONE;
    endfunction

    // lowest set bit of a 32-bit mask, bit 5 set when any
    function automatic logic [5:0] lowest(logic [31:0] mask);
        logic [3:0] group_used;
        logic [2:0] group_first [4];
        logic [1:0] group;
        for (int g = 0; g < 4; g++) begin
            group_used[g]  = mask[8 * g +: 8] != '0;
            group_first[g] = '0;
            for (int k = 7; k >= 0; k--)
                if (mask[8 * g + k])
                    group_first[g] = 3'(k);
        end
        group = group_used[0] ? 2'd0 : group_used[1] ? 2'd1 : group_used[2] ? 2'd2 : 2'd3;
        return {group_used != '0, group, group_first[group]};
    endfunction

    function automatic logic [3:0] lowest8(logic [7:0] mask);
        logic [3:0] result;
        result = '0;
        for (int k = 7; k >= 0; k--)
            if (mask[k])
                result = {1'b1, 3'(k)};
        return result;
    endfunction

    // best of eight by cost, the lower index on a tie; every pair is compared at once
    typedef struct packed {
        logic       found;
        logic [2:0] index;
        cell_t      word;
    } pick_t;

    function automatic pick_t best_pick(logic [7:0] present, cell_t [7:0] words);
        logic [7:0] wins;
        pick_t      result;
        for (int k = 0; k < 8; k++) begin
            wins[k] = present[k];
            for (int other = 0; other < 8; other++)
                if (other < k)
                    wins[k] = wins[k] && !(present[other] && words[other].cost <= words[k].cost);
                else if (other > k)
                    wins[k] = wins[k] && !(present[other] && words[other].cost < words[k].cost);
        end
        result = '0;
        for (int k = 0; k < 8; k++) begin
            pick_t candidate;
            candidate = '{found: 1'b1, index: 3'(k), word: words[k]};
            result    = result | (candidate & {$bits(pick_t){wins[k]}});
        end
        return result;
    endfunction

    function automatic logic [7:0] below_count(logic [3:0] count);
        logic [7:0] mask;
        for (int k = 0; k < 8; k++)
            mask[k] = 4'(k) < count;
        return mask;
    endfunction

    function automatic logic [3:0] spread(logic signed [17:0] delta, logic [10:0] cap);
        logic [17:0] size;
        size = delta < 0 ? 18'(-delta) : 18'(delta);
        return size < 18'(cap) ? 4'(size >> 7) : 4'(cap >> 7);
    endfunction

    // list store: costing copy with the corrected magnitude, per beam a second copy with the
    // magnitude for the walk and the output
    cost_peak_t up_cost_list [16 * BEAMS];
    cost_peak_t down_cost_list [16 * BEAMS];
    cost_peak_t low_cost_list [4 * BEAMS];
    out_peak_t  low_out_list [4 * BEAMS];

    logic list_main, list_low;
    assign list_main = list_write && !reset && !list_index[3];
    assign list_low  = list_write && !reset && list_index[3];

    always_ff @(posedge clk) begin
        if (list_main && !list_direction)
            up_cost_list[{beam_of(list_beam), list_page, list_index[2:0]}] <= '{list_peak.position, list_peak.corrected};
        if (list_main && list_direction)
            down_cost_list[{beam_of(list_beam), list_page, list_index[2:0]}] <= '{list_peak.position, list_peak.corrected};
        if (list_low) begin
            low_cost_list[{beam_of(list_beam), list_direction, list_page}] <= '{list_peak.position, list_peak.corrected};
            low_out_list[{beam_of(list_beam), list_direction, list_page}]  <= '{list_peak.position, list_peak.magnitude};
        end
    end

    logic [3:0] walk_up_address [BEAMS], walk_down_address [BEAMS];
    out_peak_t  walk_up_read [BEAMS], walk_down_read [BEAMS];

    for (genvar beam = 0; beam < BEAMS; beam++) begin : out_lists
        out_peak_t up_list [16];
        out_peak_t down_list [16];

        always_ff @(posedge clk)
            if (list_main && beam_of(list_beam) == beam[0]) begin
                if (!list_direction)
                    up_list[{list_page, list_index[2:0]}] <= '{list_peak.position, list_peak.magnitude};
                else
                    down_list[{list_page, list_index[2:0]}] <= '{list_peak.position, list_peak.magnitude};
            end

        assign walk_up_read[beam]   = up_list[walk_up_address[beam]];
        assign walk_down_read[beam] = down_list[walk_down_address[beam]];
    end

    // history: slot flags in flip-flops, entries in three banks of eight slots
    logic [23:0] slot_valid [BEAMS];

    always_ff @(posedge clk)
        for (int beam = 0; beam < BEAMS; beam++)
            if (reset || history_clear)
                slot_valid[beam] <= '0;
            else if (history_write.write && beam_of(history_beam) == beam[0] && history_write.slot < 5'd24)
                slot_valid[beam][history_write.slot] <= 1'b1;

    // positions for the window tests and the two lowest matching slots, the rest for the chosen one
    typedef struct packed {
        logic [14:0] up;
        logic [14:0] down;
    } slot_position_t;

    typedef struct packed {
        logic [1:0]  reading;
        logic        firm;
        logic [3:0]  age;
        logic [10:0] direct;
        logic [10:0] folded;
    } slot_rest_t;

    logic           first_read_beam, second_read_beam, rest_read_beam;
    logic [4:0]     first_read_slot, second_read_slot, rest_read_slot;
    slot_position_t first_read, second_read;
    slot_rest_t     rest_read;
    slot_position_t first_bank_read [GROUPS], second_bank_read [GROUPS];
    slot_rest_t     rest_bank_read [GROUPS];

    function automatic int bank_of(logic [4:0] slot);
        return slot[4] ? 2 : slot[3] ? 1 : 0;
    endfunction

    for (genvar bank = 0; bank < GROUPS; bank++) begin : history_banks
        slot_position_t positions [8 * BEAMS];
        slot_rest_t     rests [8 * BEAMS];
        logic           mine;

        assign mine = history_write.write && !reset && history_write.slot[4:3] == 2'(bank);

        always_ff @(posedge clk)
            if (mine) begin
                positions[{beam_of(history_beam), history_write.slot[2:0]}] <= '{history_write.entry.up_position,
                                                                                 history_write.entry.down_position};
                rests[{beam_of(history_beam), history_write.slot[2:0]}] <= '{
                    history_write.entry.reading, history_write.entry.firm, history_write.entry.age,
                    history_write.entry.variation_direct, history_write.entry.variation_folded};
            end

        assign first_bank_read[bank]  = positions[{beam_of(first_read_beam), first_read_slot[2:0]}];
        assign second_bank_read[bank] = positions[{beam_of(second_read_beam), second_read_slot[2:0]}];
        assign rest_bank_read[bank]   = rests[{beam_of(rest_read_beam), rest_read_slot[2:0]}];
    end

    assign first_read  = first_bank_read[bank_of(first_read_slot)];
    assign second_read = second_bank_read[bank_of(second_read_slot)];
    assign rest_read   = rest_bank_read[bank_of(rest_read_slot)];

    // step registers feeding the pipeline
    logic       step_live;
    logic       step_beam;
    logic [3:0] step_up, step_down;
    logic       step_collect;
    logic [2:0] step_index;
    logic [4:0] step_match;
    logic       step_near_fold, step_shared;
    logic       step_present;
    logic       step_last;

    // window masks of the beam in hand, one bit per slot, written a group of eight slots at a time
    logic       mask_write;
    logic [3:0] mask_peak;
    logic [1:0] mask_group;
    logic [7:0] mask_up_bits, mask_down_bits;
    logic       mask_up_live, mask_down_live;

    logic [23:0] up_mask_read, down_mask_read;

    for (genvar group = 0; group < GROUPS; group++) begin : mask_groups
        logic [7:0] up_mask [16];
        logic [7:0] down_mask [16];

        always_ff @(posedge clk)
            if (mask_write && mask_group == 2'(group) && mask_up_live)
                up_mask[mask_peak] <= mask_up_bits;

        always_ff @(posedge clk)
            if (mask_write && mask_group == 2'(group) && mask_down_live)
                down_mask[mask_peak] <= mask_down_bits;

        assign up_mask_read[8 * group +: 8]   = up_mask[step_up];
        assign down_mask_read[8 * group +: 8] = down_mask[step_down];
    end

    // front end: masks and costing of each beam, then the re-costing of the taken pairs
    typedef enum logic [2:0] {FRONT_IDLE, FRONT_MASK, FRONT_COST, FRONT_GAP, FRONT_WAIT, FRONT_COLLECT, FRONT_END}
        front_state_t;

    front_state_t front_state;
    logic         front_beam;
    logic [5:0]   front_step;
    logic [3:0]   front_row, front_column;
    logic [BEAMS-1:0] walk_finished;
    logic [3:0]   chosen_count [BEAMS];

    // taken pairs, read one ahead of their step
    take_t      chosen [8 * BEAMS];
    take_t      chosen_read;

    assign chosen_read = chosen[{beam_of(front_beam), front_step[2:0]}];

    // mask phase: slots of group g go to the shadow registers while group g-1 is tested
    logic [14:0] shadow_up [8], shadow_down [8];
    logic [7:0]  shadow_valid;
    logic [14:0] held_up [8], held_down [8];
    logic [7:0]  held_valid;
    logic [5:0]  mask_time;
    logic        mask_load;
    logic [2:0]  mask_load_slot;
    logic [1:0]  mask_load_group;
    logic        mask_stream;
    logic [3:0]  mask_stream_peak;
    logic [1:0]  mask_stream_group;
    logic        mask_transfer;

    // a group streams ten peaks: eight main-band pairs, then the low-band up and down peaks
    always_comb begin
        logic [5:0] since;
        mask_load         = 1'b0;
        mask_load_slot    = mask_time[2:0];
        mask_load_group   = 2'd0;
        mask_stream       = 1'b0;
        mask_stream_peak  = '0;
        mask_stream_group = 2'd0;
        mask_transfer     = 1'b0;
        since             = '0;
        if (front_state == FRONT_MASK) begin
            if (mask_time < 6'd8) begin
                mask_load = 1'b1;
            end else if (mask_time >= 6'd9 && mask_time < 6'd39) begin
                since             = mask_time - 6'd9;
                mask_stream       = 1'b1;
                mask_stream_group = since >= 6'd20 ? 2'd2 : since >= 6'd10 ? 2'd1 : 2'd0;
                mask_stream_peak  = 4'(since >= 6'd20 ? since - 6'd20 : since >= 6'd10 ? since - 6'd10 : since);
                mask_load         = mask_stream_group != 2'd2 && mask_stream_peak >= 4'd1 && mask_stream_peak <= 4'd8;
                mask_load_slot    = 3'(mask_stream_peak - 4'd1);
                mask_load_group   = mask_stream_group + 2'd1;
            end
            mask_transfer = mask_time == 6'd8 || mask_time == 6'd19 || mask_time == 6'd29;
        end
    end

    always_ff @(posedge clk) begin
        if (mask_load) begin
            shadow_up[mask_load_slot]    <= first_read.up;
            shadow_down[mask_load_slot]  <= first_read.down;
            shadow_valid[mask_load_slot] <= slot_valid[beam_of(front_beam)][{mask_load_group, mask_load_slot}];
        end
        if (mask_transfer) begin
            held_up    <= shadow_up;
            held_down  <= shadow_down;
            held_valid <= shadow_valid;
        end
    end

    // list reads of the costing copy: a step, or a streamed peak of the mask phase
    logic       read_beam;
    logic [3:0] read_up, read_down;
    logic       read_low_direction;
    cost_peak_t read_up_peak, read_down_peak, read_low_peak;
    logic       read_up_page, read_down_page;

    always_comb begin
        if (front_state == FRONT_MASK) begin
            read_beam = front_beam;
            read_up   = mask_stream_peak == 4'd9 ? 4'd0 : mask_stream_peak;
            read_down = mask_stream_peak;
        end else begin
            read_beam = step_beam;
            read_up   = step_up;
            read_down = step_down;
        end
        read_up_page       = up_page[beam_of(read_beam)];
        read_down_page     = down_page[beam_of(read_beam)];
        read_low_direction = read_up != 4'd8;
        read_low_peak      = low_cost_list[{beam_of(read_beam), read_low_direction,
                                            read_low_direction ? read_down_page : read_up_page}];
        read_up_peak       = read_up[3] ? read_low_peak
                                        : up_cost_list[{beam_of(read_beam), read_up_page, read_up[2:0]}];
        read_down_peak     = read_down[3] ? read_low_peak
                                          : down_cost_list[{beam_of(read_beam), read_down_page, read_down[2:0]}];
    end

    // window tests of the streamed peaks against the eight held slots; a bound is clamped to the
    // position range, so each test is two 15-bit compares
    logic        stream_live;
    logic [3:0]  stream_peak;
    logic [1:0]  stream_group;
    logic [14:0] up_low_bound, up_high_bound, down_low_bound, down_high_bound;

    always_ff @(posedge clk) begin
        logic [15:0] low, high;
        stream_live  <= !reset && mask_stream;
        stream_peak  <= mask_stream_peak;
        stream_group <= mask_stream_group;
        low  = 16'(read_up_peak.position) - 16'(settings.continuity_window);
        high = 16'(read_up_peak.position) + 16'(settings.continuity_window);
        up_low_bound  <= low[15] ? 15'd0 : low[14:0];
        up_high_bound <= high[15] ? 15'h7FFF : high[14:0];
        low  = 16'(read_down_peak.position) - 16'(settings.continuity_window);
        high = 16'(read_down_peak.position) + 16'(settings.continuity_window);
        down_low_bound  <= low[15] ? 15'd0 : low[14:0];
        down_high_bound <= high[15] ? 15'h7FFF : high[14:0];
    end

    always_ff @(posedge clk) begin
        mask_write     <= !reset && stream_live;
        mask_group     <= stream_group;
        mask_peak      <= stream_peak == 4'd9 ? 4'd8 : stream_peak;
        mask_up_live   <= stream_peak != 4'd9;
        mask_down_live <= stream_peak != 4'd8;
        for (int k = 0; k < 8; k++) begin
            mask_up_bits[k]   <= held_valid[k] && held_up[k] >= up_low_bound && held_up[k] <= up_high_bound;
            mask_down_bits[k] <= held_valid[k] && held_down[k] >= down_low_bound && held_down[k] <= down_high_bound;
        end
    end

    // front end sequence
    logic [1:0] gap_time;
    logic       present_up, present_down;

    always_comb begin
        logic b;
        b = beam_of(front_beam);
        present_up   = front_row == 4'd8 ? up_low_present[b] : front_row < up_count[b];
        present_down = front_column == 4'd8 ? down_low_present[b] : front_column < down_count[b];
    end

    always_ff @(posedge clk) begin
        step_live <= 1'b0;
        step_last <= 1'b0;
        if (reset) begin
            front_state <= FRONT_IDLE;
        end else if (start) begin
            front_state <= FRONT_MASK;
            front_beam  <= 1'b0;
            mask_time   <= '0;
        end else
            case (front_state)
                FRONT_MASK: begin
                    mask_time <= mask_time + 1'b1;
                    if (mask_time == 6'd38) begin
                        front_state  <= FRONT_COST;
                        front_row    <= 4'd7;
                        front_column <= 4'd8;
                    end
                end

                // rows from 7 down to 0, each with its near-fold step first and its columns
                // downwards, then the low-band up peak; the main entries so reach the buckets in
                // falling index order
                FRONT_COST: begin
                    step_live    <= 1'b1;
                    step_beam    <= front_beam;
                    step_up      <= front_row;
                    step_down    <= front_column;
                    step_collect <= 1'b0;
                    step_present <= present_up && present_down;
                    step_last    <= front_row == 4'd8 && front_column == 4'd0;
                    if (front_column == 4'd0) begin
                        front_row    <= front_row == 4'd0 ? 4'd8 : front_row - 1'b1;
                        front_column <= front_row == 4'd0 ? 4'd7 : 4'd8;
                    end else
                        front_column <= front_column - 1'b1;
                    if (front_row == 4'd8 && front_column == 4'd0) begin
                        gap_time    <= '0;
                        front_state <= FRONT_GAP;
                    end
                end

                // the last steps still read the history for three cycles
                FRONT_GAP: begin
                    gap_time <= gap_time + 1'b1;
                    if (gap_time == 2'd3) begin
                        if (BEAMS > 1 && !front_beam) begin
                            front_beam  <= 1'b1;
                            mask_time   <= '0;
                            front_state <= FRONT_MASK;
                        end else begin
                            front_beam  <= 1'b0;
                            front_state <= FRONT_WAIT;
                        end
                    end
                end

                FRONT_WAIT:
                    if (walk_finished[beam_of(front_beam)]) begin
                        front_step  <= '0;
                        front_state <= FRONT_COLLECT;
                    end

                FRONT_COLLECT: begin
                    front_step   <= front_step + 1'b1;
                    step_live    <= 1'b1;
                    step_beam    <= front_beam;
                    step_up      <= chosen_read.up;
                    step_down    <= chosen_read.down;
                    step_collect <= 1'b1;
                    step_index   <= front_step[2:0];
                    step_match   <= chosen_read.match;
                    step_near_fold <= chosen_read.near_fold;
                    step_shared  <= chosen_read.shared;
                    step_present <= 4'(front_step[2:0]) < chosen_count[beam_of(front_beam)];
                    step_last    <= front_step[2:0] == 3'd7;
                    if (front_step[2:0] == 3'd7) begin
                        if (BEAMS > 1 && !front_beam) begin
                            front_beam  <= 1'b1;
                            front_state <= FRONT_WAIT;
                        end else
                            front_state <= FRONT_END;
                    end
                end

                default: ;
            endcase
    end

    // costing pipeline, shared by the beams
    typedef struct packed {
        logic       beam;
        logic [3:0] up;
        logic [3:0] down;
        logic       collect;
        logic [2:0] index;
        logic       near_fold;
        logic       shared;
        logic       present;
        logic       last;
    } step_t;

    localparam int DEPTH = 11;

    // the step rides a 16-deep LUT RAM delay line to the last stage; the few fields that stages
    // in between need travel in flip-flops
    logic [DEPTH:1] live;
    logic [DEPTH:1] stage_beam;
    logic [DEPTH:1] stage_present;
    logic           stage_collect;
    logic [3:0]     delay_pointer;
    step_t          step_delay [16];
    step_t          result_step;

    always_ff @(posedge clk) begin
        live          <= reset || start ? '0 : {live[DEPTH-1:1], step_live};
        stage_beam    <= {stage_beam[DEPTH-1:1], step_beam};
        stage_present <= {stage_present[DEPTH-1:1], step_present};
        stage_collect <= step_collect;
        delay_pointer <= delay_pointer + 1'b1;
        step_delay[delay_pointer] <= '{beam: step_beam, up: step_up, down: step_down, collect: step_collect,
                                       index: step_index, near_fold: step_near_fold, shared: step_shared,
                                       present: step_present, last: step_last};
    end

    assign result_step = step_delay[delay_pointer - 4'(DEPTH)];

    // stage 1: peaks and the common window mask
    logic [14:0] s1_up, s1_down;
    logic [10:0] s1_up_corrected, s1_down_corrected;
    logic [23:0] s1_common;
    logic [4:0]  s1_match;

    always_ff @(posedge clk) begin
        s1_up             <= read_up_peak.position;
        s1_down           <= read_down_peak.position;
        s1_up_corrected   <= read_up_peak.corrected;
        s1_down_corrected <= read_down_peak.corrected;
        s1_common         <= up_mask_read & down_mask_read;
        s1_match          <= step_match;
    end

    // stage 2: sums of the pair and the two lowest slots inside the window
    logic [15:0]        s2_sum;
    logic signed [15:0] s2_difference;
    logic signed [11:0] s2_magnitude;
    logic               s2_first_found, s2_second_found;
    logic [4:0]         s2_first, s2_second;

    always_ff @(posedge clk) begin
        logic [5:0] first, second;
        first  = lowest({8'd0, s1_common});
        second = lowest({8'd0, s1_common & (s1_common - 1'b1)});
        s2_sum        <= 16'(s1_up) + 16'(s1_down);
        s2_difference <= 16'(s1_down) - 16'(s1_up);
        s2_magnitude  <= 12'(s1_down_corrected) - 12'(s1_up_corrected);
        if (stage_collect) begin
            s2_first_found  <= s1_match != 5'(NO_MATCH);
            s2_first        <= s1_match;
            s2_second_found <= 1'b0;
        end else begin
            s2_first_found  <= first[5];
            s2_first        <= first[4:0];
            s2_second_found <= second[5];
        end
        s2_second <= second[4:0];
    end

    assign first_read_beam  = front_state == FRONT_MASK ? front_beam : stage_beam[2];
    assign first_read_slot  = front_state == FRONT_MASK ? {mask_load_group, mask_load_slot} : s2_first;
    assign second_read_beam = stage_beam[2];
    assign second_read_slot = s2_second;

    // stage 3: steps to both slots; inside the window a step fits eleven bits exactly
    logic [15:0]        s3_sum;
    logic signed [15:0] s3_difference;
    logic               s3_direct_valid, s3_folded_valid;
    logic               s3_gated;
    logic [3:0]         s3_magnitude;
    logic               s3_first_found, s3_second_found;
    logic [4:0]         s3_first, s3_second;
    slot_position_t     s3_first_position, s3_second_position;
    logic signed [10:0] s3_step [4];
    logic signed [20:0] s3_ego_direct;

    always_ff @(posedge clk) begin
        logic [15:0] size;
        logic [10:0] magnitude;
        logic [11:0] twice_up, twice_down;
        size       = 16'(s2_difference < 0 ? -s2_difference : s2_difference);
        magnitude  = 11'(s2_magnitude < 0 ? -s2_magnitude : s2_magnitude);
        twice_up   = 12'(s2_sum) - 12'(s2_difference);
        twice_down = 12'(s2_sum) + 12'(s2_difference);
        s3_sum              <= s2_sum;
        s3_difference       <= s2_difference;
        s3_direct_valid     <= s2_sum >= settings.range_low && s2_sum <= settings.range_high
                               && size <= settings.doppler_limit;
        s3_folded_valid     <= s2_difference != 0 && size >= settings.range_low && size <= settings.range_high
                               && s2_sum <= settings.doppler_limit;
        s3_gated            <= magnitude >= 11'(settings.magnitude_gate);
        s3_magnitude        <= magnitude < 11'(settings.magnitude_cap) ? 4'(magnitude) : settings.magnitude_cap;
        s3_first_found      <= s2_first_found;
        s3_second_found     <= s2_second_found;
        s3_first            <= s2_first;
        s3_second           <= s2_second;
        s3_first_position   <= first_read;
        s3_second_position  <= second_read;
        s3_step[0]          <= twice_up[11:1] - 11'(first_read.up);
        s3_step[1]          <= twice_down[11:1] - 11'(first_read.down);
        s3_step[2]          <= twice_up[11:1] - 11'(second_read.up);
        s3_step[3]          <= twice_down[11:1] - 11'(second_read.down);
        s3_ego_direct       <= 21'(s2_difference) - 21'(expected[beam_of(stage_beam[2])]);
    end

    // stage 4: distances to both slots, the envelope and the prediction of the folded reading
    logic [15:0]        s4_sum;
    logic signed [15:0] s4_difference;
    logic               s4_first_found, s4_second_found;
    logic [4:0]         s4_first, s4_second;
    slot_position_t     s4_first_position, s4_second_position;
    logic signed [10:0] s4_step [4];
    logic [10:0]        s4_first_distance, s4_second_distance;
    logic               s4_direct_valid, s4_folded_valid;
    logic               s4_gated;
    logic [3:0]         s4_magnitude;
    logic [3:0]         s4_ego_direct;
    logic signed [20:0] s4_ego_folded;

    // min(|x|, tolerance) >> 4, with a tolerance below 256 so that only |x| < 256 needs its size
    function automatic logic [3:0] ego_term(logic signed [20:0] value, logic [7:0] tolerance);
        logic       near;
        logic [7:0] size;
        near = value[20:8] == '0 || (value[20:8] == '1 && value[7:0] != '0);
        size  = value[20] ? 8'(-value[7:0]) : value[7:0];
        return near && size < tolerance ? 4'(size >> 4) : 4'(tolerance >> 4);
    endfunction

    function automatic logic [9:0] small_size(logic signed [10:0] value);
        return 10'(value < 0 ? -value : value);
    endfunction

    always_ff @(posedge clk) begin
        logic signed [19:0] prediction;
        prediction = expected[beam_of(stage_beam[3])];
        s4_sum             <= s3_sum;
        s4_difference      <= s3_difference;
        s4_first_found     <= s3_first_found;
        s4_second_found    <= s3_second_found;
        s4_first           <= s3_first;
        s4_second          <= s3_second;
        s4_first_position  <= s3_first_position;
        s4_second_position <= s3_second_position;
        s4_step            <= s3_step;
        s4_first_distance  <= 11'(small_size(s3_step[0])) + 11'(small_size(s3_step[1]));
        s4_second_distance <= 11'(small_size(s3_step[2])) + 11'(small_size(s3_step[3]));
        s4_direct_valid    <= s3_direct_valid;
        s4_folded_valid    <= s3_folded_valid;
        s4_gated           <= s3_gated;
        s4_magnitude       <= s3_magnitude;
        s4_ego_direct      <= ego_term(s3_ego_direct, settings.ego_tolerance);
        s4_ego_folded      <= s3_difference > 0 ? 21'(s3_sum) - 21'(prediction) : -21'(s3_sum) - 21'(prediction);
    end

    // stage 5: the nearer of the two slots, the lower one on a tie
    logic [15:0]        s5_sum;
    logic signed [15:0] s5_difference;
    logic               s5_matched;
    logic [4:0]         s5_slot;
    slot_position_t     s5_position;
    logic signed [10:0] s5_up_step, s5_down_step;
    logic               s5_direct_valid, s5_folded_valid;
    logic               s5_gated;
    logic [3:0]         s5_magnitude;
    logic [3:0]         s5_ego_direct, s5_ego_folded;

    always_ff @(posedge clk) begin
        logic second;
        second = s4_second_found && s4_second_distance < s4_first_distance;
        s5_sum          <= s4_sum;
        s5_difference   <= s4_difference;
        s5_matched      <= s4_first_found;
        s5_slot         <= !s4_first_found ? 5'(NO_MATCH) : second ? s4_second : s4_first;
        s5_position     <= second ? s4_second_position : s4_first_position;
        s5_up_step      <= second ? s4_step[2] : s4_step[0];
        s5_down_step    <= second ? s4_step[3] : s4_step[1];
        s5_direct_valid <= s4_direct_valid;
        s5_folded_valid <= s4_folded_valid;
        s5_gated        <= s4_gated;
        s5_magnitude    <= s4_magnitude;
        s5_ego_direct   <= s4_ego_direct;
        s5_ego_folded   <= ego_term(s4_ego_folded, settings.ego_tolerance);
    end

    assign rest_read_beam = stage_beam[5];
    assign rest_read_slot = s5_slot;

    // stage 6: the chosen entry as position sum and difference, and the track steps. Fields that
    // the last stage alone needs go to a second delay line here.
    typedef struct packed {
        logic [4:0] slot;
        logic [3:0] age;
        logic [1:0] folded_reading;
        logic       direct_valid;
        logic       folded_valid;
        logic       gated;
        logic [3:0] magnitude;
        logic [3:0] ego_direct;
        logic [3:0] ego_folded;
    } late_t;

    localparam int LATE_DELAY = DEPTH - 6;

    late_t late_delay [16];
    late_t late;
    logic  s6_preferred_valid;
    logic [15:0]        s6_sum;
    logic signed [15:0] s6_difference;
    logic               s6_matched, s6_firm;
    logic [15:0]        s6_entry_sum;
    logic signed [15:0] s6_entry_difference;
    logic [1:0]         s6_entry_reading;
    logic [10:0]        s6_entry_direct, s6_entry_folded;
    logic [10:0]        s6_direct_step, s6_folded_step;

    always_ff @(posedge clk) begin
        logic signed [11:0] folded, direct;
        logic [3:0]         age;
        age    = !s5_matched ? 4'd0 : rest_read.age == 4'(AGE_MAX) ? 4'(AGE_MAX) : rest_read.age + 1'b1;
        folded = 12'(s5_down_step) + 12'(s5_up_step);
        direct = 12'(s5_down_step) - 12'(s5_up_step);
        s6_sum              <= s5_sum;
        s6_difference       <= s5_difference;
        s6_matched          <= s5_matched;
        s6_firm             <= s5_matched && rest_read.firm;
        s6_entry_sum        <= 16'(s5_position.up) + 16'(s5_position.down);
        s6_entry_difference <= 16'(s5_position.down) - 16'(s5_position.up);
        s6_entry_reading    <= rest_read.reading;
        s6_entry_direct     <= rest_read.direct;
        s6_entry_folded     <= rest_read.folded;
        s6_direct_step      <= 11'(direct < 0 ? -direct : direct);
        s6_folded_step      <= 11'(folded < 0 ? -folded : folded);
        s6_preferred_valid  <= s5_matched && resolve_enabled(settings) && age >= settings.resolve_pixels;
        late_delay[delay_pointer] <= '{
            slot: s5_slot, age: age, folded_reading: s5_difference > 0 ? 2'd1 : 2'd2,
            direct_valid: s5_direct_valid, folded_valid: s5_folded_valid, gated: s5_gated,
            magnitude: s5_magnitude, ego_direct: s5_ego_direct,
            ego_folded: s5_ego_folded};
    end

    assign late = late_delay[delay_pointer - 4'(LATE_DELAY)];

    // stage 7: differences to the entry for both readings. With A and B the sum and difference
    // of the pair, the folded reading is (|B|, sign(B) A), so its distance to an entry (S, T) is
    // |A - sign(B) T| + |B - sign(B) S|.
    logic [16:0]        s7_direct_range, s7_direct_doppler, s7_folded_range, s7_folded_doppler;
    logic [12:0]        s7_direct_raw, s7_folded_raw;
    logic               s7_matched, s7_firm, s7_preferred_valid;

    function automatic logic [16:0] size_of_difference(logic signed [17:0] left, logic signed [17:0] right);
        logic signed [17:0] value;
        value = left - right;
        return 17'(value < 0 ? -value : value);
    endfunction

    always_ff @(posedge clk) begin
        logic signed [17:0] a, b, ah, bh, entry_range, entry_doppler;
        logic               up, down, positive;
        a        = 18'(s6_sum);
        b        = 18'(s6_difference);
        ah       = 18'(s6_entry_sum);
        bh       = 18'(s6_entry_difference);
        down     = s6_entry_reading[1];
        up       = s6_entry_reading == 2'd1;
        positive = s6_difference > 0;

        // entry range and doppler: direct (ah, bh), up-folded (bh, ah), down-folded (-bh, -ah)
        entry_range   = up ? bh : down ? -bh : ah;
        entry_doppler = up ? ah : down ? -ah : bh;
        s7_direct_range   <= size_of_difference(a, entry_range);
        s7_direct_doppler <= size_of_difference(b, entry_doppler);
        s7_folded_range   <= size_of_difference(b, positive ? entry_range : -entry_range);
        s7_folded_doppler <= size_of_difference(a, positive ? entry_doppler : -entry_doppler);
        s7_direct_raw     <= 13'(s6_entry_direct) + 13'(s6_direct_step);
        s7_folded_raw     <= 13'(s6_entry_folded) + 13'(s6_folded_step);
        s7_matched         <= s6_matched;
        s7_firm            <= s6_firm;
        s7_preferred_valid <= s6_preferred_valid;
    end

    // stage 8: distances and the halved track
    logic [17:0] s8_distance [2];
    logic [10:0] s8_direct, s8_folded;
    logic        s8_preferred_valid, s8_firm;

    always_ff @(posedge clk) begin
        logic halve;
        halve = s7_direct_raw > 13'(VARIATION_HALF) || s7_folded_raw > 13'(VARIATION_HALF);
        s8_distance[0]     <= 18'(s7_direct_range) + 18'(s7_direct_doppler);
        s8_distance[1]     <= 18'(s7_folded_range) + 18'(s7_folded_doppler);
        s8_direct          <= !s7_matched ? 11'd0 : halve ? 11'(s7_direct_raw >> 1) : 11'(s7_direct_raw);
        s8_folded          <= !s7_matched ? 11'd0 : halve ? 11'(s7_folded_raw >> 1) : 11'(s7_folded_raw);
        s8_preferred_valid <= s7_preferred_valid;
        s8_firm            <= s7_firm;
    end

    // stage 9: history terms and the totals of the track evidence
    logic [3:0]  s9_history [2];
    logic [14:0] s9_direct_total, s9_folded_total;
    logic [10:0] s9_direct, s9_folded;
    logic        s9_preferred_valid;

    always_ff @(posedge clk) begin
        for (int r = 0; r < 2; r++)
            s9_history[r] <= s8_firm && s8_distance[r] >> 5 < 18'(settings.continuity_cap)
                             ? 4'(s8_distance[r] >> 5) : settings.continuity_cap;
        s9_direct_total    <= 15'(s8_direct) + 15'(s8_direct >> settings.resolve_shift) + 15'(settings.resolve_margin);
        s9_folded_total    <= 15'(s8_folded) + 15'(s8_folded >> settings.resolve_shift) + 15'(settings.resolve_margin);
        s9_direct          <= s8_direct;
        s9_folded          <= s8_folded;
        s9_preferred_valid <= s8_preferred_valid;
    end

    // stage 10: preferred reading of the track
    logic [1:0]  s10_preferred;
    logic [3:0]  s10_history [2];
    logic [10:0] s10_direct, s10_folded;

    always_ff @(posedge clk) begin
        s10_preferred      <= !s9_preferred_valid ? 2'd0
                            : s9_folded_total <= 15'(s9_direct) ? 2'd2
                            : s9_direct_total <= 15'(s9_folded) ? 2'd1 : 2'd0;
        s10_history        <= s9_history;
        s10_direct         <= s9_direct;
        s10_folded         <= s9_folded;
    end

    // stage 11: reading by prediction, track evidence and history in that order, direct on a tie
    cell_t       result_word;
    logic        result_ambiguous, result_track_decided, result_firm;
    logic [3:0]  result_age;
    logic [10:0] result_direct, result_folded;

    always_ff @(posedge clk) begin
        logic        preferred;
        logic [3:0]  evidence [2];
        logic [11:0] key [2];
        logic        take_folded, both, tie, track;
        logic [3:0]  continuity;
        logic [5:0]  total;

        preferred   = s10_preferred != 2'd0;
        evidence[0] = s10_preferred == 2'd1 ? 4'd0 : settings.continuity_cap;
        evidence[1] = s10_preferred == 2'd2 ? 4'd0 : settings.continuity_cap;
        key[0]      = {late.ego_direct, evidence[0], s10_history[0]};
        key[1]      = {late.ego_folded, evidence[1], s10_history[1]};
        both        = late.direct_valid && late.folded_valid;
        take_folded = !late.direct_valid || (late.folded_valid && key[1] < key[0]);
        tie         = both && key[0] == key[1];
        track       = both && late.ego_direct == late.ego_folded && evidence[0] != evidence[1];
        continuity  = preferred ? evidence[take_folded] : s10_history[take_folded];
        total       = 6'((take_folded ? late.ego_folded : late.ego_direct) >> 1) + 6'(continuity) + 6'(late.magnitude);

        result_word.reading  <= !stage_present[10] || late.gated || !(late.direct_valid || late.folded_valid) ? NONE
                              : take_folded ? late.folded_reading : 2'd0;
        result_word.cost     <= total > 6'(COST_MAX) ? 5'(COST_MAX) : total[4:0];
        result_word.match    <= late.slot;
        result_ambiguous     <= tie;
        result_track_decided <= track;
        result_firm          <= !tie && !track;
        result_age           <= late.age;
        result_direct        <= s10_direct;
        result_folded        <= s10_folded;
    end

    // table writes from stage 9
    logic  result_live;
    logic  table_write, fold_write, append;
    logic [2:0] result_up, result_down;
    logic  result_beam;

    assign result_live = live[DEPTH] && !result_step.collect;
    assign result_up   = result_step.up[2:0];
    assign result_down = result_step.down[2:0];
    assign result_beam = beam_of(result_step.beam);
    assign table_write = result_live && !result_step.up[3] && !result_step.down[3];
    assign fold_write  = result_live && (result_step.up[3] || result_step.down[3]);
    assign append      = table_write && exists(result_word);

    // cost table twice: by row (bank j holds row i at address i) and by column
    logic [2:0]   row_address, column_address;
    logic         table_beam;
    cell_t [7:0]  row_read, column_read;

    for (genvar bank = 0; bank < 8; bank++) begin : tables
        cell_t row_bank [8 * BEAMS];
        cell_t column_bank [8 * BEAMS];

        always_ff @(posedge clk)
            if (table_write) begin
                if (result_down == 3'(bank))
                    row_bank[{result_beam, result_up}] <= result_word;
                if (result_up == 3'(bank))
                    column_bank[{result_beam, result_down}] <= result_word;
            end

        assign row_read[bank]    = row_bank[{beam_of(table_beam), row_address}];
        assign column_read[bank] = column_bank[{beam_of(table_beam), column_address}];
    end

    // near-fold entries: lone up peak k with the low-band down peak at k, lone down peak k with
    // the low-band up peak at 8 + k
    cell_t      fold_table [16 * BEAMS];
    logic [3:0] fold_address;
    cell_t      fold_read;

    always_ff @(posedge clk)
        if (fold_write)
            fold_table[{result_beam, result_step.up[3], result_step.up[3] ? result_down : result_up}] <= result_word;

    assign fold_read = fold_table[{beam_of(table_beam), fold_address}];

    // bucket lists per beam, built by insertion at the head, so falling index order in gives
    // rising index order out; a link holds the next entry and a flag for the end of the bucket
    logic [31:0] bucket_used [BEAMS];
    logic [4:0]  walk_bucket_address;
    logic [5:0]  walk_entry_address;
    logic [5:0]  head_read [BEAMS];
    logic [6:0]  link_read [BEAMS];
    logic        costing_beam [BEAMS];
    logic        walk_beam;

    for (genvar beam = 0; beam < BEAMS; beam++) begin : buckets
        logic [5:0] head [32];
        logic [6:0] link [64];
        logic [4:0] head_address;
        logic       mine;

        assign mine         = append && result_beam == beam[0];
        assign head_address = costing_beam[beam] ? result_word.cost : walk_bucket_address;
        assign head_read[beam] = head[head_address];
        assign link_read[beam] = link[walk_entry_address];

        always_ff @(posedge clk)
            if (mine) begin
                head[result_word.cost]          <= {result_up, result_down};
                link[{result_up, result_down}] <= {!bucket_used[beam][result_word.cost], head_read[beam]};
            end

        always_ff @(posedge clk)
            if (reset || (step_live && !step_collect && beam_of(step_beam) == beam[0]
                          && step_up == 4'd7 && step_down == 4'd8))
                bucket_used[beam] <= '0;
            else if (mine)
                bucket_used[beam][result_word.cost] <= 1'b1;
    end

    // a beam is costing from its first step until its last result
    logic [BEAMS-1:0] cost_pending, cost_finished;

    always_ff @(posedge clk)
        for (int beam = 0; beam < BEAMS; beam++)
            if (reset || start) begin
                cost_pending[beam]  <= 1'b0;
                cost_finished[beam] <= 1'b0;
            end else begin
                if (front_state == FRONT_COST && beam_of(front_beam) == beam[0])
                    cost_pending[beam] <= 1'b1;
                if (live[DEPTH] && !result_step.collect && result_step.last && result_beam == beam[0]) begin
                    cost_pending[beam]  <= 1'b0;
                    cost_finished[beam] <= 1'b1;
                end
            end

    always_comb
        for (int beam = 0; beam < BEAMS; beam++)
            costing_beam[beam] = cost_pending[beam] || (front_state == FRONT_COST && beam_of(front_beam) == beam[0]);

    // rank sequencer; the next bucket is kept ready so a bucket change costs no cycle
    typedef enum logic [1:0] {SEQUENCE_IDLE, SEQUENCE_FIRST, SEQUENCE_SECOND, SEQUENCE_RUN} sequence_state_t;

    sequence_state_t sequence_state;
    logic        sequence_begin;
    logic        sequence_advance;
    logic        sequence_end;
    logic [5:0]  sequence_entry;
    logic [4:0]  bucket;
    logic [5:0]  next_bucket;
    logic [31:0] buckets_left;
    logic [5:0]  walk_head;
    logic [6:0]  walk_link;

    assign walk_head           = head_read[beam_of(walk_beam)];
    assign walk_link           = link_read[beam_of(walk_beam)];
    assign walk_bucket_address = sequence_state == SEQUENCE_SECOND ? bucket : next_bucket[4:0];
    assign walk_entry_address  = sequence_entry;

    always_ff @(posedge clk)
        if (reset || start || sequence_begin) begin
            sequence_state <= sequence_begin ? SEQUENCE_FIRST : SEQUENCE_IDLE;
            sequence_end   <= sequence_begin && bucket_used[beam_of(walk_beam)] == '0;
            buckets_left   <= bucket_used[beam_of(walk_beam)];
            if (sequence_begin && bucket_used[beam_of(walk_beam)] == '0)
                sequence_state <= SEQUENCE_IDLE;
        end else
            case (sequence_state)
                SEQUENCE_FIRST: begin
                    logic [5:0] first;
                    first          = lowest(buckets_left);
                    bucket         <= first[4:0];
                    buckets_left   <= buckets_left & ~(32'd1 << first[4:0]);
                    sequence_state <= SEQUENCE_SECOND;
                end
                SEQUENCE_SECOND: begin
                    logic [5:0] second;
                    second         = lowest(buckets_left);
                    sequence_entry <= walk_head;
                    next_bucket    <= second;
                    buckets_left   <= buckets_left & ~(32'd1 << second[4:0]);
                    sequence_state <= SEQUENCE_RUN;
                end
                SEQUENCE_RUN:
                    if (sequence_advance) begin
                        if (!walk_link[6])
                            sequence_entry <= walk_link[5:0];
                        else if (!next_bucket[5]) begin
                            sequence_end   <= 1'b1;
                            sequence_state <= SEQUENCE_IDLE;
                        end else begin
                            logic [5:0] after;
                            after          = lowest(buckets_left);
                            bucket         <= next_bucket[4:0];
                            sequence_entry <= walk_head;
                            next_bucket    <= after;
                            buckets_left   <= buckets_left & ~(32'd1 << after[4:0]);
                        end
                    end
                default: ;
            endcase

    // greedy walk, recovery passes; the loop carries the taken masks
    typedef enum logic [4:0] {
        WALK_IDLE, WALK_START, WALK_VISIT, WALK_ACROSS, WALK_SECOND, WALK_OTHER, WALK_PARTNER, WALK_DELTA,
        WALK_SPREAD, WALK_GAIN, WALK_DECIDE, WALK_FOLD_UP, WALK_FOLD_DOWN, WALK_SHARED_UP, WALK_SHARED_DOWN,
        WALK_SHARED_TURN, WALK_COUNT, WALK_NEXT, WALK_END
    } walk_state_t;

    walk_state_t walk_state;
    logic [7:0]  up_taken, down_taken;
    logic [4:0]  up_taker [8];
    logic [4:0]  down_taker [8];
    logic [3:0]  chosen_total;
    logic [3:0]  swap_total;
    logic        pending_valid;
    take_t       pending_take;
    logic [7:0]  up_exists, down_exists;
    logic        walk_up_low, walk_down_low;

    logic [2:0]  visit_up, visit_down;
    cell_t       visit_cell;
    logic [14:0] visit_up_position, visit_down_position;
    logic        across_found, first_found, second_found;
    logic [2:0]  across_down, first_up, second_up;
    cell_t       across_cell, first_other_cell, first_partner_cell, second_partner_cell, second_other_cell;
    logic [14:0] first_up_position;
    logic signed [16:0] doppler_visit, doppler_across, doppler_first_partner, doppler_first_other;
    logic signed [16:0] doppler_second_partner, doppler_second_other;
    logic signed [17:0] first_keep_delta, first_swap_delta, second_keep_delta, second_swap_delta;
    logic [3:0]  first_keep_spread, first_swap_spread, second_keep_spread, second_swap_spread;

    logic        scan_peak_live;
    logic [4:0]  lone_count [BEAMS];
    logic [3:0]  swap_count [BEAMS];
    logic        collect_reading;
    logic [7:0]  scan_left;
    logic [2:0]  scan_peak;
    logic        scan_found;
    logic [2:0]  scan_best;
    cell_t       scan_cell;
    logic        shared_phase;
    logic [7:0]  shared_options;

    logic [2:0]  entry_up, entry_down;
    logic        entry_taken;
    assign entry_up    = sequence_entry[5:3];
    assign entry_down  = sequence_entry[2:0];
    assign entry_taken = up_taken[entry_up] || down_taken[entry_down];

    assign collect_reading  = live[DEPTH] && result_step.collect;
    assign sequence_begin   = walk_state == WALK_START;
    assign sequence_advance = (walk_state == WALK_VISIT && sequence_state == SEQUENCE_RUN && chosen_total != 4'd8
                               && (entry_taken || !joint_enabled(settings)))
                              || walk_state == WALK_DECIDE;

    // table and list addresses of the walk
    always_comb begin
        table_beam     = walk_beam;
        row_address    = entry_up;
        column_address = entry_down;
        fold_address   = {walk_state == WALK_FOLD_DOWN, scan_peak};
        case (walk_state)
            WALK_ACROSS: begin
                row_address    = visit_up;
                column_address = visit_down;
            end
            WALK_SECOND: begin
                row_address    = first_up;
                column_address = across_down;
            end
            WALK_OTHER: row_address = second_up;
            WALK_SHARED_UP: row_address = scan_peak;
            WALK_SHARED_DOWN: column_address = scan_peak;
            default: ;
        endcase
        for (int beam = 0; beam < BEAMS; beam++) begin
            walk_up_address[beam]   = {up_page[beam], entry_up};
            walk_down_address[beam] = {down_page[beam], entry_down};
            case (walk_state)
                WALK_SECOND: begin
                    walk_up_address[beam]   = {up_page[beam], first_up};
                    walk_down_address[beam] = {down_page[beam], across_down};
                end
                WALK_OTHER: begin
                    walk_up_address[beam]   = {up_page[beam], second_up};
                    walk_down_address[beam] = {down_page[beam], across_down};
                end
                WALK_PARTNER: begin
                    walk_up_address[beam]   = {up_page[beam], second_up};
                    walk_down_address[beam] = {down_page[beam], across_down};
                end
                default: ;
            endcase
        end
        if (collect_reading)
            for (int beam = 0; beam < BEAMS; beam++)
                if (beam_of(result_step.beam) == beam[0]) begin
                    walk_up_address[beam]   = {up_page[beam], result_step.up[2:0]};
                    walk_down_address[beam] = {down_page[beam], result_step.down[2:0]};
                end
    end

    logic [14:0] walk_up_position, walk_down_position;
    assign walk_up_position   = walk_up_read[beam_of(walk_beam)].position;
    assign walk_down_position = walk_down_read[beam_of(walk_beam)].position;

    logic [7:0] row_exists, column_exists;
    always_comb
        for (int k = 0; k < 8; k++) begin
            row_exists[k]    = exists(row_read[k]);
            column_exists[k] = exists(column_read[k]);
        end

    pick_t row_pick, column_pick;
    logic [7:0] row_present, column_present;

    always_comb begin
        row_present    = row_exists & ~down_taken;
        column_present = column_exists & ~up_taken;
        row_present[visit_down]  = 1'b0;
        column_present[visit_up] = 1'b0;
        if (walk_state == WALK_SHARED_UP)
            row_present = shared_options;
        if (walk_state == WALK_SHARED_DOWN)
            column_present = shared_options;
        row_pick    = best_pick(row_present, row_read);
        column_pick = best_pick(column_present, column_read);
    end

    function automatic logic signed [16:0] doppler(logic [1:0] reading, logic [14:0] up, logic [14:0] down);
        return doppler_of(reading, up, down);
    endfunction

    function automatic logic [7:0] takers_differ(logic [4:0] takers [8], cell_t [7:0] words, logic [7:0] taken);
        logic [7:0] result;
        for (int k = 0; k < 8; k++)
            result[k] = exists(words[k]) && words[k].match != 5'(NO_MATCH) && taken[k] && takers[k] != words[k].match;
        return result;
    endfunction

    logic [3:0] walk_beam_up_count, walk_beam_down_count;

    assign walk_beam_up_count   = up_count[beam_of(walk_beam)];
    assign walk_beam_down_count = down_count[beam_of(walk_beam)];

    always_ff @(posedge clk) begin
        logic  take_valid, take_marks_up, take_marks_down, second_valid, fresh;
        take_t take_now, second_take;
        fresh        = 1'b0;
        take_valid   = 1'b0;
        take_now     = '0;
        take_marks_up   = 1'b1;
        take_marks_down = 1'b1;
        second_valid = 1'b0;
        second_take  = '0;

        if (reset || start) begin
            walk_state    <= WALK_IDLE;
            walk_beam     <= 1'b0;
            walk_finished <= '0;
            pending_valid <= 1'b0;
        end else begin
            case (walk_state)
                WALK_IDLE: begin
                    scan_peak_live <= 1'b0;
                    scan_found     <= 1'b0;
                    if (cost_finished[beam_of(walk_beam)]) begin
                        fresh         = 1'b1;
                        swap_total    <= '0;
                        up_exists     <= below_count(walk_beam_up_count);
                        down_exists   <= below_count(walk_beam_down_count);
                        walk_up_low   <= up_low_present[beam_of(walk_beam)];
                        walk_down_low <= down_low_present[beam_of(walk_beam)];
                        walk_state    <= WALK_START;
                    end
                end

                WALK_START:
                    walk_state <= WALK_VISIT;

                WALK_VISIT:
                    if (chosen_total == 4'd8 || sequence_end)
                        walk_state <= WALK_FOLD_UP;
                    else if (sequence_state == SEQUENCE_RUN && !entry_taken) begin
                        visit_up            <= entry_up;
                        visit_down          <= entry_down;
                        visit_cell          <= row_read[entry_down];
                        visit_up_position   <= walk_up_position;
                        visit_down_position <= walk_down_position;
                        if (!joint_enabled(settings)) begin
                            take_valid = 1'b1;
                            take_now   = '{up: {1'b0, entry_up}, down: {1'b0, entry_down},
                                           match: row_read[entry_down].match, near_fold: 1'b0, shared: 1'b0};
                        end else
                            walk_state <= WALK_ACROSS;
                    end

                // best free down peak of the row and best free up peak of the column
                WALK_ACROSS: begin
                    {across_found, across_down} <= {row_pick.found, row_pick.index};
                    across_cell                 <= row_pick.word;
                    {first_found, first_up}     <= {column_pick.found, column_pick.index};
                    first_other_cell            <= column_pick.word;
                    doppler_visit               <= doppler(visit_cell.reading, visit_up_position, visit_down_position);
                    walk_state                  <= WALK_SECOND;
                end

                // second up peak from the column of the across entry
                WALK_SECOND:
                    if (!across_found) begin
                        take_valid = 1'b1;
                        take_now   = '{up: {1'b0, visit_up}, down: {1'b0, visit_down}, match: visit_cell.match,
                                       near_fold: 1'b0, shared: 1'b0};
                        walk_state <= WALK_DECIDE;
                    end else begin
                        {second_found, second_up} <= {column_pick.found, column_pick.index};
                        second_partner_cell  <= column_pick.word;
                        first_partner_cell   <= row_read[across_down];
                        first_up_position    <= walk_up_position;
                        doppler_across       <= doppler(across_cell.reading, visit_up_position, walk_down_position);
                        doppler_first_other  <= doppler(first_other_cell.reading, walk_up_position, visit_down_position);
                        walk_state           <= WALK_OTHER;
                    end

                WALK_OTHER: begin
                    second_other_cell     <= row_read[visit_down];
                    doppler_first_partner <= doppler(first_partner_cell.reading, first_up_position, walk_down_position);
                    first_swap_delta      <= 18'(doppler_across) - 18'(doppler_first_other);
                    walk_state            <= WALK_PARTNER;
                end

                WALK_PARTNER: begin
                    doppler_second_partner <= doppler(second_partner_cell.reading, walk_up_position, walk_down_position);
                    doppler_second_other   <= doppler(second_other_cell.reading, walk_up_position, visit_down_position);
                    first_keep_delta       <= 18'(doppler_visit) - 18'(doppler_first_partner);
                    walk_state             <= WALK_DELTA;
                end

                WALK_DELTA: begin
                    second_keep_delta <= 18'(doppler_visit) - 18'(doppler_second_partner);
                    second_swap_delta <= 18'(doppler_across) - 18'(doppler_second_other);
                    walk_state        <= WALK_SPREAD;
                end

                WALK_SPREAD: begin
                    first_keep_spread  <= spread(first_keep_delta, settings.spread_cap);
                    first_swap_spread  <= spread(first_swap_delta, settings.spread_cap);
                    second_keep_spread <= spread(second_keep_delta, settings.spread_cap);
                    second_swap_spread <= spread(second_swap_delta, settings.spread_cap);
                    walk_state         <= WALK_GAIN;
                end

                WALK_GAIN: begin
                    logic signed [7:0] first_gain, second_gain;
                    logic              use_first, use_second;
                    first_gain  = 8'(bucket) + 8'(first_partner_cell.cost) + 8'(first_keep_spread)
                                  - 8'(across_cell.cost) - 8'(first_other_cell.cost) - 8'(first_swap_spread);
                    second_gain = 8'(bucket) + 8'(second_partner_cell.cost) + 8'(second_keep_spread)
                                  - 8'(across_cell.cost) - 8'(second_other_cell.cost) - 8'(second_swap_spread);
                    use_first   = first_found && exists(first_partner_cell) && first_gain > 0;
                    use_second  = second_found && exists(second_other_cell)
                                  && second_gain > (use_first ? first_gain : 8'sd0);
                    take_valid  = 1'b1;
                    if (use_first || use_second) begin
                        swap_total <= swap_total + 1'b1;
                        take_now = '{up: {1'b0, visit_up}, down: {1'b0, across_down}, match: across_cell.match,
                                     near_fold: 1'b0, shared: 1'b0};
                        second_valid = chosen_total != 4'd7;
                        second_take  = '{up: {1'b0, use_second ? second_up : first_up}, down: {1'b0, visit_down},
                                         match: use_second ? second_other_cell.match : first_other_cell.match,
                                         near_fold: 1'b0, shared: 1'b0};
                    end else
                        take_now = '{up: {1'b0, visit_up}, down: {1'b0, visit_down}, match: visit_cell.match,
                                     near_fold: 1'b0, shared: 1'b0};
                    walk_state <= WALK_DECIDE;
                end

                WALK_DECIDE:
                    walk_state <= WALK_VISIT;

                // near-fold recovery: the cheapest lone peak with the other chirp's low-band peak,
                // scanned one lone peak a cycle
                WALK_FOLD_UP: begin
                    logic [3:0] next;
                    logic [7:0] left;
                    logic       better;
                    if (!scan_peak_live) begin
                        left = ~up_taken & up_exists;
                        if (!near_fold_enabled(settings) || !walk_down_low || chosen_total == 4'd8)
                            left = '0;
                    end else
                        left = scan_left;
                    better = scan_peak_live && exists(fold_read) && (!scan_found || fold_read.cost < scan_cell.cost);
                    if (better) begin
                        scan_found <= 1'b1;
                        scan_best  <= scan_peak;
                        scan_cell  <= fold_read;
                    end
                    next = lowest8(left);
                    scan_peak      <= next[2:0];
                    scan_left      <= left & ~(8'd1 << next[2:0]);
                    scan_peak_live <= next[3];
                    if (!next[3]) begin
                        if (scan_found || better) begin
                            take_valid      = 1'b1;
                            take_marks_down = 1'b0;
                            take_now = '{up: {1'b0, better ? scan_peak : scan_best}, down: 4'd8,
                                         match: better ? fold_read.match : scan_cell.match,
                                         near_fold: 1'b1, shared: 1'b0};
                        end
                        scan_found     <= 1'b0;
                        scan_peak_live <= 1'b0;
                        walk_state     <= WALK_FOLD_DOWN;
                    end
                end

                WALK_FOLD_DOWN: begin
                    logic [3:0] next;
                    logic [7:0] left;
                    logic       better;
                    if (!scan_peak_live) begin
                        left = ~down_taken & down_exists;
                        if (!near_fold_enabled(settings) || !walk_up_low || chosen_total == 4'd8)
                            left = '0;
                    end else
                        left = scan_left;
                    better = scan_peak_live && exists(fold_read) && (!scan_found || fold_read.cost < scan_cell.cost);
                    if (better) begin
                        scan_found <= 1'b1;
                        scan_best  <= scan_peak;
                        scan_cell  <= fold_read;
                    end
                    next = lowest8(left);
                    scan_peak      <= next[2:0];
                    scan_left      <= left & ~(8'd1 << next[2:0]);
                    scan_peak_live <= next[3];
                    if (!next[3]) begin
                        if (scan_found || better) begin
                            take_valid    = 1'b1;
                            take_marks_up = 1'b0;
                            take_now = '{up: 4'd8, down: {1'b0, better ? scan_peak : scan_best},
                                         match: better ? fold_read.match : scan_cell.match,
                                         near_fold: 1'b1, shared: 1'b0};
                        end
                        scan_found     <= 1'b0;
                        scan_peak_live <= 1'b0;
                        shared_phase   <= 1'b0;
                        walk_state     <= WALK_SHARED_UP;
                    end
                end

                // shared recovery: a lone peak with a taken peak whose first taker continued
                // another slot; two cycles a lone peak, options and then the pick
                WALK_SHARED_UP: begin
                    logic [3:0] next;
                    if (!scan_peak_live) begin
                        next = lowest8(shared_enabled(settings) ? ~up_taken & up_exists : 8'd0);
                        scan_peak      <= next[2:0];
                        scan_left      <= ~up_taken & up_exists & ~(8'd1 << next[2:0]);
                        scan_peak_live <= next[3];
                        shared_phase   <= 1'b0;
                        if (!next[3] || chosen_total == 4'd8)
                            walk_state <= WALK_SHARED_TURN;
                    end else if (!shared_phase) begin
                        shared_options <= takers_differ(down_taker, row_read, down_taken);
                        shared_phase   <= 1'b1;
                    end else begin
                        if (row_pick.found && chosen_total != 4'd8) begin
                            take_valid      = 1'b1;
                            take_marks_down = 1'b0;
                            take_now = '{up: {1'b0, scan_peak}, down: {1'b0, row_pick.index}, match: row_pick.word.match,
                                         near_fold: 1'b0, shared: 1'b1};
                        end
                        next = lowest8(scan_left);
                        scan_peak      <= next[2:0];
                        scan_left      <= scan_left & ~(8'd1 << next[2:0]);
                        scan_peak_live <= next[3];
                        shared_phase   <= 1'b0;
                        if (!next[3] || chosen_total + 4'(row_pick.found) == 4'd8)
                            walk_state <= WALK_SHARED_TURN;
                    end
                end

                WALK_SHARED_TURN: begin
                    scan_peak_live <= 1'b0;
                    walk_state     <= WALK_SHARED_DOWN;
                end

                WALK_SHARED_DOWN: begin
                    logic [3:0] next;
                    if (!scan_peak_live) begin
                        next = lowest8(shared_enabled(settings) ? ~down_taken & down_exists : 8'd0);
                        scan_peak      <= next[2:0];
                        scan_left      <= ~down_taken & down_exists & ~(8'd1 << next[2:0]);
                        scan_peak_live <= next[3];
                        shared_phase   <= 1'b0;
                        if (!next[3] || chosen_total == 4'd8)
                            walk_state <= WALK_COUNT;
                    end else if (!shared_phase) begin
                        shared_options <= takers_differ(up_taker, column_read, up_taken);
                        shared_phase   <= 1'b1;
                    end else begin
                        if (column_pick.found && chosen_total != 4'd8) begin
                            take_valid    = 1'b1;
                            take_marks_up = 1'b0;
                            take_now = '{up: {1'b0, column_pick.index}, down: {1'b0, scan_peak},
                                         match: column_pick.word.match, near_fold: 1'b0, shared: 1'b1};
                        end
                        next = lowest8(scan_left);
                        scan_peak      <= next[2:0];
                        scan_left      <= scan_left & ~(8'd1 << next[2:0]);
                        scan_peak_live <= next[3];
                        shared_phase   <= 1'b0;
                        if (!next[3] || chosen_total + 4'(column_pick.found) == 4'd8)
                            walk_state <= WALK_COUNT;
                    end
                end

                WALK_COUNT: begin
                    logic [4:0] count;
                    count = '0;
                    for (int k = 0; k < 8; k++)
                        count = count + 5'(up_exists[k] && !up_taken[k]) + 5'(down_exists[k] && !down_taken[k]);
                    lone_count[beam_of(walk_beam)]    <= count;
                    swap_count[beam_of(walk_beam)]    <= swap_total;
                    chosen_count[beam_of(walk_beam)]  <= chosen_total;
                    walk_finished[beam_of(walk_beam)] <= 1'b1;
                    walk_state <= WALK_NEXT;
                end

                WALK_NEXT:
                    if (BEAMS > 1 && !walk_beam) begin
                        walk_beam  <= 1'b1;
                        walk_state <= WALK_IDLE;
                    end else
                        walk_state <= WALK_END;

                default: ;
            endcase

            // takes of this cycle; a walk take marks both peaks, a recovery take only the lone one
            if (take_valid) begin
                if (take_marks_up) begin
                    up_taken[take_now.up[2:0]] <= 1'b1;
                    up_taker[take_now.up[2:0]] <= take_now.match;
                end
                if (take_marks_down) begin
                    down_taken[take_now.down[2:0]] <= 1'b1;
                    down_taker[take_now.down[2:0]] <= take_now.match;
                end
            end
            if (second_valid) begin
                up_taken[second_take.up[2:0]]     <= 1'b1;
                up_taker[second_take.up[2:0]]     <= second_take.match;
                down_taken[second_take.down[2:0]] <= 1'b1;
                down_taker[second_take.down[2:0]] <= second_take.match;
            end
            chosen_total  <= fresh ? 4'd0 : chosen_total + 4'(take_valid) + 4'(second_valid);
            if (fresh) begin
                up_taken   <= '0;
                down_taken <= '0;
            end
            pending_valid <= second_valid;
            pending_take  <= second_take;

            // the second pair of a swap is written in the cycle after the first, when the walk takes nothing
            if (take_valid || pending_valid)
                chosen[{beam_of(walk_beam), pending_valid ? chosen_total[2:0] - 3'd1 : chosen_total[2:0]}]
                    <= pending_valid ? pending_take : take_now;
        end
    end


    // output: positions and magnitudes read beside the stage 9 result of a re-costed pair
    out_peak_t output_up, output_down;
    always_comb begin
        output_up   = walk_up_read[beam_of(result_step.beam)];
        output_down = walk_down_read[beam_of(result_step.beam)];
        if (result_step.up[3])
            output_up = low_out_list[{beam_of(result_step.beam), 1'b0, up_page[beam_of(result_step.beam)]}];
        if (result_step.down[3])
            output_down = low_out_list[{beam_of(result_step.beam), 1'b1, down_page[beam_of(result_step.beam)]}];
    end

    always_ff @(posedge clk) begin
        pair_write <= !reset && !start && collect_reading;
        pair_beam  <= result_step.beam;
        pair_index <= result_step.index;
        pair_data  <= '{
            valid: result_step.present, up_peak: result_step.up, down_peak: result_step.down,
            up_position: output_up.position, down_position: output_down.position,
            up_magnitude: output_up.magnitude, down_magnitude: output_down.magnitude,
            reading: result_word.reading, ambiguous: result_ambiguous, near_fold: result_step.near_fold,
            shared: result_step.shared, track_decided: result_track_decided, firm: result_firm, age: result_age,
            variation_direct: result_direct, variation_folded: result_folded};
    end

    always_ff @(posedge clk)
        if (reset || start)
            done <= 1'b0;
        else if (pair_write && pair_index == 3'd7 && beam_of(pair_beam) == 1'(BEAMS - 1))
            done <= 1'b1;

    always_comb
        for (int beam = 0; beam < BEAMS; beam++) begin
            swapped[beam] = swap_count[beam];
            lone[beam]    = lone_count[beam];
        end

endmodule
