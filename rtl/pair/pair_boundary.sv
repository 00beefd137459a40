module pair_boundary
    import pair_pkg::*;
(
    input  logic              clk,
    input  logic              reset,
    input  pair_config_t      settings,

    // pairs of the late beam of each engine, as they are written
    input  logic [1:0]        load,
    input  logic [2:0]        load_index [2],
    input  pair_probe_t       load_pair [2],

    // one probe pair a step, tagged {fold, sub-pass, index}; sub-passes 0 and 1 meet one slot
    // beam, 2 and 3 the other, one side each
    input  logic              start,
    input  logic              probe_live,
    input  logic [5:0]        probe_step,
    input  logic              probe_beam,
    input  pair_probe_t       probe,
    input  logic              probe_eligible,
    input  logic [7:0]        slot_kept [2],

    output logic              mark_live,
    output logic [5:0]        mark_step,
    output logic              mark_copy,
    output logic              result_live,
    output logic [5:0]        result_step,
    output logic [10:0]       result_direct,
    output logic [10:0]       result_folded,

    // the totals of the first late beam are formed at the start of sub-pass 2 and read in the first
    // half of the output pass; those of the second one are loaded at total_load
    input  logic              total_load,
    output logic [7:0]        slot_copy [2],
    output logic [11:0]       slot_direct [8],
    output logic [11:0]       slot_folded [8]
);

    // the pairs come from the engines across the arbiter, so they are registered before the slot
    // write; the passes start well after the last pair of a run
    pair_probe_t slot [2][8];
    logic [1:0]  loading;
    logic [2:0]  loading_index [2];
    pair_probe_t loading_pair [2];

    always_ff @(posedge clk) begin
        loading       <= reset ? 2'b00 : load;
        loading_index <= load_index;
        loading_pair  <= load_pair;
    end

    for (genvar beam = 0; beam < 2; beam++) begin : slots
        always_ff @(posedge clk)
            if (loading[beam])
                slot[beam][loading_index[beam]] <= loading_pair[beam];
    end

    // probe register; the probe comes through the pass select, so its strength limits are formed
    // in stage 1, once for all eight slots
    logic        p0_live;
    logic [5:0]  p0_step;
    logic        p0_beam;
    logic        p0_eligible;
    logic [14:0] p0_up, p0_down;
    logic [10:0] p0_strength;
    logic [8:0]  p0_ratio;

    // the slots of the step's late beam are registered beside the probe, so the select does not
    // reach the subtractors
    pair_probe_t p0_slot [8];
    logic [7:0]  p0_kept;

    always_ff @(posedge clk) begin
        p0_slot <= slot[probe_beam];
        p0_kept <= slot_kept[probe_beam];
    end

    always_ff @(posedge clk) begin
        p0_live     <= !reset && probe_live;
        p0_step     <= probe_step;
        p0_beam     <= probe_beam;
        p0_eligible <= probe_eligible;
        p0_up       <= probe.up_position;
        p0_down     <= probe.down_position;
        p0_strength <= probe.strength;
        p0_ratio    <= probe_step[5] ? {settings.crosstalk_ratio, 1'b0} : 9'(settings.copy_ratio);
    end

    // stage 1: steps from the probe to every slot of the beam, strength tests against the limits.
    // A step beyond +-1023 can pass no window (10 bits); whether it is that far is decided in
    // stage 2 from the full steps, so that stage 1 holds only subtractors and compares.
    logic               c1_live;
    logic [5:0]         c1_step;
    logic               c1_beam;
    logic [7:0]         c1_both, c1_slot_stronger, c1_probe_stronger;
    logic signed [15:0] c1_up_step [8];
    logic signed [15:0] c1_down_step [8];

    function automatic logic reachable(logic signed [15:0] value);
        return value[15:10] == 6'b000000 || (value[15:10] == 6'b111111 && value[9:0] != 10'd0);
    endfunction

    // the window of the step is registered here, beside the tests, because the settings come
    // from across the unit
    logic [9:0] window;

    logic [11:0]        above;
    logic signed [12:0] below;

    assign above = 12'(p0_strength) + 12'(p0_ratio);
    assign below = 13'(p0_strength) - 13'(p0_ratio);

    always_ff @(posedge clk) begin
        c1_live <= !reset && p0_live;
        c1_step <= p0_step;
        c1_beam <= p0_beam;
        window  <= p0_step[5] ? settings.continuity_window : 10'(settings.copy_window);
        for (int m = 0; m < 8; m++) begin
            pair_probe_t        other;
            logic signed [15:0] up_step, down_step;
            other     = p0_slot[m];
            up_step   = 16'(other.up_position) - 16'(p0_up);
            down_step = 16'(other.down_position) - 16'(p0_down);
            c1_both[m]           <= p0_eligible && (p0_step[5] ? p0_kept[m] : other.valid);
            c1_up_step[m]        <= up_step;
            c1_down_step[m]      <= down_step;
            c1_slot_stronger[m]  <= 12'(other.strength) >= above;
            c1_probe_stronger[m] <= $signed(13'(other.strength)) <= below;
        end
    end

    // stage 2: window tests; both passes share them with their own window
    logic        c2_live;
    logic [5:0]  c2_step;
    logic        c2_beam;
    logic [7:0]  c2_copy_probe, c2_copy_slot, c2_found, c2_same_sign;
    logic [9:0]  c2_up_distance [8];
    logic [9:0]  c2_down_distance [8];

    always_ff @(posedge clk) begin
        c2_live <= !reset && c1_live;
        c2_step <= c1_step;
        c2_beam <= c1_beam;
        for (int m = 0; m < 8; m++) begin
            logic signed [10:0] up_step, down_step;
            logic [9:0]         up_distance, down_distance;
            logic               near, windowed;
            up_step       = c1_up_step[m][10:0];
            down_step     = c1_down_step[m][10:0];
            near          = reachable(c1_up_step[m]) && reachable(c1_down_step[m]);
            up_distance   = up_step < 0 ? 10'(-up_step) : 10'(up_step);
            down_distance = down_step < 0 ? 10'(-down_step) : 10'(down_step);
            windowed      = c1_both[m] && near && up_distance <= window && down_distance <= window;
            c2_copy_probe[m]    <= !c1_step[5] && windowed && c1_slot_stronger[m];
            c2_copy_slot[m]     <= !c1_step[5] && windowed && c1_probe_stronger[m];
            c2_found[m]         <= c1_step[5] && windowed && !c1_slot_stronger[m] && !c1_probe_stronger[m];
            c2_up_distance[m]   <= up_distance;
            c2_down_distance[m] <= down_distance;
            c2_same_sign[m]     <= up_step[10] == down_step[10];
        end
    end

    // copy marks are complete here
    assign mark_live = c2_live && !c2_step[5];
    assign mark_step = c2_step;
    assign mark_copy = |c2_copy_probe;

    always_ff @(posedge clk)
        if (start)
            slot_copy <= '{default: '0};
        else if (mark_live)
            slot_copy[c2_beam] <= slot_copy[c2_beam] | c2_copy_slot;

    // stage 3: key and spread. With a = |du| and b = |dd|, the sums |dd - du| and |dd + du| are
    // |a - b| and a + b, in an order set by the signs of the steps.
    typedef struct packed {
        logic        found;
        logic [10:0] key;
        logic [9:0]  spread;
        logic        same_sign;
    } nearest_t;

    logic       c3_live;
    logic [5:0] c3_step;
    nearest_t   c3_unit [8];

    always_ff @(posedge clk) begin
        c3_live <= !reset && c2_live && c2_step[5];
        c3_step <= c2_step;
        for (int m = 0; m < 8; m++) begin
            logic signed [10:0] difference;
            difference = 11'(c2_up_distance[m]) - 11'(c2_down_distance[m]);
            c3_unit[m] <= '{found: c2_found[m], key: 11'(c2_up_distance[m]) + 11'(c2_down_distance[m]),
                            spread: 10'(difference < 0 ? -difference : difference), same_sign: c2_same_sign[m]};
        end
    end

    function automatic nearest_t nearer(nearest_t low, nearest_t high);
        return low.found && (!high.found || low.key <= high.key) ? low : high;
    endfunction

    function automatic logic [10:0] direct_of(nearest_t nearest);
        if (!nearest.found)
            return '0;
        return nearest.same_sign ? 11'(nearest.spread) : nearest.key;
    endfunction

    function automatic logic [10:0] folded_of(nearest_t nearest);
        if (!nearest.found)
            return '0;
        return nearest.same_sign ? nearest.key : 11'(nearest.spread);
    endfunction

    // stages 4 to 6: nearest slot for the probe, the lower slot on a tie, one level a stage
    logic       c4_live, c5_live;
    logic [5:0] c4_step, c5_step;
    nearest_t   c4_pair [4];
    nearest_t   c5_pair [2];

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
        result_direct <= direct_of(c5_best);
        result_folded <= folded_of(c5_best);
    end

    // nearest probe of each side per slot. The first side's best is kept in its sums at the first
    // step of the second side, and both are added into the totals at the first step of the next
    // beam or at total_load, which comes after the pass.
    nearest_t    side_best [8];
    logic [10:0] side_direct [8], side_folded [8];
    logic [10:0] first_direct [8], first_folded [8];

    always_ff @(posedge clk)
        for (int m = 0; m < 8; m++) begin
            logic opening;
            opening = c3_step[2:0] == 3'd0;
            if (c3_live && opening && c3_step[3]) begin
                first_direct[m] <= side_direct[m];
                first_folded[m] <= side_folded[m];
            end
            if (total_load || (c3_live && opening && c3_step[4:3] == 2'd2)) begin
                slot_direct[m] <= 12'(first_direct[m]) + 12'(side_direct[m]);
                slot_folded[m] <= 12'(first_folded[m]) + 12'(side_folded[m]);
            end
            if (c3_live && (opening || (c3_unit[m].found && (!side_best[m].found || c3_unit[m].key < side_best[m].key)))) begin
                side_best[m]   <= c3_unit[m];
                side_direct[m] <= direct_of(c3_unit[m]);
                side_folded[m] <= folded_of(c3_unit[m]);
            end
        end

endmodule
