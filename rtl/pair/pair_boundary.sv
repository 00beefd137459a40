module pair_boundary
    import pair_pkg::*;
(
    input  logic              clk,
    input  logic              reset,
    input  pair_config_t      settings,

    // pairs of the late beam of an engine, as they are written
    input  logic              load,
    input  logic [2:0]        load_index,
    input  pair_probe_t       load_pair,

    // pass 0 marks copies, pass 1 finds nearest pairs; one probe pair of a neighbour a step,
    // steps 0 to 7 from the lower neighbour and 8 to 15 from the upper one
    input  logic              start,
    input  logic              pass,
    input  logic              probe_live,
    input  logic [3:0]        probe_step,
    input  pair_probe_t       probe,
    input  logic              probe_eligible,
    input  logic [7:0]        slot_kept,

    output logic              mark_live,
    output logic [3:0]        mark_step,
    output logic              mark_copy,
    output logic              result_live,
    output logic [3:0]        result_step,
    output logic [11:0]       result_direct,
    output logic [11:0]       result_folded,

    output logic [7:0]        slot_valid,
    output logic [7:0]        slot_copy,
    output logic [12:0]       slot_direct [8],
    output logic [12:0]       slot_folded [8]
);

    pair_probe_t slot [8];

    always_ff @(posedge clk)
        if (load)
            slot[load_index] <= load_pair;

    for (genvar m = 0; m < 8; m++) begin : valids
        assign slot_valid[m] = slot[m].valid;
    end

    logic live_pass;

    always_ff @(posedge clk)
        if (start)
            live_pass <= pass;

    // stage 1: steps from the probe to every slot. A step is kept in 12 bits with a flag for the
    // steps beyond, which no window of 10 bits can reach.
    logic               c1_live;
    logic [3:0]         c1_step;
    logic [7:0]         c1_both;
    logic signed [11:0] c1_up_step [8];
    logic signed [11:0] c1_down_step [8];
    logic [7:0]         c1_far;
    logic signed [11:0] c1_strength_step [8];

    function automatic logic beyond(logic signed [15:0] value);
        return value[15:11] != 5'b00000 && value[15:11] != 5'b11111;
    endfunction

    always_ff @(posedge clk) begin
        c1_live <= !reset && probe_live;
        c1_step <= probe_step;
        for (int m = 0; m < 8; m++) begin
            logic signed [15:0] up_step, down_step;
            up_step   = 16'(slot[m].up_position) - 16'(probe.up_position);
            down_step = 16'(slot[m].down_position) - 16'(probe.down_position);
            c1_both[m]          <= probe_eligible && (live_pass ? slot_kept[m] : slot[m].valid);
            c1_up_step[m]       <= up_step[11:0];
            c1_down_step[m]     <= down_step[11:0];
            c1_far[m]           <= beyond(up_step) || beyond(down_step);
            c1_strength_step[m] <= 12'(slot[m].strength) - 12'(probe.strength);
        end
    end

    // stage 2: window and strength tests; both passes share the comparators with their own limits
    logic [11:0]        window;
    logic signed [11:0] ratio;

    assign window = live_pass ? 12'(settings.continuity_window) : 12'(settings.copy_window);
    assign ratio  = live_pass ? $signed(12'({settings.crosstalk_ratio, 1'b0})) : $signed(12'(settings.copy_ratio));

    logic        c2_live;
    logic [3:0]  c2_step;
    logic [7:0]  c2_copy_probe, c2_copy_slot, c2_near, c2_same_sign;
    logic [11:0] c2_up_distance [8];
    logic [11:0] c2_down_distance [8];

    always_ff @(posedge clk) begin
        c2_live <= c1_live;
        c2_step <= c1_step;
        for (int m = 0; m < 8; m++) begin
            logic [11:0] up_distance, down_distance;
            logic        windowed, slot_stronger, probe_stronger;
            up_distance    = c1_up_step[m] < 0 ? 12'(-c1_up_step[m]) : 12'(c1_up_step[m]);
            down_distance  = c1_down_step[m] < 0 ? 12'(-c1_down_step[m]) : 12'(c1_down_step[m]);
            windowed       = c1_both[m] && !c1_far[m] && up_distance <= window && down_distance <= window;
            slot_stronger  = c1_strength_step[m] >= ratio;
            probe_stronger = -c1_strength_step[m] >= ratio;
            c2_copy_probe[m]    <= !live_pass && windowed && slot_stronger;
            c2_copy_slot[m]     <= !live_pass && windowed && probe_stronger;
            c2_near[m]          <= live_pass && windowed && !slot_stronger && !probe_stronger;
            c2_up_distance[m]   <= up_distance;
            c2_down_distance[m] <= down_distance;
            c2_same_sign[m]     <= c1_up_step[m][11] == c1_down_step[m][11];
        end
    end

    // copy marks are complete here
    assign mark_live = c2_live && !live_pass;
    assign mark_step = c2_step;
    assign mark_copy = |c2_copy_probe;

    always_ff @(posedge clk)
        if (start && !pass)
            slot_copy <= '0;
        else if (c2_live)
            slot_copy <= slot_copy | c2_copy_slot;

    // stage 3: key and spread. With a = |du| and b = |dd|, the sums |dd - du| and |dd + du| are
    // |a - b| and a + b, in an order set by the signs of the steps.
    typedef struct packed {
        logic        found;
        logic [11:0] key;
        logic [11:0] spread;
        logic        same_sign;
    } nearest_t;

    logic     c3_live;
    logic [3:0] c3_step;
    nearest_t c3_unit [8];

    always_ff @(posedge clk) begin
        c3_live <= !reset && c2_live && live_pass;
        c3_step <= c2_step;
        for (int m = 0; m < 8; m++) begin
            logic signed [12:0] difference;
            difference = 13'(c2_up_distance[m]) - 13'(c2_down_distance[m]);
            c3_unit[m] <= '{found: c2_near[m], key: c2_up_distance[m] + c2_down_distance[m],
                            spread: 12'(difference < 0 ? -difference : difference), same_sign: c2_same_sign[m]};
        end
    end

    function automatic nearest_t nearer(nearest_t low, nearest_t high);
        return low.found && (!high.found || low.key <= high.key) ? low : high;
    endfunction

    function automatic logic [11:0] direct_of(nearest_t nearest);
        return nearest.same_sign ? nearest.spread : nearest.key;
    endfunction

    function automatic logic [11:0] folded_of(nearest_t nearest);
        return nearest.same_sign ? nearest.key : nearest.spread;
    endfunction

    // stages 4 to 6: nearest slot for the probe, the lower slot on a tie, one level a stage
    logic     c4_live, c5_live;
    logic [3:0] c4_step, c5_step;
    nearest_t c4_pair [4];
    nearest_t c5_pair [2];

    always_ff @(posedge clk) begin
        c4_live <= !reset && c3_live;
        c4_step <= c3_step;
        for (int k = 0; k < 4; k++)
            c4_pair[k] <= nearer(c3_unit[2 * k], c3_unit[2 * k + 1]);
        c5_live <= !reset && c4_live;
        c5_step <= c4_step;
        for (int k = 0; k < 2; k++)
            c5_pair[k] <= nearer(c4_pair[2 * k], c4_pair[2 * k + 1]);
    end

    nearest_t c5_best;

    assign c5_best = nearer(c5_pair[0], c5_pair[1]);

    always_ff @(posedge clk) begin
        result_live   <= !reset && c5_live;
        result_step   <= c5_step;
        result_direct <= c5_best.found ? direct_of(c5_best) : 12'd0;
        result_folded <= c5_best.found ? folded_of(c5_best) : 12'd0;
    end

    // nearest probe of each side per slot; the lower side's best is added in the first step of
    // the upper side, the upper side's in the cycle after the pass
    nearest_t side_best [8];
    logic     flush;

    always_ff @(posedge clk)
        flush <= !reset && c3_live && c3_step == 4'd15;

    always_ff @(posedge clk)
        if (start) begin
            for (int m = 0; m < 8; m++) begin
                side_best[m]   <= '0;
                slot_direct[m] <= '0;
                slot_folded[m] <= '0;
            end
        end else if (c3_live || flush)
            for (int m = 0; m < 8; m++) begin
                logic side_end;
                side_end = flush || c3_step == 4'd8;
                if (side_end && side_best[m].found) begin
                    slot_direct[m] <= slot_direct[m] + 13'(direct_of(side_best[m]));
                    slot_folded[m] <= slot_folded[m] + 13'(folded_of(side_best[m]));
                end
                if (flush)
                    side_best[m] <= '0;
                else if (side_end || (c3_unit[m].found && (!side_best[m].found || c3_unit[m].key < side_best[m].key)))
                    side_best[m] <= c3_unit[m].found ? c3_unit[m] : '0;
            end

endmodule
