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

    // the left candidate is read once and held while every right candidate is read against it
    typedef enum logic [1:0] {EXPLAIN_IDLE, EXPLAIN_SEEK, EXPLAIN_LEFT, EXPLAIN_RUN} explain_state_t;

    explain_state_t state;
    logic [2:0]     boundary;
    logic [3:0]     left_index, right_index;
    logic [4:0]     left_first, right_first, left_next, right_next;
    logic [3:0]     left_count, right_count;
    logic           left_low, right_low;

    always_comb begin
        left_count  = count[boundary];
        right_count = count[boundary == 3'(BOUNDARIES) ? BOUNDARIES : boundary + 1];
        left_low    = low_present[boundary];
        right_low   = low_present[boundary == 3'(BOUNDARIES) ? BOUNDARIES : boundary + 1];
        left_first  = first_of(left_count, left_low);
        right_first = first_of(right_count, right_low);
        left_next   = next_of(left_index, left_count, left_low);
        right_next  = next_of(right_index, right_count, right_low);
    end

    always_ff @(posedge clk)
        if (reset)
            state <= EXPLAIN_IDLE;
        else if (start) begin
            state    <= EXPLAIN_SEEK;
            boundary <= '0;
        end else
            case (state)
                EXPLAIN_SEEK:
                    if (boundary == 3'(BOUNDARIES))
                        state <= EXPLAIN_IDLE;
                    else if (left_first[4] && right_first[4]) begin
                        left_index  <= left_first[3:0];
                        right_index <= right_first[3:0];
                        state       <= EXPLAIN_LEFT;
                    end else
                        boundary <= boundary + 1'b1;
                EXPLAIN_LEFT:
                    state <= EXPLAIN_RUN;
                EXPLAIN_RUN:
                    if (right_next[4])
                        right_index <= right_next[3:0];
                    else if (left_next[4]) begin
                        left_index  <= left_next[3:0];
                        right_index <= right_first[3:0];
                        state       <= EXPLAIN_LEFT;
                    end else begin
                        boundary <= boundary + 1'b1;
                        state    <= EXPLAIN_SEEK;
                    end
                default: ;
            endcase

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
        issue_live     <= !reset && !start && (state == EXPLAIN_LEFT || state == EXPLAIN_RUN);
        issue_right    <= state == EXPLAIN_RUN;
        issue_boundary <= boundary;
        issue_left     <= left_index;
        issue_index    <= read_index;
        if (issue_live && !issue_right)
            held_left <= candidate;
        c0_live        <= !reset && !start && issue_live && issue_right;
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
    logic signed [11:0] ratio, negated_ratio, four_ratios, negated_four_ratios;

    assign ratio               = 12'(settings.crosstalk_ratio);
    assign negated_ratio       = -ratio;
    assign four_ratios         = {2'b00, settings.crosstalk_ratio, 2'b00};
    assign negated_four_ratios = -four_ratios;

    always_ff @(posedge clk) begin
        logic signed [15:0] step;
        step              = 16'(c0_right_peak.position) - 16'(c0_left_peak.position);
        c1_live           <= !reset && !start && c0_live;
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

    always_ff @(posedge clk) begin
        logic [9:0] distance;
        logic       in_window;
        distance  = c1_step < 0 ? 10'(-c1_step) : 10'(c1_step);
        in_window = c1_reachable && distance <= settings.claim_window;
        c2_live            <= !reset && !start && c1_live;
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
        if (reset || start) begin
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
        done <= !reset && !start && state == EXPLAIN_IDLE && !issue_live && !c0_live && !c1_live && !c2_live;

endmodule
