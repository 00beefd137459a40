module pixel_framing #(
    parameter int MATCH_WINDOW = 64,
    parameter int MATCH_WAIT = 12,
    parameter int STALL_LIMIT = 64
) (
    input  logic        clk,
    input  logic        reset,

    input  logic        entry_valid,
    input  logic        entry_gap,
    input  logic        entry_fco_ok,
    input  logic        entry_mark,
    input  logic [31:0] entry_index,
    input  logic [47:0] entry_samples,
    output logic        entry_read,

    input  logic [9:0]  start_offset,
    input  logic        side_good,

    input  logic        pixel_issue,
    input  logic [31:0] pixel_number,

    output logic        chirp_valid,
    output logic        chirp_last,
    output logic [47:0] chirp_sample,
    output logic [9:0]  chirp_index,
    output logic [19:0] chirp_tag,

    output logic        status_valid,
    output logic [31:0] status_pixel,
    output logic [31:0] status_first,
    output logic        status_lost,
    output logic        status_short_tail,
    output logic        status_truncated,

    input  logic [5:0]  count_clear,
    output logic [15:0] early_count,
    output logic [15:0] short_tail_count,
    output logic [15:0] long_tail_count,
    output logic [15:0] truncated_count,
    output logic [15:0] unmatched_count,
    output logic [15:0] lost_count
);

    localparam logic [11:0] CHIRP = 12'd1024;
    localparam logic [11:0] PIXEL = 12'd2048;
    localparam logic [12:0] MIN_SPACING = 13'd2040;
    localparam logic [11:0] TIMEOUT = 12'd2056;
    localparam logic signed [12:0] GAP_MAX = 13'sd4095;
    localparam int SHORT_TAIL_MAX = 2;
    localparam int AGE_BITS = $clog2(MATCH_WINDOW);
    localparam int STALL_BITS = $clog2(STALL_LIMIT);

    typedef struct packed {
        logic [31:0] index;
        logic [47:0] samples;
    } slot_t;

    typedef struct packed {
        logic        gap;
        logic        fco_ok;
        logic        mark;
        slot_t       data;
    } entry_t;

    logic good;

    sync_2ff good_sync (.clk(clk), .reset(reset), .in(side_good), .out(good));

    // The offset is a register setting and is taken through a flop, so that the
    // spacing flags can be formed a cycle ahead. Every decision uses this copy.
    logic [9:0] offset;

    always_ff @(posedge clk or posedge reset)
        if (reset)
            offset <= '0;
        else
            offset <= start_offset;

    // FIFO output register
    entry_t      fetched;
    logic        fetched_valid;
    logic        move;
    logic        pop;

    // Two slots hold the entry in hand (head) and the next one (spare). The
    // data stay in their slot and only the read pointer follows the decision,
    // which keeps the decision off the data enables.
    slot_t [1:0] slots;
    logic        write_slot;
    logic        read_slot;
    slot_t       head;
    logic        head_valid;
    logic        head_mark;
    logic        head_fco_ok;
    logic        head_follows;
    logic        spare_valid;
    logic        spare_mark;
    logic        spare_fco_ok;
    logic        spare_follows;
    logic        move_follows;

    assign entry_read = !fetched_valid || !spare_valid;
    assign move       = fetched_valid && !spare_valid;
    assign head       = slots[read_slot];

    // The FIFO delivers entries in the order they were written and marks
    // each one written after a refused write or a reset, which are the only
    // ways an index can be skipped. An entry without the mark follows the
    // entry read before it, so no index is compared.
    assign move_follows = !fetched.gap;

    // Entries already out of the FIFO are kept through a capture reset, as the
    // framing had taken them before the reset reached the FIFO read side.
    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            fetched_valid <= 1'b0;
            head_valid    <= 1'b0;
            spare_valid   <= 1'b0;
            write_slot    <= 1'b0;
            read_slot     <= 1'b0;
        end else begin
            if (entry_read)
                fetched_valid <= entry_valid;
            if (move)
                write_slot <= !write_slot;
            if (pop)
                read_slot <= !read_slot;

            if (pop) begin
                head_valid  <= spare_valid || move;
                spare_valid <= 1'b0;
            end else if (move) begin
                head_valid  <= 1'b1;
                spare_valid <= head_valid;
            end
        end

    always_ff @(posedge clk) begin
        if (entry_read)
            fetched <= '{entry_gap, entry_fco_ok, entry_mark, '{entry_index, entry_samples}};

        if (move)
            slots[write_slot] <= fetched.data;

        if (pop && spare_valid) begin
            head_mark    <= spare_mark;
            head_fco_ok  <= spare_fco_ok;
            head_follows <= spare_follows;
        end else if (pop || !head_valid) begin
            head_mark    <= fetched.mark;
            head_fco_ok  <= fetched.fco_ok;
            head_follows <= move_follows;
        end else if (move) begin
            spare_mark    <= fetched.mark;
            spare_fco_ok  <= fetched.fco_ok;
            spare_follows <= move_follows;
        end
    end

    // sequencer issue awaiting a marker
    logic        issue_valid;
    logic [31:0] issue_number;
    logic [AGE_BITS-1:0] issue_age;

    // pixels to report lost, oldest first
    logic [1:0]       lost_fill;
    logic [1:0][31:0] lost_numbers;
    logic             lost_write;
    logic             lost_read;
    logic [31:0]      lost_oldest;
    logic [1:0]       lost_older;
    logic             lost_down_next;

    // pixel in progress and the accepted start after it
    logic        active;
    logic [31:0] first;
    logic [11:0] position;
    logic        position_full;
    logic [11:0] elapsed;
    logic        elapsed_timeout;
    logic [31:0] number;
    logic        pending_valid;
    logic [9:0]  start_countdown;
    logic        start_hit;
    logic        pending_close;
    logic [31:0] pending_number;
    logic        last_valid;
    logic signed [12:0] start_gap;
    logic signed [13:0] spacing_next;
    logic        start_early;
    logic        expect_valid;
    logic        mark_done;
    logic [3:0]  match_wait;
    logic [STALL_BITS-1:0] stall;
    logic        stall_last;

    // chirp-end beats owed
    logic        end_up_due;
    logic        end_down_due;
    logic [31:0] end_number;
    logic [31:0] end_first;
    logic        end_lost;
    logic        end_short;
    logic        end_long;
    logic        end_truncated;

    logic        pending_in_time;
    logic        lost_ready;

    assign spacing_next    = 14'(start_gap) + 14'(start_offset);
    assign lost_oldest     = lost_numbers[lost_read];
    assign pending_in_time = pending_valid && pending_close;
    assign lost_ready      = lost_fill != 0 && !active && !end_up_due && !end_down_due
                             && (!pending_valid || lost_older[0]);

    function automatic logic [19:0] tag(logic [15:0] pixel, logic down, logic lost,
                                        logic short_tail, logic truncated);
        return {pixel, down, lost, short_tail, truncated};
    endfunction

    function automatic logic within_spacing(logic signed [13:0] spacing);
        return !spacing[13] && spacing[12:0] < MIN_SPACING;
    endfunction

    // one bit per action, at most one set in a cycle
    typedef enum {
        SEND_UP_END,
        SEND_DOWN_END,
        SEND_LOST,
        ABORT,
        DROP,
        MARK_EARLY,
        MARK_CLAIM,
        MARK_WAIT,
        MARK_UNMATCHED,
        CLOSE_NORMAL,
        CLOSE_TRUNCATED,
        CLOSE_SHORT,
        START,
        SAMPLE,
        STALL,
        ACTIONS
    } action_t;

    logic [ACTIONS-1:0] act;
    logic        broken;

    assign broken = (expect_valid && !head_follows) || !head_fco_ok || !good;

    // one action a cycle, owed chirp ends first
    always_comb begin
        act = '0;
        if (end_up_due)
            act[SEND_UP_END] = 1'b1;
        else if (end_down_due)
            act[SEND_DOWN_END] = 1'b1;
        else if (lost_ready)
            act[SEND_LOST] = 1'b1;
        else if (head_valid) begin
            if (broken) begin
                if (active || pending_valid)
                    act[ABORT] = 1'b1;
                else
                    act[DROP] = 1'b1;
            end else if (head_mark && !mark_done) begin
                if (last_valid && start_early)
                    act[MARK_EARLY] = 1'b1;
                else if (issue_valid)
                    act[MARK_CLAIM] = 1'b1;
                else if (match_wait != 4'(MATCH_WAIT))
                    act[MARK_WAIT] = 1'b1;
                else
                    act[MARK_UNMATCHED] = 1'b1;
            end else if (active && position_full) begin
                if (pending_in_time)
                    act[CLOSE_NORMAL] = 1'b1;
                else if (elapsed_timeout)
                    act[CLOSE_TRUNCATED] = 1'b1;
                else
                    act[DROP] = 1'b1;
            end else if (active && pending_valid && start_hit)
                act[CLOSE_SHORT] = 1'b1;
            else if (!active && pending_valid && start_hit)
                act[START] = 1'b1;
            else if (active)
                act[SAMPLE] = 1'b1;
            else
                act[DROP] = 1'b1;
        end else if (active || pending_valid) begin
            if (stall_last)
                act[ABORT] = 1'b1;
            else
                act[STALL] = 1'b1;
        end
    end

    assign pop = act[DROP] || act[START] || act[SAMPLE];

    // pixels that end up lost: a claimed pixel that an abort cancels, or an
    // issue that no marker takes before the next issue or the window ends
    logic        claim;
    logic        lost_pop;
    logic        lost_push;
    logic [31:0] lost_push_number;

    assign claim    = act[MARK_CLAIM];
    assign lost_pop = act[SEND_LOST] && lost_down_next;

    always_comb begin
        lost_push        = 1'b0;
        lost_push_number = '0;
        if (act[ABORT] && pending_valid) begin
            lost_push        = 1'b1;
            lost_push_number = pending_number;
        end else if (issue_valid && !claim
                     && (pixel_issue || issue_age == AGE_BITS'(MATCH_WINDOW - 1))) begin
            lost_push        = 1'b1;
            lost_push_number = issue_number;
        end
    end

    // Wide fields follow their source while nothing holds them, so that
    // their enables come from flops and not from the action decode. The
    // pixel fields are loaded while no pixel is active, which includes the
    // start, and the beat fields while no chirp end is owed, which includes
    // every action that owes one. A sample beat carries the head's samples,
    // and the samples of other cycles are not looked at.
    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            first        <= '0;
            number       <= '0;
            end_number   <= '0;
            end_first    <= '0;
            chirp_sample <= '0;
        end else begin
            if (!active) begin
                first  <= head.index;
                number <= pending_number;
            end
            if (!end_up_due && !end_down_due) begin
                end_number <= number;
                end_first  <= first;
            end
            chirp_sample <= head.samples;
        end

    // The first-sample index of a status is read only with status_valid. A
    // lost pixel's zero comes from the synchronous reset of the flops.
    always_ff @(posedge clk)
        if (act[SEND_LOST] && lost_down_next)
            status_first <= '0;
        else if (act[SEND_DOWN_END])
            status_first <= end_first;

    // framing counters in register order, lost pixels from a lost down-chirp
    // end or from the lost queue
    logic [5:0]       counted;
    logic [5:0][15:0] counts;

    assign counted = {act[SEND_DOWN_END] && end_long,
                      (act[SEND_DOWN_END] && end_lost) || (act[SEND_LOST] && lost_down_next),
                      act[MARK_UNMATCHED],
                      act[SEND_DOWN_END] && end_truncated,
                      act[SEND_DOWN_END] && end_short,
                      act[MARK_EARLY]};

    assign {long_tail_count, lost_count, unmatched_count,
            truncated_count, short_tail_count, early_count} = counts;

    // The reset and the clear are synchronous, so that they use the set and
    // reset input of the flops. An event in the cycle of a clear is counted
    // after it, as in block 0.
    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge clk)
        for (int k = 0; k < 6; k++)
            if (reset)
                counts[k] <= '0;
            else if (count_clear[k])
                counts[k] <= 16'(counted[k]);
            else
                counts[k] <= counts[k] + 16'(counted[k]);
    /* verilator lint_on SYNCASYNCNET */

    // Counters replace the 32-bit index arithmetic. An entry that reaches a
    // decision follows the entry read before it, because a gap aborts or drops
    // first, so each index distance is a count of entries read. Each flag holds
    // its compare and is updated with its counter:
    //   position_full    position == 2,048
    //   elapsed_timeout  elapsed (index minus first, at most 2,056 while active) >= 2,056
    //   start_hit        start_countdown (pending start minus index, below 1,024) == 0
    //   start_early      start_gap plus offset (index plus offset minus last start) in 0 to 2,039,
    //                    the gap held at 4,095 once no offset can bring it back into range
    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            position_full   <= 1'b0;
            elapsed         <= '0;
            elapsed_timeout <= 1'b0;
            start_countdown <= '0;
            start_hit       <= 1'b1;
            start_gap       <= '0;
            start_early     <= 1'b1;
            stall_last      <= 1'b0;
        end else begin
            if (act[START])
                position_full <= 1'b0;
            else if (act[SAMPLE])
                position_full <= position == PIXEL - 12'd1;

            if (act[START]) begin
                elapsed         <= 12'd1;
                elapsed_timeout <= 1'b0;
            end else if (pop && active) begin
                elapsed         <= elapsed + 1'b1;
                elapsed_timeout <= elapsed >= TIMEOUT - 12'd1;
            end

            if (claim) begin
                start_countdown <= offset;
                start_hit       <= offset == '0;
            end else if (pop && start_countdown != '0) begin
                start_countdown <= start_countdown - 1'b1;
                start_hit       <= start_countdown == 10'd1;
            end

            // next gap plus next offset, the offset being start_offset from the next cycle on
            if (claim) begin
                start_gap   <= -13'(offset);
                start_early <= within_spacing(14'(start_offset) - 14'(offset));
            end else if (pop && start_gap != GAP_MAX) begin
                start_gap   <= start_gap + 1'b1;
                start_early <= spacing_next == -14'sd1
                               || (within_spacing(spacing_next) && spacing_next != 14'(MIN_SPACING - 1));
            end else begin
                start_early <= within_spacing(spacing_next);
            end

            stall_last <= act[STALL] && stall == STALL_BITS'(STALL_LIMIT - 2);
        end

    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            issue_valid       <= 1'b0;
            issue_number      <= '0;
            issue_age         <= '0;
            lost_fill         <= '0;
            lost_numbers      <= '0;
            lost_write        <= 1'b0;
            lost_read         <= 1'b0;
            lost_older        <= '0;
            lost_down_next    <= 1'b0;
            active            <= 1'b0;
            position          <= '0;
            pending_valid     <= 1'b0;
            pending_close     <= 1'b0;
            pending_number    <= '0;
            last_valid        <= 1'b0;
            expect_valid      <= 1'b0;
            mark_done         <= 1'b0;
            match_wait        <= '0;
            stall             <= '0;
            end_up_due        <= 1'b0;
            end_down_due      <= 1'b0;
            end_lost          <= 1'b0;
            end_short         <= 1'b0;
            end_long          <= 1'b0;
            end_truncated     <= 1'b0;
            chirp_valid       <= 1'b0;
            chirp_last        <= 1'b0;
            chirp_index       <= '0;
            chirp_tag         <= '0;
            status_valid      <= 1'b0;
            status_pixel      <= '0;
            status_lost       <= 1'b0;
            status_short_tail <= 1'b0;
            status_truncated  <= 1'b0;
        end else begin
            chirp_valid  <= 1'b0;
            chirp_last   <= 1'b0;
            chirp_index  <= '0;
            chirp_tag    <= '0;
            status_valid <= 1'b0;

            if (pop) begin
                expect_valid <= 1'b1;
                mark_done    <= 1'b0;
                match_wait   <= '0;
            end
            if (!act[STALL])
                stall <= '0;

            unique case (1'b1)
                act[SEND_UP_END]: begin
                    chirp_valid <= 1'b1;
                    chirp_last  <= 1'b1;
                    chirp_tag   <= tag(end_number[15:0], 1'b0, end_lost, 1'b0, 1'b0);
                    end_up_due  <= 1'b0;
                end

                act[SEND_DOWN_END]: begin
                    chirp_valid       <= 1'b1;
                    chirp_last        <= 1'b1;
                    chirp_tag         <= tag(end_number[15:0], 1'b1, end_lost, end_short, end_truncated);
                    end_down_due      <= 1'b0;
                    status_valid      <= 1'b1;
                    status_pixel      <= end_number;
                    status_lost       <= end_lost;
                    status_short_tail <= end_short;
                    status_truncated  <= end_truncated;
                end

                act[SEND_LOST]: begin
                    chirp_valid    <= 1'b1;
                    chirp_last     <= 1'b1;
                    chirp_tag      <= tag(lost_oldest[15:0], lost_down_next, 1'b1, 1'b0, 1'b0);
                    lost_down_next <= !lost_down_next;
                    if (lost_down_next) begin
                        status_valid      <= 1'b1;
                        status_pixel      <= lost_oldest;
                        status_lost       <= 1'b1;
                        status_short_tail <= 1'b0;
                        status_truncated  <= 1'b0;
                    end
                end

                // index gap, frame word error, side not good or samples stopped
                act[ABORT]: begin
                    stall         <= '0;
                    active        <= 1'b0;
                    pending_valid <= 1'b0;
                    last_valid    <= 1'b0;
                    expect_valid  <= 1'b0;
                    if (active) begin
                        end_up_due    <= position < CHIRP;
                        end_down_due  <= 1'b1;
                        end_lost      <= !position_full;
                        end_short     <= 1'b0;
                        end_long      <= 1'b0;
                        end_truncated <= position_full;
                    end
                end

                act[DROP]:
                    if (broken)
                        last_valid <= 1'b0;

                act[MARK_EARLY]:
                    mark_done <= 1'b1;

                act[MARK_CLAIM]: begin
                    pending_valid  <= 1'b1;
                    pending_close  <= elapsed + 12'(offset) <= TIMEOUT;
                    pending_number <= issue_number;
                    last_valid     <= 1'b1;
                    mark_done      <= 1'b1;
                end

                act[MARK_WAIT]:
                    match_wait <= match_wait + 1'b1;

                act[MARK_UNMATCHED]:
                    mark_done <= 1'b1;

                act[CLOSE_NORMAL], act[CLOSE_TRUNCATED], act[CLOSE_SHORT]: begin
                    end_down_due  <= 1'b1;
                    end_lost      <= 1'b0;
                    end_short     <= act[CLOSE_SHORT];
                    end_long      <= act[CLOSE_SHORT] && position < PIXEL - 12'(SHORT_TAIL_MAX);
                    end_truncated <= act[CLOSE_TRUNCATED];
                    active        <= 1'b0;
                    if (act[CLOSE_TRUNCATED] && !pending_valid)
                        last_valid <= 1'b0;
                end

                act[START]: begin
                    active        <= 1'b1;
                    position      <= 12'd1;
                    pending_valid <= 1'b0;
                    chirp_valid   <= 1'b1;
                    chirp_index   <= '0;
                end

                act[SAMPLE]: begin
                    position     <= position + 1'b1;
                    chirp_valid  <= 1'b1;
                    chirp_index  <= position[9:0];
                    if (position == CHIRP - 12'd1) begin
                        end_up_due <= 1'b1;
                        end_lost   <= 1'b0;
                    end
                end

                act[STALL]:
                    stall <= stall + 1'b1;

                default: ;
            endcase

            // sequencer issues
            if (pixel_issue) begin
                issue_valid  <= 1'b1;
                issue_number <= pixel_number;
                issue_age    <= '0;
            end else if (claim) begin
                issue_valid <= 1'b0;
            end else if (issue_valid) begin
                if (issue_age == AGE_BITS'(MATCH_WINDOW - 1))
                    issue_valid <= 1'b0;
                else
                    issue_age <= issue_age + 1'b1;
            end

            // Lost queue. Every queued pixel was issued before a claimed one,
            // and one pushed later was issued after it, so the order against the
            // pending pixel is a flag set at the claim and cleared on a push.
            // The free slot takes the push number in every cycle, and only the
            // write pointer waits for a push, which keeps the action decode
            // off the enables of the slots.
            if (lost_pop || lost_fill != 2'd2)
                lost_numbers[lost_write] <= lost_push_number;
            if (lost_push && (lost_pop || lost_fill != 2'd2))
                lost_write <= !lost_write;
            if (lost_pop)
                lost_read <= !lost_read;

            if (claim)
                lost_older <= 2'b11;
            if (lost_push && lost_pop) begin
                if (lost_fill == 2'd1)
                    lost_older[0] <= 1'b0;
                else
                    lost_older <= {1'b0, lost_older[1]};
            end else if (lost_push && lost_fill != 2'd2) begin
                lost_older[lost_fill[0]] <= 1'b0;
                lost_fill <= lost_fill + 1'b1;
            end else if (lost_pop) begin
                lost_older[0] <= lost_older[1];
                lost_fill     <= lost_fill - 1'b1;
            end
        end

endmodule
