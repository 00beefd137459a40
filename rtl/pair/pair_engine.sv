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

    localparam int GROUPS = 6;
    localparam int WIDTH = 4;
    localparam logic [1:0] NONE = 2'd3;

    // a cost table word; reading 3 marks a pair without an entry
    typedef struct packed {
        logic [1:0] reading;
        logic [4:0] cost;
        logic [4:0] match;
    } cell_t;

    // a row or column table word
    typedef struct packed {
        logic       exists;
        logic       continues;
        logic [4:0] cost;
        logic [4:0] match;
    } table_t;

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

    // the two lowest set bits of a slot mask, each as {found, slot}, from groups of four slots. The
    // groups and the first two groups in use are found a stage ahead of the slots, so that the
    // slots reach the history RAM addresses through few LUTs.
    typedef struct packed {
        logic [5:0]      first_group;
        logic [5:0]      next_group;
        logic [5:0]      crowded;
        logic [5:0][1:0] first_in;
        logic [5:0][1:0] second_in;
    } slot_groups_t;

    typedef struct packed {
        logic       first_found;
        logic [4:0] first;
        logic       second_found;
        logic [4:0] second;
    } two_slots_t;

    function automatic slot_groups_t slot_groups(logic [23:0] mask);
        slot_groups_t result;
        logic [5:0]   used;
        logic         seen_one, seen_two;
        for (int g = 0; g < 6; g++) begin
            used[g]             = mask[4 * g +: 4] != '0;
            result.crowded[g]   = (mask[4 * g +: 4] & (mask[4 * g +: 4] - 4'd1)) != '0;
            result.first_in[g]  = '0;
            result.second_in[g] = '0;
            for (int k = 3; k >= 0; k--)
                if (mask[4 * g + k]) begin
                    result.second_in[g] = result.first_in[g];
                    result.first_in[g]  = 2'(k);
                end
        end
        seen_one = 1'b0;
        seen_two = 1'b0;
        for (int g = 0; g < 6; g++) begin
            result.first_group[g] = used[g] && !seen_one;
            result.next_group[g]  = used[g] && seen_one && !seen_two;
            seen_two = seen_two || (used[g] && seen_one);
            seen_one = seen_one || used[g];
        end
        return result;
    endfunction

    function automatic two_slots_t two_lowest(slot_groups_t groups);
        two_slots_t result;
        logic [2:0] group, next_group;
        logic [1:0] first_in, second_in, next_in;
        logic       crowded;
        group      = '0;
        next_group = '0;
        first_in   = '0;
        second_in  = '0;
        next_in    = '0;
        crowded    = 1'b0;
        for (int g = 0; g < 6; g++) begin
            if (groups.first_group[g]) begin
                group     = group | 3'(g);
                first_in  = first_in | groups.first_in[g];
                second_in = second_in | groups.second_in[g];
                crowded   = crowded | groups.crowded[g];
            end
            if (groups.next_group[g]) begin
                next_group = next_group | 3'(g);
                next_in    = next_in | groups.first_in[g];
            end
        end
        result.first_found  = groups.first_group != '0;
        result.first        = {group, first_in};
        result.second_found = crowded || groups.next_group != '0;
        result.second       = crowded ? {group, second_in} : {next_group, next_in};
        return result;
    endfunction

    function automatic logic [3:0] lowest8(logic [7:0] mask);
        logic [3:0] result;
        result = '0;
        for (int k = 7; k >= 0; k--)
            if (mask[k])
                result = {1'b1, 3'(k)};
        return result;
    endfunction

    // best entry of a row or column
    typedef struct packed {
        logic       found;
        logic [2:0] index;
    } pick_t;

    function automatic logic [7:0] below_count(logic [3:0] count);
        logic [7:0] mask;
        for (int k = 0; k < 8; k++)
            mask[k] = 4'(k) < count;
        return mask;
    endfunction

    // min(|sum - base|, cap) >> 7 from the bounds base - cap and base + cap, formed a cycle ahead.
    // Inside the bounds the difference is below 2048, so its low 12 bits give the size.
    function automatic logic [3:0] spread(logic signed [17:0] sum, logic signed [17:0] base,
                                          logic signed [19:0] low, logic signed [19:0] high, logic [10:0] cap);
        logic [11:0] forward, backward;
        logic        bounded;
        forward  = 12'(sum) - 12'(base);
        backward = 12'(base) - 12'(sum);
        bounded  = 20'(sum) > low && 20'(sum) < high;
        return !bounded ? cap[10:7] : forward[11] ? backward[10:7] : forward[10:7];
    endfunction

    // list store in block RAM, the low-band peak at index 8 of its page. The costing copy is read
    // a cycle ahead of the step and the output copy a cycle ahead of the result. A page in use is
    // never written, so the read-during-write behaviour of the RAM does not matter.
    (* ram_style = "block", no_rw_check *) peak_t up_cost_list [64];
    (* ram_style = "block", no_rw_check *) peak_t down_cost_list [64];
    (* ram_style = "block", no_rw_check *) peak_t up_out_list [64];
    (* ram_style = "block", no_rw_check *) peak_t down_out_list [64];

    logic [5:0] list_address;
    logic       list_up, list_down;
    assign list_address = {beam_of(list_beam), list_page, list_index};
    assign list_up      = list_write && !reset && !list_direction;
    assign list_down    = list_write && !reset && list_direction;

    logic [5:0] cost_up_address, cost_down_address, out_up_address, out_down_address;
    peak_t      cost_up_read, cost_down_read, out_up_read, out_down_read;

    always_ff @(posedge clk) begin
        if (list_up) begin
            up_cost_list[list_address] <= list_peak;
            up_out_list[list_address]  <= list_peak;
        end
        if (list_down) begin
            down_cost_list[list_address] <= list_peak;
            down_out_list[list_address]  <= list_peak;
        end
        cost_up_read   <= up_cost_list[cost_up_address];
        cost_down_read <= down_cost_list[cost_down_address];
        out_up_read    <= up_out_list[out_up_address];
        out_down_read  <= down_out_list[out_down_address];
    end

    // history: slot flags in flip-flops, entries in block RAM, the positions twice
    logic [23:0] slot_valid [BEAMS];

    always_ff @(posedge clk)
        for (int beam = 0; beam < BEAMS; beam++)
            if (reset || history_clear)
                slot_valid[beam] <= '0;
            else if (history_write.write && beam_of(history_beam) == beam[0] && history_write.slot < 5'd24)
                slot_valid[beam][history_write.slot] <= 1'b1;

    typedef struct packed {
        logic [14:0] up;
        logic [14:0] down;
    } slot_position_t;

    // the age is kept one pixel on, as a continuing pair takes it
    typedef struct packed {
        logic [1:0]  reading;
        logic        firm;
        logic [3:0]  age;
        logic [10:0] direct;
        logic [10:0] folded;
    } slot_rest_t;

    (* ram_style = "block", no_rw_check *) slot_position_t first_positions [64];
    (* ram_style = "block", no_rw_check *) slot_position_t second_positions [64];
    (* ram_style = "block", no_rw_check *) slot_rest_t     rests [64];

    logic [5:0]     first_address, second_address, rest_address;
    slot_position_t first_read, second_read;
    slot_rest_t     rest_read;

    always_ff @(posedge clk) begin
        if (history_write.write && !reset) begin
            first_positions[{beam_of(history_beam), history_write.slot}]  <= '{history_write.entry.up_position,
                                                                               history_write.entry.down_position};
            second_positions[{beam_of(history_beam), history_write.slot}] <= '{history_write.entry.up_position,
                                                                               history_write.entry.down_position};
            rests[{beam_of(history_beam), history_write.slot}] <= '{
                history_write.entry.reading, history_write.entry.firm,
                history_write.entry.age == 4'(AGE_MAX) ? 4'(AGE_MAX) : history_write.entry.age + 1'b1,
                history_write.entry.variation_direct, history_write.entry.variation_folded};
        end
        first_read  <= first_positions[first_address];
        second_read <= second_positions[second_address];
        rest_read   <= rests[rest_address];
    end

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

    // window masks of the beam in hand, one bit per slot, written a group of four slots at a time
    logic             mask_write;
    logic [3:0]       mask_peak;
    logic [2:0]       mask_group;
    logic [WIDTH-1:0] mask_up_bits, mask_down_bits;

    logic [23:0] up_mask_read, down_mask_read;

    for (genvar group = 0; group < GROUPS; group++) begin : mask_groups
        logic [WIDTH-1:0] up_mask [16];
        logic [WIDTH-1:0] down_mask [16];

        always_ff @(posedge clk)
            if (mask_write && mask_group == 3'(group)) begin
                up_mask[mask_peak]   <= mask_up_bits;
                down_mask[mask_peak] <= mask_down_bits;
            end

        assign up_mask_read[WIDTH * group +: WIDTH]   = up_mask[step_up];
        assign down_mask_read[WIDTH * group +: WIDTH] = down_mask[step_down];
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
    logic [3:0]   written_total;
    logic         walk_beam;

    // taken pairs, read one ahead of their step
    take_t      chosen [8 * BEAMS];
    take_t      chosen_read;

    assign chosen_read = chosen[{beam_of(front_beam), front_step[2:0]}];

    // mask phase. A group of four slots goes to the shadow registers, two slots a cycle, while
    // the held group is tested against the peaks, which stream from the output copy of the lists
    // highest index first. The costing starts before the last group is through, because its first
    // row needs only the first peaks of that group.
    localparam int MASK_FIRST = 1;
    localparam int MASK_COST = MASK_FIRST + 9 * (GROUPS - 1) + 4;
    localparam int MASK_END = MASK_FIRST + 9 * GROUPS - 1;

    logic [15:0] shadow_up_low [WIDTH], shadow_down_low [WIDTH];
    logic [15:0] held_up_low [WIDTH], held_down_low [WIDTH];
    logic [5:0]  mask_time;
    logic        mask_run;
    logic [3:0]  mask_stream_peak;
    logic [2:0]  mask_stream_group;
    logic        mask_stream, mask_transfer;
    logic        mask_loaded, mask_loaded_half;
    logic        mask_load;
    logic [2:0]  mask_load_group;
    logic        mask_load_half;

    // mask time 0 and 1 load the first group, and a group is loaded at peaks 5 and 4 of the one
    // before it
    assign mask_stream     = mask_run && mask_time != '0;
    assign mask_transfer   = mask_stream && mask_stream_peak == 4'd6;
    assign mask_load       = mask_run && (mask_time < 6'd2 || (mask_stream && mask_stream_group != 3'(GROUPS - 1)
                                                               && mask_stream_peak[3:1] == 3'd2));
    assign mask_load_half  = mask_time < 6'd2 ? mask_time[0] : !mask_stream_peak[0];
    assign mask_load_group = mask_time < 6'd2 ? 3'd0 : mask_stream_group + 3'd1;

    // the peaks stream from 8 down to 0 once for every group, from mask time 1 on
    always_ff @(posedge clk)
        if (start || !mask_run) begin
            mask_stream_peak  <= 4'd8;
            mask_stream_group <= '0;
        end else if (mask_time != '0) begin
            mask_stream_peak  <= mask_stream_peak == '0 ? 4'd8 : mask_stream_peak - 1'b1;
            mask_stream_group <= mask_stream_group + 3'(mask_stream_peak == '0);
        end

    // a slot is held as the low edge of its window, which may lie below 0; the masks leave out
    // whether a slot holds an entry, the costing adds that
    always_ff @(posedge clk) begin
        mask_loaded       <= mask_load;
        mask_loaded_half  <= mask_load_half;
        if (mask_loaded) begin
            shadow_up_low[2 * mask_loaded_half]       <= 16'(first_read.up) - 16'(settings.continuity_window);
            shadow_down_low[2 * mask_loaded_half]     <= 16'(first_read.down) - 16'(settings.continuity_window);
            shadow_up_low[2 * mask_loaded_half + 1]   <= 16'(second_read.up) - 16'(settings.continuity_window);
            shadow_down_low[2 * mask_loaded_half + 1] <= 16'(second_read.down) - 16'(settings.continuity_window);
        end
        if (mask_transfer) begin
            held_up_low   <= shadow_up_low;
            held_down_low <= shadow_down_low;
        end
    end

    // window tests of the streamed peaks against the four held slots: a peak is within when its
    // distance above the low edge is 0 to twice the window, which a 16-bit difference with its
    // upper five bits clear and an 11-bit compare decide
    logic        stream_live, read_live, bound_live;
    logic [3:0]  stream_peak, read_peak, bound_peak;
    logic [2:0]  stream_group, read_group, bound_group;
    logic [14:0] stream_up, stream_down, bound_up, bound_down;

    always_ff @(posedge clk) begin
        stream_live  <= !reset && mask_stream;
        stream_peak  <= mask_stream_peak;
        stream_group <= mask_stream_group;
        read_live    <= !reset && stream_live;
        read_peak    <= stream_peak;
        read_group   <= stream_group;
        stream_up    <= out_up_read.position;
        stream_down  <= out_down_read.position;
        bound_live   <= !reset && read_live;
        bound_peak   <= read_peak;
        bound_group  <= read_group;
        bound_up     <= stream_up;
        bound_down   <= stream_down;
    end

    function automatic logic in_window(logic [14:0] position, logic [15:0] low, logic [9:0] window);
        logic [15:0] offset;
        offset = 16'(position) - low;
        return offset[15:11] == '0 && offset[10:0] <= {window, 1'b0};
    endfunction

    always_ff @(posedge clk) begin
        mask_write <= !reset && bound_live;
        mask_group <= bound_group;
        mask_peak  <= bound_peak;
        for (int k = 0; k < WIDTH; k++) begin
            mask_up_bits[k]   <= in_window(bound_up, held_up_low[k], settings.continuity_window);
            mask_down_bits[k] <= in_window(bound_down, held_down_low[k], settings.continuity_window);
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

    // list addresses of the front end, a cycle ahead of their use
    always_comb begin
        logic b;
        b = beam_of(front_beam);
        cost_up_address   = {b, up_page[b], front_state == FRONT_COLLECT ? chosen_read.up : front_row};
        cost_down_address = {b, down_page[b], front_state == FRONT_COLLECT ? chosen_read.down : front_column};
    end

    always_ff @(posedge clk) begin
        step_live <= 1'b0;
        step_last <= 1'b0;
        if (reset) begin
            front_state <= FRONT_IDLE;
            mask_run    <= 1'b0;
        end else if (start) begin
            front_state <= FRONT_MASK;
            front_beam  <= 1'b0;
            mask_time   <= '0;
            mask_run    <= 1'b1;
        end else begin
            if (mask_run) begin
                mask_time <= mask_time + 1'b1;
                mask_run  <= mask_time != 6'(MASK_END);
            end
            case (front_state)
                FRONT_MASK: begin
                    if (mask_time == 6'(MASK_COST)) begin
                        front_state  <= FRONT_COST;
                        front_row    <= 4'd7;
                        front_column <= 4'd7;
                    end
                end

                // the main entries row by row from (7, 7) down to (0, 0), so that they reach the
                // buckets in falling index order, then the near-fold steps of the low-band down peak
                // and of the low-band up peak
                FRONT_COST: begin
                    step_live    <= 1'b1;
                    step_beam    <= front_beam;
                    step_up      <= front_row;
                    step_down    <= front_column;
                    step_collect <= 1'b0;
                    step_present <= present_up && present_down;
                    step_last    <= front_row == 4'd8 && front_column == 4'd0;
                    if (front_column == 4'd8) begin
                        front_row    <= front_row == 4'd0 ? 4'd8 : front_row - 1'b1;
                        front_column <= front_row == 4'd0 ? 4'd7 : 4'd8;
                    end else if (front_row == 4'd8 || front_column != 4'd0)
                        front_column <= front_column - 1'b1;
                    else begin
                        front_row    <= front_row == 4'd0 ? 4'd7 : front_row - 1'b1;
                        front_column <= front_row == 4'd0 ? 4'd8 : 4'd7;
                    end
                    if (front_row == 4'd8 && front_column == 4'd0) begin
                        gap_time    <= '0;
                        front_state <= FRONT_GAP;
                    end
                end

                // the last step still reads the history positions in the next cycle
                FRONT_GAP: begin
                    gap_time <= gap_time + 1'b1;
                    if (gap_time == 2'd1) begin
                        if (BEAMS > 1 && !front_beam) begin
                            front_beam  <= 1'b1;
                            mask_time   <= '0;
                            mask_run    <= 1'b1;
                            front_state <= FRONT_MASK;
                        end else begin
                            front_beam  <= 1'b0;
                            front_state <= FRONT_WAIT;
                        end
                    end
                end

                FRONT_WAIT: begin
                    front_step  <= '0;
                    front_state <= FRONT_COLLECT;
                end

                // a taken pair is re-costed as soon as it is in the chosen list, so the pairs of a
                // beam can go out while its walk still runs the recovery passes
                FRONT_COLLECT: if (walk_finished[beam_of(front_beam)]
                                   || (walk_beam == front_beam && 4'(front_step[2:0]) < written_total)) begin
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
                    step_present <= !walk_finished[beam_of(front_beam)]
                                    || 4'(front_step[2:0]) < chosen_count[beam_of(front_beam)];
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

    // the step rides a shift register to the last stage
    logic [DEPTH:1] live;
    logic [DEPTH:1] stage_beam;
    logic [DEPTH:1] stage_present;
    logic           stage_collect;
    step_t          step_delay [DEPTH-1];
    step_t          next_result_step, result_step;

    always_ff @(posedge clk) begin
        live          <= reset || start ? '0 : {live[DEPTH-1:1], step_live};
        stage_beam    <= {stage_beam[DEPTH-1:1], step_beam};
        stage_present <= {stage_present[DEPTH-1:1], step_present};
        stage_collect <= step_collect;
        step_delay[0] <= '{beam: step_beam, up: step_up, down: step_down, collect: step_collect,
                           index: step_index, near_fold: step_near_fold, shared: step_shared,
                           present: step_present, last: step_last};
        for (int k = 1; k < DEPTH - 1; k++)
            step_delay[k] <= step_delay[k - 1];
    end

    assign next_result_step = step_delay[DEPTH - 2];

    always_ff @(posedge clk)
        result_step <= next_result_step;

    // output copy: the streamed peaks of the mask phase, or the pair of the next result
    always_comb begin
        logic b;
        b = beam_of(mask_run ? front_beam : next_result_step.beam);
        out_up_address   = {b, up_page[b], mask_run ? mask_stream_peak : next_result_step.up};
        out_down_address = {b, down_page[b], mask_run ? mask_stream_peak : next_result_step.down};
    end

    // stage 1: peaks and the common window mask
    logic [14:0] s1_up, s1_down;
    logic [10:0] s1_up_corrected, s1_down_corrected;
    slot_groups_t s1_groups;
    logic [4:0]  s1_match;

    always_ff @(posedge clk) begin
        s1_up             <= cost_up_read.position;
        s1_down           <= cost_down_read.position;
        s1_up_corrected   <= cost_up_read.corrected;
        s1_down_corrected <= cost_down_read.corrected;
        s1_groups         <= slot_groups(up_mask_read & down_mask_read & slot_valid[beam_of(step_beam)]);
        s1_match          <= step_match;
    end

    // stage 2: sums of the pair and the two lowest slots within the window
    logic [14:0]        s2_up, s2_down;
    logic [15:0]        s2_sum;
    logic signed [15:0] s2_difference;
    logic signed [11:0] s2_magnitude;
    logic               s2_first_found, s2_second_found;
    logic [4:0]         s2_first, s2_second;

    two_slots_t lowest_slots;
    logic [5:0] first_lowest, second_lowest;
    assign lowest_slots  = two_lowest(s1_groups);
    assign first_lowest  = {lowest_slots.first_found, lowest_slots.first};
    assign second_lowest = {lowest_slots.second_found, lowest_slots.second};

    always_ff @(posedge clk) begin
        logic [5:0] first, second;
        first  = first_lowest;
        second = second_lowest;
        s2_up         <= s1_up;
        s2_down       <= s1_down;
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

    // history reads for stage 3, or two slots of the mask phase
    always_comb
        if (mask_load) begin
            first_address  = {beam_of(front_beam), mask_load_group, mask_load_half, 1'b0};
            second_address = {beam_of(front_beam), mask_load_group, mask_load_half, 1'b1};
        end else begin
            first_address  = {beam_of(stage_beam[1]), stage_collect ? s1_match : first_lowest[4:0]};
            second_address = {beam_of(stage_beam[1]), second_lowest[4:0]};
        end

    // doppler table: the doppler sums of both readings of every main pair, for the joint check; the
    // folded reading is up-folded when the difference is positive and down-folded otherwise
    typedef struct packed {
        logic signed [16:0] direct;
        logic signed [16:0] folded;
    } doppler_t;

    (* ram_style = "block", no_rw_check *) doppler_t doppler_table [128];

    logic [6:0] doppler_address;
    doppler_t   doppler_read;
    logic       s1_main, s2_main, s3_main;
    logic [6:0] s1_pair, s2_pair, s3_pair;
    doppler_t   s3_doppler;

    always_ff @(posedge clk) begin
        s1_main    <= step_live && !step_collect && !step_up[3] && !step_down[3];
        s1_pair    <= {beam_of(step_beam), step_up[2:0], step_down[2:0]};
        s2_main    <= s1_main;
        s2_pair    <= s1_pair;
        s3_main    <= s2_main;
        s3_pair    <= s2_pair;
        s3_doppler <= '{17'(s2_difference), s2_difference > 0 ? 17'(s2_sum) : -17'(s2_sum)};
        if (s3_main)
            doppler_table[s3_pair] <= s3_doppler;
        doppler_read <= doppler_table[doppler_address];
    end

    // stage 3: steps to both slots; within the window a step fits eleven bits exactly
    logic signed [15:0] s3_difference;
    logic               s3_direct_valid, s3_folded_valid;
    logic               s3_gated;
    logic [3:0]         s3_magnitude;
    logic               s3_first_found, s3_second_found;
    logic [4:0]         s3_first, s3_second;
    logic signed [10:0] s3_step [4];
    logic signed [20:0] s3_ego_direct;
    logic [8:0]         s3_up_low, s3_down_low;

    // the low byte of a position, bit 8 set from 256 on
    function automatic logic [8:0] low_byte(logic [14:0] position);
        return {position[14:8] != '0, position[7:0]};
    endfunction

    always_ff @(posedge clk) begin
        logic [15:0] size;
        logic [10:0] magnitude;
        size       = s2_difference < 0 ? 16'(-s2_difference) : 16'(s2_difference);
        magnitude  = 11'(s2_magnitude < 0 ? -s2_magnitude : s2_magnitude);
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
        s3_step[0]          <= 11'(s2_up) - 11'(first_read.up);
        s3_step[1]          <= 11'(s2_down) - 11'(first_read.down);
        s3_step[2]          <= 11'(s2_up) - 11'(second_read.up);
        s3_step[3]          <= 11'(s2_down) - 11'(second_read.down);
        s3_ego_direct       <= 21'(s2_difference) - 21'(expected[beam_of(stage_beam[2])]);
        s3_up_low           <= low_byte(s2_up);
        s3_down_low         <= low_byte(s2_down);
    end

    // stage 4: distances to both slots, the envelope and the prediction of the folded reading
    logic signed [15:0] s4_difference;
    logic               s4_first_found, s4_second_found;
    logic [4:0]         s4_first, s4_second;
    logic signed [10:0] s4_step [4];
    logic [9:0]         s4_size [4];
    logic [10:0]        s4_first_distance, s4_second_distance;
    logic               s4_direct_valid, s4_folded_valid;
    logic               s4_gated;
    logic [3:0]         s4_magnitude;
    logic [3:0]         s4_ego_direct;
    logic signed [20:0] s4_ego_folded;
    logic [8:0]         s4_up_low, s4_down_low;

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
        s4_difference      <= s3_difference;
        s4_first_found     <= s3_first_found;
        s4_second_found    <= s3_second_found;
        s4_first           <= s3_first;
        s4_second          <= s3_second;
        s4_step            <= s3_step;
        for (int k = 0; k < 4; k++)
            s4_size[k] <= small_size(s3_step[k]);
        s4_first_distance  <= 11'(small_size(s3_step[0])) + 11'(small_size(s3_step[1]));
        s4_second_distance <= 11'(small_size(s3_step[2])) + 11'(small_size(s3_step[3]));
        s4_direct_valid    <= s3_direct_valid;
        s4_folded_valid    <= s3_folded_valid;
        s4_gated           <= s3_gated;
        s4_magnitude       <= s3_magnitude;
        s4_ego_direct      <= ego_term(s3_ego_direct, settings.ego_tolerance);
        s4_ego_folded      <= 21'(s3_doppler.folded) - 21'(prediction);
        s4_up_low          <= s3_up_low;
        s4_down_low        <= s3_down_low;
    end

    // stage 5: the nearer of the two slots, the lower one on a tie
    logic               s5_up_folded;
    logic               s5_matched;
    logic [4:0]         s5_slot;
    logic signed [10:0] s5_up_step, s5_down_step;
    logic [9:0]         s5_up_size, s5_down_size;
    logic               s5_direct_valid, s5_folded_valid;
    logic               s5_gated;
    logic [3:0]         s5_magnitude;
    logic [3:0]         s5_ego_direct, s5_ego_folded;
    logic [8:0]         s5_up_low, s5_down_low;

    always_ff @(posedge clk) begin
        logic second;
        second = s4_second_found && s4_second_distance < s4_first_distance;
        s5_up_folded    <= s4_difference > 0;
        s5_matched      <= s4_first_found;
        s5_slot         <= !s4_first_found ? 5'(NO_MATCH) : second ? s4_second : s4_first;
        s5_up_step      <= second ? s4_step[2] : s4_step[0];
        s5_down_step    <= second ? s4_step[3] : s4_step[1];
        s5_up_size      <= second ? s4_size[2] : s4_size[0];
        s5_down_size    <= second ? s4_size[3] : s4_size[1];
        s5_direct_valid <= s4_direct_valid;
        s5_folded_valid <= s4_folded_valid;
        s5_gated        <= s4_gated;
        s5_magnitude    <= s4_magnitude;
        s5_ego_direct   <= s4_ego_direct;
        s5_ego_folded   <= ego_term(s4_ego_folded, settings.ego_tolerance);
        s5_up_low       <= s4_up_low;
        s5_down_low     <= s4_down_low;
    end

    always_comb begin
        logic second;
        second       = s4_second_found && s4_second_distance < s4_first_distance;
        rest_address = {beam_of(stage_beam[4]), !s4_first_found ? 5'(NO_MATCH) : second ? s4_second : s4_first};
    end

    // stage 6: the parts of the history distances and the track steps. With du and dd the steps
    // to the entry, a reading of the pair lies 2 max(|du|, |dd|) from the same reading of the
    // entry, and otherwise 2 max(A, |dd|), 2 max(B, |du|) or 2 max(A, B) away, where A and B are
    // the sums of the up and of the down positions of pair and entry. Only distances below 512
    // count, so every part is kept as four bits of its value over 16 and a flag for 256 and beyond.
    // Fields that the last stage alone needs go to a second shift register.
    typedef struct packed {
        logic [4:0] slot;
        logic [3:0] age;
        logic       up_folded;
        logic       direct_valid;
        logic       folded_valid;
        logic [3:0] magnitude;
        logic [3:0] ego_direct;
        logic [3:0] ego_folded;
        logic       ego_equal;
        logic       ego_folded_ahead;
    } late_t;

    localparam int LATE_DELAY = DEPTH - 6;

    late_t late_delay [LATE_DELAY-1];
    late_t late;
    logic  s6_preferred_valid;
    logic               s6_matched, s6_firm;
    logic [10:0]        s6_entry_direct, s6_entry_folded;
    logic [10:0]        s6_direct_step, s6_folded_step;
    logic [4:0]         s6_up_sum, s6_down_sum, s6_up_size, s6_down_size;
    logic               s6_direct_up_sum, s6_direct_down_sum, s6_folded_up_sum, s6_folded_down_sum;

    function automatic logic [4:0] part(logic [11:0] value);
        return {value[11:8] != '0, value[7:4]};
    endfunction

    always_ff @(posedge clk) begin
        logic signed [11:0] folded, direct;
        logic [11:0]        up_sum, down_sum;
        logic [3:0]         age;
        logic               up, down;
        age      = s5_matched ? rest_read.age : 4'd0;
        folded   = 12'(s5_down_step) + 12'(s5_up_step);
        direct   = 12'(s5_down_step) - 12'(s5_up_step);
        up_sum   = {3'd0, s5_up_low[7:0], 1'b0} - 12'(s5_up_step);
        down_sum = {3'd0, s5_down_low[7:0], 1'b0} - 12'(s5_down_step);
        down     = rest_read.reading[1];
        up       = rest_read.reading == 2'd1;

        s6_up_sum           <= part(up_sum) | {s5_up_low[8], 4'd0};
        s6_down_sum         <= part(down_sum) | {s5_down_low[8], 4'd0};
        s6_up_size          <= part(12'(s5_up_size));
        s6_down_size        <= part(12'(s5_down_size));
        s6_direct_up_sum    <= up;
        s6_direct_down_sum  <= down;
        s6_folded_up_sum    <= s5_up_folded != up;
        s6_folded_down_sum  <= s5_up_folded == down;
        s6_matched          <= s5_matched;
        s6_firm             <= s5_matched && rest_read.firm;
        s6_entry_direct     <= rest_read.direct;
        s6_entry_folded     <= rest_read.folded;
        s6_direct_step      <= 11'(direct < 0 ? -direct : direct);
        s6_folded_step      <= 11'(folded < 0 ? -folded : folded);
        s6_preferred_valid  <= s5_matched && resolve_enabled(settings) && age >= settings.resolve_pixels;
        late_delay[0] <= '{
            slot: s5_slot, age: age, up_folded: s5_up_folded,
            direct_valid: s5_direct_valid && !s5_gated, folded_valid: s5_folded_valid && !s5_gated,
            magnitude: s5_magnitude, ego_direct: s5_ego_direct,
            ego_folded: s5_ego_folded, ego_equal: s5_ego_direct == s5_ego_folded,
            ego_folded_ahead: s5_ego_folded < s5_ego_direct};
        for (int k = 1; k < LATE_DELAY - 1; k++)
            late_delay[k] <= late_delay[k - 1];
        late <= late_delay[LATE_DELAY - 2];
    end

    // stage 7: the distance of both readings over 32, from 16 on standing for 512 and beyond
    logic [4:0]         s7_distance [2];
    logic [12:0]        s7_direct_raw, s7_folded_raw;
    logic               s7_matched, s7_firm, s7_preferred_valid;

    function automatic logic [4:0] larger(logic [4:0] left, logic [4:0] right);
        return left > right ? left : right;
    endfunction

    always_ff @(posedge clk) begin
        s7_distance[0]     <= larger(s6_direct_up_sum ? s6_up_sum : s6_up_size,
                                     s6_direct_down_sum ? s6_down_sum : s6_down_size);
        s7_distance[1]     <= larger(s6_folded_up_sum ? s6_up_sum : s6_up_size,
                                     s6_folded_down_sum ? s6_down_sum : s6_down_size);
        s7_direct_raw      <= 13'(s6_entry_direct) + 13'(s6_direct_step);
        s7_folded_raw      <= 13'(s6_entry_folded) + 13'(s6_folded_step);
        s7_matched         <= s6_matched;
        s7_firm            <= s6_firm;
        s7_preferred_valid <= s6_preferred_valid;
    end

    // stage 8: the halved track
    logic [4:0]  s8_distance [2];
    logic [10:0] s8_direct, s8_folded;
    logic        s8_preferred_valid, s8_firm;

    always_ff @(posedge clk) begin
        logic halve;
        halve = s7_direct_raw > 13'(VARIATION_HALF) || s7_folded_raw > 13'(VARIATION_HALF);
        s8_distance        <= s7_distance;
        s8_direct          <= !s7_matched ? 11'd0 : halve ? 11'(s7_direct_raw >> 1) : 11'(s7_direct_raw);
        s8_folded          <= !s7_matched ? 11'd0 : halve ? 11'(s7_folded_raw >> 1) : 11'(s7_folded_raw);
        s8_preferred_valid <= s7_preferred_valid;
        s8_firm            <= s7_firm;
    end

    // stage 9: history terms, and the track evidence taken apart: the folded reading is steadier
    // when (Vf >> shift) + margin <= Vd - Vf, the direct one when (Vd >> shift) + margin <= Vf - Vd.
    // A track sum is at most 2047 and the margin at most 1023, so a need fits 12 bits and a need
    // plus the lead 14.
    logic [3:0]  s9_history [2];
    logic signed [11:0] s9_lead;
    logic [11:0] s9_direct_need, s9_folded_need;
    logic [10:0] s9_direct, s9_folded;
    logic        s9_preferred_valid;

    always_ff @(posedge clk) begin
        for (int r = 0; r < 2; r++)
            s9_history[r] <= s8_firm && s8_distance[r] < 5'(settings.continuity_cap)
                             ? s8_distance[r][3:0] : settings.continuity_cap;
        s9_lead            <= 12'(s8_direct) - 12'(s8_folded);
        s9_direct_need     <= 12'(s8_direct >> settings.resolve_shift) + 12'(settings.resolve_margin);
        s9_folded_need     <= 12'(s8_folded >> settings.resolve_shift) + 12'(settings.resolve_margin);
        s9_direct          <= s8_direct;
        s9_folded          <= s8_folded;
        s9_preferred_valid <= s8_preferred_valid;
    end

    // stage 10: preferred reading of the track
    logic [1:0]  s10_preferred;
    logic [3:0]  s10_history [2];
    logic        s10_history_equal, s10_history_folded;
    logic [10:0] s10_direct, s10_folded;

    always_ff @(posedge clk) begin
        s10_preferred      <= !s9_preferred_valid ? 2'd0
                            : $signed({1'b0, s9_folded_need}) <= 13'(s9_lead) ? 2'd2
                            : $signed({2'b0, s9_direct_need}) + 14'(s9_lead) <= 14'sd0 ? 2'd1 : 2'd0;
        s10_history        <= s9_history;
        s10_history_equal  <= s9_history[0] == s9_history[1];
        s10_history_folded <= s9_history[1] < s9_history[0];
        s10_direct         <= s9_direct;
        s10_folded         <= s9_folded;
    end

    // stage 11: reading by prediction, track evidence and history in that order, direct on a tie
    cell_t       result_word;
    logic        result_ambiguous, result_track_decided, result_firm;
    logic [3:0]  result_age;
    logic [10:0] result_direct, result_folded;

    always_ff @(posedge clk) begin
        logic        preferred, decisive;
        logic [3:0]  evidence [2];
        logic        ego_equal, history_equal, folded_ahead;
        logic        take_folded, both, tie, track;
        logic [5:0]  total;
        logic [4:0]  cost [2];

        // the keys (ego, evidence, history) compared term by term; the evidence terms differ only
        // when the track prefers a reading and the cap is not 0
        preferred     = s10_preferred != 2'd0;
        decisive      = preferred && settings.continuity_cap != '0;
        evidence[0]   = s10_preferred == 2'd1 ? 4'd0 : settings.continuity_cap;
        evidence[1]   = s10_preferred == 2'd2 ? 4'd0 : settings.continuity_cap;
        ego_equal     = late.ego_equal;
        history_equal = s10_history_equal;
        folded_ahead  = late.ego_folded_ahead
                        || (ego_equal && (decisive ? s10_preferred == 2'd2 : s10_history_folded));
        both          = late.direct_valid && late.folded_valid;
        take_folded   = !late.direct_valid || (late.folded_valid && folded_ahead);
        tie           = both && ego_equal && !decisive && history_equal;
        track         = both && ego_equal && decisive;

        // costs of both readings, formed beside the choice and selected after it
        for (int r = 0; r < 2; r++) begin
            total = 6'((r == 1 ? late.ego_folded : late.ego_direct) >> 1) + 6'(late.magnitude)
                    + 6'(preferred ? evidence[r] : s10_history[r]);
            cost[r] = total > 6'(COST_MAX) ? 5'(COST_MAX) : total[4:0];
        end

        result_word.reading  <= !stage_present[10] || !(late.direct_valid || late.folded_valid) ? NONE
                              : take_folded ? (late.up_folded ? 2'd1 : 2'd2) : 2'd0;
        result_word.cost     <= cost[take_folded];
        result_word.match    <= late.slot;
        result_ambiguous     <= tie;
        result_track_decided <= track;
        result_firm          <= !tie && !track;
        result_age           <= late.age;
        result_direct        <= s10_direct;
        result_folded        <= s10_folded;
    end

    // table writes from the result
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
    table_t [7:0] row_read, column_read;
    table_t       table_word;

    assign table_word = '{exists: exists(result_word), continues: exists(result_word) && result_word.match != 5'(NO_MATCH),
                          cost: result_word.cost, match: result_word.match};

    for (genvar bank = 0; bank < 8; bank++) begin : tables
        table_t row_bank [8 * BEAMS];
        table_t column_bank [8 * BEAMS];

        always_ff @(posedge clk)
            if (table_write) begin
                if (result_down == 3'(bank))
                    row_bank[{result_beam, result_up}] <= table_word;
                if (result_up == 3'(bank))
                    column_bank[{result_beam, result_down}] <= table_word;
            end

        assign row_read[bank]    = row_bank[{beam_of(walk_beam), row_address}];
        assign column_read[bank] = column_bank[{beam_of(walk_beam), column_address}];
    end

    // the entries once more in block RAM, read beside the doppler table by the joint check, and
    // behind them the near-fold entries: lone up peak k with the low-band down peak at k, lone
    // down peak k with the low-band up peak at 8 + k
    (* ram_style = "block", no_rw_check *) cell_t cell_table [256];

    logic [7:0] cell_write_address, cell_address;
    cell_t      cell_read, fold_read;

    assign cell_write_address = fold_write ? {2'b10, result_beam, 1'b0, result_step.up[3],
                                              result_step.up[3] ? result_down : result_up}
                                           : {1'b0, result_beam, result_up, result_down};

    always_ff @(posedge clk) begin
        if (result_live)
            cell_table[cell_write_address] <= result_word;
        cell_read <= cell_table[cell_address];
    end

    assign fold_read = cell_read;

    // bucket lists per beam, built by insertion at the head, so falling index order in gives
    // rising index order out. A head holds an entry and a flag for an entry that ends its bucket,
    // and a link the next entry and that flag of the next entry, so the flag of the current entry
    // is always in a register and never waits for the block RAM. The heads are read by the costing
    // of one beam and the walk of the other at once, each on a read port of its own, so that no
    // costing result reaches the walk's addresses. The walk reads the links of its beam only once
    // they are all written. One set of used flags serves both beams, because the walk copies them
    // as it starts, long before the costing of the next beam clears them.
    logic [31:0] bucket_used;
    logic [4:0]  walk_bucket_address;
    logic [6:0]  cost_head [BEAMS];
    logic [6:0]  walk_head_read [BEAMS];
    logic [6:0]  link_read;

    (* ram_style = "block", no_rw_check *) logic [6:0] link [64 * BEAMS];

    for (genvar beam = 0; beam < BEAMS; beam++) begin : buckets
        logic [6:0] head [32];
        logic       mine;

        assign mine                 = append && result_beam == beam[0];
        assign cost_head[beam]      = head[result_word.cost];
        assign walk_head_read[beam] = head[walk_bucket_address];

        always_ff @(posedge clk)
            if (mine)
                head[result_word.cost] <= {!bucket_used[result_word.cost], result_up, result_down};

    end

    always_ff @(posedge clk)
        if (reset || (step_live && !step_collect && step_up == 4'd7 && step_down == 4'd7))
            bucket_used <= '0;
        else if (append)
            bucket_used[result_word.cost] <= 1'b1;

    // the walk of a beam starts at the result of its last main entry (0, 0), while the near-fold
    // entries are still on their way
    logic [BEAMS-1:0] main_finished, cost_finished;

    always_ff @(posedge clk)
        for (int beam = 0; beam < BEAMS; beam++)
            if (reset || start) begin
                main_finished[beam] <= 1'b0;
                cost_finished[beam] <= 1'b0;
            end else begin
                if (table_write && result_up == 3'd0 && result_down == 3'd0 && result_beam == beam[0])
                    main_finished[beam] <= 1'b1;
                if (live[DEPTH] && !result_step.collect && result_step.last && result_beam == beam[0])
                    cost_finished[beam] <= 1'b1;
            end

    // rank sequencer; the next bucket is kept ready so a bucket change costs no cycle
    typedef enum logic [1:0] {SEQUENCE_IDLE, SEQUENCE_FIRST, SEQUENCE_SECOND, SEQUENCE_RUN} sequence_state_t;

    sequence_state_t sequence_state;
    logic        sequence_begin;
    logic        sequence_advance;
    logic        sequence_end;
    logic [5:0]  sequence_entry, sequence_next;
    logic [4:0]  bucket;
    logic [5:0]  next_bucket;
    logic [31:0] buckets_left;
    logic [5:0]  walk_head, walk_link;
    logic        head_last, link_last, entry_last;

    assign {head_last, walk_head} = walk_head_read[beam_of(walk_beam)];
    assign {link_last, walk_link} = link_read;
    assign walk_bucket_address    = next_bucket[4:0];

    // the link bits come late from the block RAM, so every choice but theirs is made ahead
    (* keep *) logic       link_step;
    (* keep *) logic [5:0] sequence_early;

    assign link_step      = sequence_state == SEQUENCE_RUN && sequence_advance;
    assign sequence_early = sequence_state == SEQUENCE_SECOND || link_step ? walk_head : sequence_entry;
    assign sequence_next  = link_step && !entry_last ? walk_link : sequence_early;

    // the link of the next entry is read as it becomes the current one. The read is enabled only
    // then, so that the late link bits pass one LUT before they address the block RAM again.
    always_ff @(posedge clk) begin
        if (append)
            link[{result_beam, result_up, result_down}] <= cost_head[result_beam];
        if (sequence_state == SEQUENCE_SECOND || link_step) begin
            link_read  <= link[{beam_of(walk_beam), sequence_state == SEQUENCE_SECOND || entry_last ? walk_head
                                                                                                    : walk_link}];
            entry_last <= sequence_state == SEQUENCE_SECOND || entry_last ? head_last : link_last;
        end
    end

    always_ff @(posedge clk) begin
        sequence_entry <= sequence_next;
        if (reset || start || sequence_begin) begin
            sequence_state <= sequence_begin ? SEQUENCE_FIRST : SEQUENCE_IDLE;
            sequence_end   <= sequence_begin && bucket_used == '0;
            buckets_left   <= bucket_used;
            if (sequence_begin && bucket_used == '0)
                sequence_state <= SEQUENCE_IDLE;
        end else
            case (sequence_state)
                // the first bucket passes through next_bucket, so the heads are read from it alone
                SEQUENCE_FIRST: begin
                    next_bucket    <= lowest(buckets_left);
                    buckets_left   <= buckets_left & (buckets_left - 1'b1);
                    sequence_state <= SEQUENCE_SECOND;
                end
                SEQUENCE_SECOND: begin
                    bucket         <= next_bucket[4:0];
                    next_bucket    <= lowest(buckets_left);
                    buckets_left   <= buckets_left & (buckets_left - 1'b1);
                    sequence_state <= SEQUENCE_RUN;
                end
                SEQUENCE_RUN:
                    if (sequence_advance) begin
                        if (entry_last && !next_bucket[5]) begin
                            sequence_end   <= 1'b1;
                            sequence_state <= SEQUENCE_IDLE;
                        end else if (entry_last) begin
                            bucket         <= next_bucket[4:0];
                            next_bucket    <= lowest(buckets_left);
                            buckets_left   <= buckets_left & (buckets_left - 1'b1);
                        end
                    end
                default: ;
            endcase
    end

    // greedy walk, recovery passes; the loop carries the taken masks
    typedef enum logic [4:0] {
        WALK_IDLE, WALK_VISIT, WALK_ACROSS, WALK_SECOND, WALK_OTHER, WALK_FIRST_SWAP, WALK_FIRST_KEEP,
        WALK_SECOND_KEEP, WALK_SECOND_SWAP, WALK_SPREAD, WALK_GAIN, WALK_FOLD_UP, WALK_FOLD_UP_TAKE, WALK_FOLD_DOWN,
        WALK_FOLD_DOWN_TAKE, WALK_SHARED_UP, WALK_SHARED_DOWN, WALK_SHARED_TURN, WALK_COUNT, WALK_NEXT, WALK_END
    } walk_state_t;

    // registered take
    typedef struct packed {
        take_t      pair;
        logic       marks_up;
        logic       marks_down;
        logic [2:0] index;
    } marked_take_t;

    walk_state_t walk_state;
    logic [7:0]  up_taken, down_taken;
    logic [4:0]  up_taker [8];
    logic [4:0]  down_taker [8];
    logic [3:0]  chosen_total;
    logic        walk_full;
    logic [3:0]  swap_total;
    logic        take_valid_q, second_valid_q;
    logic signed [7:0] visit_lead, first_base, first_gain;
    logic signed [8:0] second_margin;
    logic              use_first, second_usable;

    logic              gain_pending, gain_swap, gain_second, gain_both;
    logic [2:0]        gain_index;
    marked_take_t take_q, second_q;
    logic [7:0]  up_exists, down_exists;
    logic        walk_up_low, walk_down_low;

    logic [2:0]  visit_up, visit_down;
    logic [4:0]  visit_bucket;
    cell_t       visit_cell;
    logic        across_found, first_found, second_found;
    logic [2:0]  across_down, first_up, second_up;
    cell_t       across_cell, first_other_cell, first_partner_cell, second_partner_cell, second_other_cell;
    logic signed [17:0] doppler_sum, doppler_visit, doppler_across;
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
    logic        fold_live;
    logic [2:0]  fold_peak;
    cell_t       fold_held;
    logic [1:0]  shared_phase;
    logic        shared_found;
    logic [2:0]  shared_other;

    logic [2:0]  entry_up, entry_down;
    logic        entry_taken;
    assign entry_up    = sequence_entry[5:3];
    assign entry_down  = sequence_entry[2:0];
    assign entry_taken = up_taken[entry_up] || down_taken[entry_down];

    // a beam takes at most eight pairs, so the top bit of the total marks a full list
    assign walk_full = chosen_total[3];

    assign collect_reading  = live[DEPTH] && result_step.collect;
    assign sequence_begin   = walk_state == WALK_IDLE && main_finished[beam_of(walk_beam)];
    // every cycle of VISIT moves on to the next entry, whether the current one is visited or skipped,
    // so the taken test of the entry does not reach the sequencer or its bucket masks
    assign sequence_advance = walk_state == WALK_VISIT && sequence_state == SEQUENCE_RUN && !walk_full;

    function automatic logic [7:0] takers_differ(logic [4:0] takers [8], table_t [7:0] words, logic [7:0] taken);
        logic [7:0] result;
        for (int k = 0; k < 8; k++)
            result[k] = words[k].continues && taken[k] && takers[k] != words[k].match;
        return result;
    endfunction

    // a cost compare written out bit by bit, so that it maps to LUTs; a carry chain costs twice as
    // much for five bits
    function automatic logic not_above(logic [4:0] left, logic [4:0] right);
        logic greater, equal;
        greater = 1'b0;
        equal   = 1'b1;
        for (int b = 4; b >= 0; b--) begin
            greater = greater || (equal && left[b] && !right[b]);
            equal   = equal && left[b] == right[b];
        end
        return !greater;
    endfunction

    // one pick a cycle, on what was read in the cycle before: the row of the visited pair, then the
    // columns of the visited and the across pair, or the options of a shared recovery. Entries that
    // may be picked are free and other than the visited pair. The entries of each pair of
    // neighbours are compared as the table is read, on the row and the column side by side, and the
    // better one, the lower one on equal costs, is chosen behind the register.
    logic       pick_row;
    logic [7:0] options, options_held;
    logic [4:0] option_cost [8], cost_held [8];
    (* keep *) logic [3:0] row_upper_cheaper, column_upper_cheaper;
    logic [3:0] cheaper_held;
    logic [3:0] pair_present, pair_upper;
    logic [4:0] pair_cost [4];
    pick_t      pick;

    assign pick_row = !(walk_state == WALK_ACROSS || walk_state == WALK_SECOND || walk_state == WALK_SHARED_DOWN);

    always_comb begin
        logic [2:0] skip;
        skip = !pick_row ? visit_up : walk_state == WALK_VISIT ? entry_down : visit_down;
        for (int k = 0; k < 8; k++) begin
            options[k]     = pick_row ? row_read[k].exists && !down_taken[k] && 3'(k) != skip
                                      : column_read[k].exists && !up_taken[k] && 3'(k) != skip;
            option_cost[k] = pick_row ? row_read[k].cost : column_read[k].cost;
        end
        if (walk_state == WALK_SHARED_UP && scan_peak_live && shared_phase == 2'd0)
            options = takers_differ(down_taker, row_read, down_taken);
        if (walk_state == WALK_SHARED_DOWN && scan_peak_live && shared_phase == 2'd0)
            options = takers_differ(up_taker, column_read, up_taken);
    end

    always_comb
        for (int p = 0; p < 4; p++) begin
            row_upper_cheaper[p]    = !not_above(row_read[2 * p].cost, row_read[2 * p + 1].cost);
            column_upper_cheaper[p] = !not_above(column_read[2 * p].cost, column_read[2 * p + 1].cost);
        end

    always_ff @(posedge clk) begin
        options_held <= options;
        cost_held    <= option_cost;
        for (int p = 0; p < 4; p++)
            cheaper_held[p] <= pick_row ? row_upper_cheaper[p] : column_upper_cheaper[p];
    end

    always_comb
        for (int p = 0; p < 4; p++) begin
            pair_upper[p]   = options_held[2 * p + 1] && (!options_held[2 * p] || cheaper_held[p]);
            pair_present[p] = options_held[2 * p] || options_held[2 * p + 1];
            pair_cost[p]    = pair_upper[p] ? cost_held[2 * p + 1] : cost_held[2 * p];
        end

    // every pair of the four compared once, the lower one ahead when its cost is not higher; the
    // compares are kept as nets, so that ABC does not fold them into the wins
    (* keep *) logic [3:0] ahead [4];
    logic [3:0] wins;

    always_comb
        for (int q = 0; q < 4; q++)
            for (int p = 0; p < 4; p++)
                ahead[q][p] = p < q ? not_above(pair_cost[p], pair_cost[q]) : 1'b0;

    always_comb
        for (int q = 0; q < 4; q++) begin
            logic lost;
            lost = 1'b0;
            for (int p = 0; p < 4; p++)
                if (p < q)
                    lost = lost || (pair_present[p] && ahead[q][p]);
                else if (p > q)
                    lost = lost || (pair_present[p] && !ahead[p][q]);
            wins[q] = pair_present[q] && !lost;
        end

    always_comb begin
        pick.found    = pair_present != '0;
        pick.index[2] = wins[2] || wins[3];
        pick.index[1] = wins[1] || wins[3];
        pick.index[0] = (wins & pair_upper) != '0;
    end

    // doppler and cell table reads, each a cycle before it comes out of the table: the entries of a
    // joint check, or the entry that a shared recovery takes
    always_comb
        case (walk_state)
            WALK_SECOND:      doppler_address = {beam_of(walk_beam), visit_up, across_down};
            WALK_OTHER:       doppler_address = {beam_of(walk_beam), first_up, visit_down};
            WALK_FIRST_SWAP:  doppler_address = {beam_of(walk_beam), first_up, across_down};
            WALK_FIRST_KEEP:  doppler_address = {beam_of(walk_beam), second_up, across_down};
            WALK_SECOND_KEEP: doppler_address = {beam_of(walk_beam), second_up, visit_down};
            WALK_SHARED_UP:   doppler_address = {beam_of(walk_beam), scan_peak, shared_other};
            WALK_SHARED_DOWN: doppler_address = {beam_of(walk_beam), shared_other, scan_peak};
            default:          doppler_address = {beam_of(walk_beam), visit_up, visit_down};
        endcase

    // table addresses
    logic [3:0] scan_next;

    // lone peaks of a recovery scan
    logic [7:0] scan_mask, scan_rest;

    // the lone peaks that each scan starts from are registered a cycle ahead. No scan starts in
    // the cycle after a take that marks its own chirp, and only the near-fold take before the
    // down scan can fill the list, so that one is counted here.
    logic [7:0] fold_up_start, fold_down_start, shared_up_start, shared_down_start;
    logic       fold_up_any, fold_down_any, shared_up_any, shared_down_any;

    always_ff @(posedge clk) begin
        logic [7:0] free_up, free_down;
        logic       full_next, fold_up_open, fold_down_open;
        free_up           = ~up_taken & up_exists;
        free_down         = ~down_taken & down_exists;
        full_next         = walk_full || (walk_state == WALK_FOLD_UP_TAKE && !fold_live && scan_found
                                          && chosen_total[2:0] == 3'd7);
        fold_up_open      = near_fold_enabled(settings) && walk_down_low && !walk_full;
        fold_down_open    = near_fold_enabled(settings) && walk_up_low && !full_next;
        fold_up_start     <= fold_up_open ? free_up : 8'd0;
        fold_down_start   <= fold_down_open ? free_down : 8'd0;
        shared_up_start   <= shared_enabled(settings) ? free_up : 8'd0;
        shared_down_start <= shared_enabled(settings) ? free_down : 8'd0;
        fold_up_any       <= fold_up_open && free_up != '0;
        fold_down_any     <= fold_down_open && free_down != '0;
        shared_up_any     <= shared_enabled(settings) && free_up != '0;
        shared_down_any   <= shared_enabled(settings) && free_down != '0;
    end

    // whether a lone peak is left is formed beside the search, not from its result
    (* keep *) logic scan_any;

    always_comb begin
        case (walk_state)
            WALK_FOLD_DOWN:   {scan_any, scan_mask} = {fold_down_any, fold_down_start};
            WALK_SHARED_UP:   {scan_any, scan_mask} = {shared_up_any, shared_up_start};
            WALK_SHARED_DOWN: {scan_any, scan_mask} = {shared_down_any, shared_down_start};
            default:          {scan_any, scan_mask} = {fold_up_any, fold_up_start};
        endcase
        if (scan_peak_live) begin
            scan_mask = scan_left;
            scan_any  = scan_left != '0;
        end
        scan_next = lowest8(scan_mask);
        scan_rest = scan_mask & ~(8'd1 << scan_next[2:0]);
    end

    // a near-fold scan reads the entry of the lone peak that it moves to
    assign cell_address = walk_state == WALK_FOLD_UP || walk_state == WALK_FOLD_DOWN
                          ? {2'b10, beam_of(walk_beam), 1'b0, walk_state == WALK_FOLD_DOWN, scan_next[2:0]}
                          : {1'b0, doppler_address};

    // a link step comes only from VISIT. The row takes the next entry, the link bits one LUT behind
    // the other choices. The column is read only in ACROSS, SECOND and the shared recovery, so it
    // takes the current entry in VISIT and holds otherwise.
    (* keep *) logic [2:0] row_early, column_early;

    always_comb begin
        row_early = sequence_early[5:3];
        if (walk_state == WALK_SHARED_UP)
            row_early = !scan_peak_live || shared_phase == 2'd2 ? scan_next[2:0] : row_address;
        column_early = column_address;
        if (walk_state == WALK_ACROSS)
            column_early = pick.index;
        else if (walk_state == WALK_SHARED_DOWN) begin
            if (!scan_peak_live || shared_phase == 2'd2)
                column_early = scan_next[2:0];
        end else if (walk_state == WALK_VISIT)
            column_early = entry_down;
    end

    always_ff @(posedge clk) begin
        row_address    <= link_step && !entry_last ? walk_link[5:3] : row_early;
        column_address <= column_early;
    end

    // doppler sums and spreads of the joint check. A sum is registered as it leaves the table, because
    // the block RAM output comes late in the cycle, and its spread is formed in the next cycle. The
    // base of that spread and its bounds are registered a cycle ahead from the state, which steps
    // through the check without a branch: the across sum in FIRST_KEEP and SPREAD, else the visited.
    logic               arriving_folded;
    logic [3:0]         spread_now;
    logic signed [17:0] spread_base;
    logic signed [19:0] spread_low, spread_high;

    assign arriving_folded = cell_read.reading != 2'd0;
    assign spread_now      = spread(doppler_sum, spread_base, spread_low, spread_high, settings.spread_cap);

    always_ff @(posedge clk) begin
        logic signed [17:0] base;
        base = walk_state == WALK_FIRST_SWAP ? doppler_sum : walk_state == WALK_SECOND_SWAP ? doppler_across
                                                                                            : doppler_visit;
        spread_base <= base;
        spread_low  <= 20'(base) - 20'(settings.spread_cap);
        spread_high <= 20'(base) + 20'(settings.spread_cap);
    end

    // the decision of a joint check and the peaks it marks. The compare with the late spread is
    // kept as a net, and every decision is one LUT behind it.
    (* keep *) logic   second_ahead;
    logic              gain_second_now, gain_swap_now, gain_both_now;
    logic [7:0]        gain_up_mark, gain_down_mark;

    // the peaks of a check are set at least two cycles before its gain, so their decodes are
    // registered and only the decision reaches the taken masks
    logic [7:0] visit_up_bit, visit_down_bit, across_down_bit, first_up_bit, second_up_bit;
    logic       one_below_full;

    always_ff @(posedge clk) begin
        visit_up_bit    <= 8'd1 << visit_up;
        visit_down_bit  <= 8'd1 << visit_down;
        across_down_bit <= 8'd1 << across_down;
        first_up_bit    <= 8'd1 << first_up;
        second_up_bit   <= 8'd1 << second_up;
        one_below_full  <= chosen_total == 4'd7;
    end

    assign second_ahead    = second_margin > $signed({5'd0, second_swap_spread});
    assign gain_second_now = second_usable && second_ahead;
    assign gain_swap_now   = second_ahead ? use_first || second_usable : use_first;
    assign gain_both_now   = second_ahead ? !one_below_full && (use_first || second_usable)
                                          : !one_below_full && use_first;
    assign gain_up_mark    = visit_up_bit
                             | (gain_both_now ? (gain_second_now ? second_up_bit : first_up_bit) : 8'd0);
    assign gain_down_mark  = gain_swap_now ? across_down_bit | (gain_both_now ? visit_down_bit : 8'd0)
                                           : visit_down_bit;

    logic [3:0] walk_beam_up_count, walk_beam_down_count;

    assign walk_beam_up_count   = up_count[beam_of(walk_beam)];
    assign walk_beam_down_count = down_count[beam_of(walk_beam)];

    always_ff @(posedge clk) begin
        logic       take_valid, take_marks_up, take_marks_down, fresh;
        logic [7:0] up_mark, down_mark;
        take_t      take_now;
        logic signed [7:0] second_base;
        fresh           = 1'b0;
        take_valid      = 1'b0;
        take_now        = '0;
        take_marks_up   = 1'b1;
        take_marks_down = 1'b1;
        up_mark         = '0;
        down_mark       = '0;

        doppler_sum <= arriving_folded ? 18'(doppler_read.folded) : 18'(doppler_read.direct);
        if (walk_state == WALK_VISIT)
            visit_bucket <= bucket;
        if (walk_state == WALK_OTHER)
            doppler_visit <= doppler_sum;
        if (walk_state == WALK_FIRST_SWAP)
            doppler_across <= doppler_sum;
        if (walk_state == WALK_FIRST_KEEP)
            first_swap_spread <= spread_now;
        if (walk_state == WALK_SECOND_KEEP)
            first_keep_spread <= spread_now;
        if (walk_state == WALK_SECOND_SWAP)
            second_keep_spread <= spread_now;
        if (walk_state == WALK_SPREAD)
            second_swap_spread <= spread_now;

        // the gains in parts, as their terms arrive
        visit_lead    <= 8'(visit_bucket) - 8'(across_cell.cost);
        second_base   = visit_lead + 8'(second_partner_cell.cost) - 8'(second_other_cell.cost);
        first_base    <= visit_lead + 8'(first_partner_cell.cost) - 8'(first_other_cell.cost);
        first_gain    <= first_base + 8'(first_keep_spread) - 8'(first_swap_spread);
        use_first     <= first_found && exists(first_partner_cell) && first_gain > 0;
        second_usable <= second_found && exists(second_other_cell);
        second_margin <= 9'(second_base) + $signed({5'd0, second_keep_spread})
                         - (first_found && exists(first_partner_cell) && first_gain > 0 ? 9'(first_gain) : 9'sd0);

        if (reset || start) begin
            walk_state     <= WALK_IDLE;
            walk_beam      <= 1'b0;
            walk_finished  <= '0;
            take_valid_q   <= 1'b0;
            second_valid_q <= 1'b0;
            gain_pending   <= 1'b0;
            written_total  <= '0;
            fold_live      <= 1'b0;
        end else begin
            gain_pending <= 1'b0;

            // a near-fold entry is registered as it leaves the block RAM and compared a cycle later
            fold_live <= (walk_state == WALK_FOLD_UP || walk_state == WALK_FOLD_DOWN) && scan_peak_live;
            fold_peak <= scan_peak;
            fold_held <= fold_read;
            if (fold_live && exists(fold_held) && (!scan_found || !not_above(scan_cell.cost, fold_held.cost))) begin
                scan_found <= 1'b1;
                scan_best  <= fold_peak;
                scan_cell  <= fold_held;
            end

            case (walk_state)
                WALK_IDLE: begin
                    scan_peak_live <= 1'b0;
                    scan_found     <= 1'b0;
                    if (main_finished[beam_of(walk_beam)]) begin
                        fresh         = 1'b1;
                        swap_total    <= '0;
                        up_exists     <= below_count(walk_beam_up_count);
                        down_exists   <= below_count(walk_beam_down_count);
                        walk_up_low   <= up_low_present[beam_of(walk_beam)];
                        walk_down_low <= down_low_present[beam_of(walk_beam)];
                        walk_state    <= WALK_VISIT;
                    end
                end

                WALK_VISIT:
                    if (walk_full || sequence_end) begin
                        walk_state   <= WALK_FOLD_UP;
                    end else if (sequence_state == SEQUENCE_RUN && !entry_taken) begin
                        visit_up   <= entry_up;
                        visit_down <= entry_down;
                        walk_state <= WALK_ACROSS;
                    end

                // best free down peak of the row; the entries themselves are read again later
                WALK_ACROSS: begin
                    {across_found, across_down} <= {pick.found, pick.index};
                    walk_state                  <= WALK_SECOND;
                end

                // best free up peak of the column of the visited pair; the entries of the check come
                // out of the cell table one a cycle from here on
                WALK_SECOND: begin
                    visit_cell <= cell_read;
                    if (!across_found || !joint_enabled(settings)) begin
                        take_valid = 1'b1;
                        take_now   = '{up: {1'b0, visit_up}, down: {1'b0, visit_down}, match: cell_read.match,
                                       near_fold: 1'b0, shared: 1'b0};
                        walk_state <= WALK_VISIT;
                    end else begin
                        {first_found, first_up} <= {pick.found, pick.index};
                        walk_state              <= WALK_OTHER;
                    end
                end

                // second up peak from the column of the across entry
                WALK_OTHER: begin
                    {second_found, second_up} <= {pick.found, pick.index};
                    across_cell               <= cell_read;
                    walk_state                <= WALK_FIRST_SWAP;
                end

                WALK_FIRST_SWAP: begin
                    first_other_cell <= cell_read;
                    walk_state       <= WALK_FIRST_KEEP;
                end

                WALK_FIRST_KEEP: begin
                    first_partner_cell <= cell_read;
                    walk_state         <= WALK_SECOND_KEEP;
                end

                WALK_SECOND_KEEP: begin
                    second_partner_cell <= cell_read;
                    walk_state          <= WALK_SECOND_SWAP;
                end

                WALK_SECOND_SWAP: begin
                    second_other_cell <= cell_read;
                    walk_state        <= WALK_SPREAD;
                end

                WALK_SPREAD:
                    walk_state <= WALK_GAIN;

                // the masks change here from decoded peaks; the pairs follow a cycle later
                WALK_GAIN: begin
                    swap_total    <= swap_total + 4'(gain_swap_now);
                    gain_pending  <= 1'b1;
                    gain_swap     <= gain_swap_now;
                    gain_second   <= gain_second_now;
                    gain_index    <= chosen_total[2:0];
                    gain_both     <= gain_both_now;
                    chosen_total  <= chosen_total + 4'd1 + 4'(gain_both_now);
                    walk_state    <= WALK_VISIT;
                end

                // near-fold recovery: the cheapest lone peak with the other chirp's low-band peak,
                // scanned one lone peak a cycle and taken in the cycle after. The near-fold entries
                // are the last results of the costing, so the scan waits for them.
                WALK_FOLD_UP, WALK_FOLD_DOWN:
                    if (scan_peak_live || cost_finished[beam_of(walk_beam)]) begin
                        logic down;
                        down = walk_state == WALK_FOLD_DOWN;
                        scan_peak      <= scan_next[2:0];
                        scan_left      <= scan_rest;
                        scan_peak_live <= scan_any;
                        if (!scan_any)
                            walk_state <= down ? WALK_FOLD_DOWN_TAKE : WALK_FOLD_UP_TAKE;
                    end

                // the last entry of the scan is still compared in the first cycle here
                WALK_FOLD_UP_TAKE, WALK_FOLD_DOWN_TAKE:
                    if (!fold_live) begin
                        logic down;
                        down = walk_state == WALK_FOLD_DOWN_TAKE;
                        if (scan_found) begin
                            take_valid      = 1'b1;
                            take_now = '{up: down ? 4'd8 : {1'b0, scan_best}, down: down ? {1'b0, scan_best} : 4'd8,
                                         match: scan_cell.match, near_fold: 1'b1, shared: 1'b0};
                        end
                        take_marks_up   = !down;
                        take_marks_down = down;
                        scan_found     <= 1'b0;
                        scan_peak_live <= 1'b0;
                        shared_phase   <= '0;
                        walk_state     <= down ? WALK_SHARED_UP : WALK_FOLD_DOWN;
                    end

                // shared recovery: a lone peak with a taken peak whose first taker continued
                // another slot; three cycles a lone peak, the options, the pick and the take
                WALK_SHARED_UP, WALK_SHARED_DOWN: begin
                    logic down;
                    down = walk_state == WALK_SHARED_DOWN;
                    if (!scan_peak_live) begin
                        scan_peak      <= scan_next[2:0];
                        scan_left      <= scan_rest;
                        scan_peak_live <= scan_any;
                        shared_phase   <= '0;
                        if (!scan_any || walk_full)
                            walk_state <= down ? WALK_COUNT : WALK_SHARED_TURN;
                    end else if (shared_phase == 2'd0) begin
                        shared_phase <= 2'd1;
                    end else if (shared_phase == 2'd1) begin
                        shared_found <= pick.found;
                        shared_other <= pick.index;
                        shared_phase <= 2'd2;
                    end else begin
                        if (shared_found && !walk_full) begin
                            take_valid      = 1'b1;
                            take_marks_up   = !down;
                            take_marks_down = down;
                            take_now = '{up: {1'b0, down ? shared_other : scan_peak},
                                         down: {1'b0, down ? scan_peak : shared_other},
                                         match: '0, near_fold: 1'b0, shared: 1'b1};
                        end
                        scan_peak      <= scan_next[2:0];
                        scan_left      <= scan_rest;
                        scan_peak_live <= scan_any;
                        shared_phase   <= '0;
                        if (!scan_any || chosen_total + 4'(shared_found) == 4'd8)
                            walk_state <= down ? WALK_COUNT : WALK_SHARED_TURN;
                    end
                end

                WALK_SHARED_TURN: begin
                    scan_peak_live <= 1'b0;
                    walk_state     <= WALK_SHARED_DOWN;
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

            // the taken masks change at once; the takers and the chosen list follow through a
            // register, the second pair of a swap a cycle after the first
            if (take_valid) begin
                if (take_marks_up)
                    up_mark = 8'd1 << take_now.up[2:0];
                if (take_marks_down)
                    down_mark = 8'd1 << take_now.down[2:0];
            end
            if (walk_state == WALK_GAIN) begin
                up_mark   = gain_up_mark;
                down_mark = gain_down_mark;
            end
            up_taken   <= fresh ? '0 : up_taken | up_mark;
            down_taken <= fresh ? '0 : down_taken | down_mark;

            written_total <= fresh || walk_state == WALK_NEXT ? 4'd0 : written_total + 4'(take_valid_q);
            // the slot of a shared pair comes out of the cell table just now
            if (take_valid_q) begin
                take_t pair;
                pair = take_q.pair;
                if (pair.shared)
                    pair.match = cell_read.match;
                if (take_q.marks_up)
                    up_taker[pair.up[2:0]] <= pair.match;
                if (take_q.marks_down)
                    down_taker[pair.down[2:0]] <= pair.match;
                chosen[{beam_of(walk_beam), take_q.index}] <= pair;
            end
            take_valid_q   <= take_valid || second_valid_q || gain_pending;
            if (second_valid_q)
                take_q <= second_q;
            else if (gain_pending)
                take_q <= '{pair: gain_swap ? '{up: {1'b0, visit_up}, down: {1'b0, across_down}, match: across_cell.match,
                                                 near_fold: 1'b0, shared: 1'b0}
                                            : '{up: {1'b0, visit_up}, down: {1'b0, visit_down}, match: visit_cell.match,
                                                 near_fold: 1'b0, shared: 1'b0},
                            marks_up: 1'b1, marks_down: 1'b1, index: gain_index};
            else
                take_q <= '{pair: take_now, marks_up: take_marks_up, marks_down: take_marks_down,
                            index: chosen_total[2:0]};
            second_valid_q <= gain_pending && gain_both;
            second_q       <= '{pair: '{up: {1'b0, gain_second ? second_up : first_up}, down: {1'b0, visit_down},
                                        match: gain_second ? second_other_cell.match : first_other_cell.match,
                                        near_fold: 1'b0, shared: 1'b0},
                                marks_up: 1'b1, marks_down: 1'b1, index: gain_index + 3'd1};
            if (walk_state != WALK_GAIN)
                chosen_total <= fresh ? 4'd0 : chosen_total + 4'(take_valid);
        end
    end

    // output: positions and magnitudes of a re-costed pair, read beside its result
    out_peak_t output_up, output_down;
    assign output_up   = '{out_up_read.position, out_up_read.magnitude};
    assign output_down = '{out_down_read.position, out_down_read.magnitude};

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
