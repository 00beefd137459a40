module pair_explain
    import pair_pkg::*;
#(
    parameter int BOUNDARIES = 4
) (
    input  logic         clk,
    input  logic         reset,
    input  pair_config_t settings,
    input  logic         start,

    // one chirp of every beam of the boundaries; beam b + 1 is the right member of boundary b
    input  logic [3:0]   count [BOUNDARIES + 1],
    input  logic [BOUNDARIES:0] low_present,

    // one candidate read a cycle, its data in the next cycle
    output logic [2:0]   read_beam,
    output logic [3:0]   read_index,
    input  candidate_t   candidate,

    output logic         done,

    // peaks explained by beam b - 1 and by beam b + 1, kept apart because a ratio claim needs
    // both peaks of a pair explained by the same neighbour; near means 1 to 4 ratios below
    output logic [8:0]   explained_left [BOUNDARIES + 1],
    output logic [8:0]   explained_right [BOUNDARIES + 1],
    output logic [8:0]   near_left [BOUNDARIES + 1],
    output logic [8:0]   near_right [BOUNDARIES + 1]
);

    // candidate order of a list: main-band peaks, then the low-band peak
    function automatic logic [4:0] first_of(logic [3:0] size, logic low);
        if (size != 4'd0)
            return 5'b1_0000;
        return {low, 4'd8};
    endfunction

    function automatic logic [4:0] next_of(logic [3:0] index, logic [3:0] size, logic low);
        if (index < 4'd8 && index + 4'd1 < size)
            return {1'b1, index + 4'd1};
        return {index < 4'd8 && low, 4'd8};
    endfunction

    // The unit starts in the cycle after `start`, from a start register of its own, and takes the
    // list sizes and low-band flags of every beam into registers in that cycle. The run parameters
    // are loaded at `start` and held for the whole run. The registers are shifted by one beam as
    // the boundary advances, so that entry 0 holds the left beam and entry 1 the right beam of the
    // current boundary, and the sequencer's decisions need neither the long wires from the run
    // parameters nor a select by boundary.
    typedef enum logic [1:0] {EXPLAIN_IDLE, EXPLAIN_SEEK, EXPLAIN_LEFT, EXPLAIN_RUN} explain_state_t;

    explain_state_t state;
    logic           begin_run;
    logic [2:0]     boundary;
    logic           advance;
    logic [3:0]     left_index, right_index;
    logic [4:0]     left_first, right_first, left_next, right_next;
    logic [3:0]     size [BOUNDARIES + 1];
    logic           low [BOUNDARIES + 1];

    always_ff @(posedge clk)
        begin_run <= !reset && start;

    always_comb begin
        left_first  = first_of(size[0], low[0]);
        right_first = first_of(size[1], low[1]);
        left_next   = next_of(left_index, size[0], low[0]);
        right_next  = next_of(right_index, size[1], low[1]);
        advance     = state == EXPLAIN_SEEK && boundary != 3'(BOUNDARIES) && !(left_first[4] && right_first[4])
                      || state == EXPLAIN_RUN && !right_next[4] && !left_next[4];
    end

    always_ff @(posedge clk)
        if (begin_run)
            for (int beam = 0; beam <= BOUNDARIES; beam++) begin
                size[beam] <= count[beam];
                low[beam]  <= low_present[beam];
            end
        else if (advance)
            for (int beam = 0; beam <= BOUNDARIES; beam++) begin
                size[beam] <= beam == BOUNDARIES ? 4'd0 : size[beam + 1];
                low[beam]  <= beam == BOUNDARIES ? 1'b0 : low[beam + 1];
            end

    always_ff @(posedge clk)
        if (reset)
            state <= EXPLAIN_IDLE;
        else if (begin_run) begin
            state    <= EXPLAIN_SEEK;
            boundary <= '0;
        end else begin
            if (advance)
                boundary <= boundary + 1'b1;
            case (state)
                EXPLAIN_SEEK:
                    if (boundary == 3'(BOUNDARIES))
                        state <= EXPLAIN_IDLE;
                    else if (left_first[4] && right_first[4]) begin
                        left_index  <= left_first[3:0];
                        right_index <= right_first[3:0];
                        state       <= EXPLAIN_LEFT;
                    end
                EXPLAIN_LEFT:
                    state <= EXPLAIN_RUN;
                EXPLAIN_RUN:
                    if (right_next[4])
                        right_index <= right_next[3:0];
                    else if (left_next[4]) begin
                        left_index  <= left_next[3:0];
                        right_index <= right_first[3:0];
                        state       <= EXPLAIN_LEFT;
                    end else
                        state <= EXPLAIN_SEEK;
                default: ;
            endcase
        end

    assign read_beam  = state == EXPLAIN_LEFT ? boundary : boundary + 3'd1;
    assign read_index = state == EXPLAIN_LEFT ? left_index : right_index;

    logic       issue_live, issue_right;
    logic [2:0] issue_boundary;
    logic [3:0] issue_left, issue_index;
    candidate_t held_left;
    logic       c0_live;
    logic [2:0] c0_boundary;
    logic [3:0] c0_left, c0_right;
    candidate_t c0_left_peak, c0_right_peak;

    always_ff @(posedge clk) begin
        issue_live     <= !reset && !begin_run && (state == EXPLAIN_LEFT || state == EXPLAIN_RUN);
        issue_right    <= state == EXPLAIN_RUN;
        issue_boundary <= boundary;
        issue_left     <= left_index;
        issue_index    <= read_index;
        if (issue_live && !issue_right)
            held_left <= candidate;
        c0_live        <= !reset && !begin_run && issue_live && issue_right;
        c0_boundary    <= issue_boundary;
        c0_left        <= issue_left;
        c0_right       <= issue_index;
        c0_left_peak   <= held_left;
        c0_right_peak  <= candidate;
    end

    // the claim window has 10 bits, so a step beyond +-1023 is only flagged; the stronger-by test
    // of the right candidate compares the step with the negated ratio
    logic               c1_live;
    logic [2:0]         c1_boundary;
    logic [3:0]         c1_left, c1_right;
    logic               c1_reachable;
    logic signed [10:0] c1_step;
    logic signed [11:0] c1_magnitude_step;

    // The limits are formed from the settings into registers of their own, a cycle behind the
    // settings. The arbiter's settings change only at their load in the second cycle after a pixel
    // record is accepted, ahead of the 14 cycles of the T_ego products and so before that pixel's
    // run starts, and not again until the next record is accepted after the run. The tests read
    // the limits from the fifth cycle after the start on.
    logic signed [10:0] window, negated_window;
    logic signed [11:0] ratio, negated_ratio, four_ratios, negated_four_ratios;

    always_ff @(posedge clk) begin
        window              <= 11'(settings.claim_window);
        negated_window      <= -11'(settings.claim_window);
        ratio               <= 12'(settings.crosstalk_ratio);
        negated_ratio       <= -12'(settings.crosstalk_ratio);
        four_ratios         <= {2'b00, settings.crosstalk_ratio, 2'b00};
        negated_four_ratios <= -{2'b00, settings.crosstalk_ratio, 2'b00};
    end

    always_ff @(posedge clk) begin
        logic signed [15:0] step;
        step              = 16'(c0_right_peak.position) - 16'(c0_left_peak.position);
        c1_live           <= !reset && !begin_run && c0_live;
        c1_boundary       <= c0_boundary;
        c1_left           <= c0_left;
        c1_right          <= c0_right;
        c1_reachable      <= step[15:10] == 6'b000000 || (step[15:10] == 6'b111111 && step[9:0] != 10'd0);
        c1_step           <= step[10:0];
        c1_magnitude_step <= 12'(c0_right_peak.magnitude) - 12'(c0_left_peak.magnitude);
    end

    // the tests are registered before they set the flags
    logic       c2_live;
    logic [2:0] c2_boundary;
    logic [3:0] c2_left, c2_right;
    logic       c2_left_explained, c2_right_explained;
    logic       c2_left_near, c2_right_near;

    // a reachable step lies within +-1023, so its distance is within the window exactly when the
    // step lies between the negated window and the window
    always_ff @(posedge clk) begin
        logic in_window;
        in_window = c1_reachable && c1_step <= window && c1_step >= negated_window;
        c2_live            <= !reset && !begin_run && c1_live;
        c2_boundary        <= c1_boundary;
        c2_left            <= c1_left;
        c2_right           <= c1_right;
        c2_left_explained  <= in_window && c1_magnitude_step >= ratio;
        c2_right_explained <= in_window && c1_magnitude_step <= negated_ratio;
        c2_left_near       <= in_window && c1_magnitude_step >= ratio && c1_magnitude_step < four_ratios;
        c2_right_near      <= in_window && c1_magnitude_step <= negated_ratio && c1_magnitude_step > negated_four_ratios;
    end

    // per boundary, peaks of the left beam explained by the right one and the reverse
    logic [8:0] by_right [BOUNDARIES];
    logic [8:0] by_left [BOUNDARIES];
    logic [8:0] near_by_right [BOUNDARIES];
    logic [8:0] near_by_left [BOUNDARIES];

    always_ff @(posedge clk)
        if (reset || begin_run) begin
            for (int b = 0; b < BOUNDARIES; b++) begin
                by_right[b]      <= '0;
                by_left[b]       <= '0;
                near_by_right[b] <= '0;
                near_by_left[b]  <= '0;
            end
        end else if (c2_live) begin
            if (c2_left_explained)
                by_right[c2_boundary][c2_left] <= 1'b1;
            if (c2_right_explained)
                by_left[c2_boundary][c2_right] <= 1'b1;
            if (c2_left_near)
                near_by_right[c2_boundary][c2_left] <= 1'b1;
            if (c2_right_near)
                near_by_left[c2_boundary][c2_right] <= 1'b1;
        end

    always_comb begin
        explained_left[0]           = '0;
        explained_right[BOUNDARIES] = '0;
        near_left[0]                = '0;
        near_right[BOUNDARIES]      = '0;
        for (int b = 0; b < BOUNDARIES; b++) begin
            explained_right[b]    = by_right[b];
            explained_left[b + 1] = by_left[b];
            near_right[b]         = near_by_right[b];
            near_left[b + 1]      = near_by_left[b];
        end
    end

    always_ff @(posedge clk)
        done <= !reset && !start && !begin_run && state == EXPLAIN_IDLE && !issue_live && !c0_live && !c1_live
                && !c2_live;

endmodule
