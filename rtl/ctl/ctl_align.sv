module ctl_align #(
    parameter int QUIET_LIMIT = 64
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        por_reset,
    input  logic        microsecond,

    input  logic        auto_enable,
    input  logic        realign_now,
    input  logic [7:0]  eye_min,
    input  logic [63:0] trim,
    output logic [31:0] status,
    output logic [15:0] time_us,
    output logic        clock_lost,
    output logic        frame_lost,
    output logic        good_event,
    output logic        attempt_failed,

    output logic        eclk_stop,
    output logic        clkdiv_reset,
    output logic        capture_reset,
    output logic        delay_load_n,
    output logic [8:0]  delay_move,
    output logic [8:0]  delay_direction,
    output logic        slip_request,
    input  logic        fco_lost,
    input  logic [8:0]  fco_error_count,
    input  logic        activity,
    output logic        side_good
);

    typedef enum logic [3:0] {
        MONITOR       = 4'd0,
        WAIT_CLOCK    = 4'd1,
        STOP          = 4'd2,
        DIVIDER_RESET = 4'd3,
        RESTART       = 4'd4,
        RELEASE       = 4'd5,
        SWEEP         = 4'd6,
        CENTRE        = 4'd7,
        EXTEND        = 4'd8,
        SLIP          = 4'd9,
        CHECK         = 4'd10
    } step_t;
    step_t step;

    // clock activity from the capture domain
    logic       activity_last;
    logic [6:0] quiet;
    logic       toggled;
    logic       clock_absent;

    assign toggled      = activity != activity_last;
    assign clock_absent = quiet >= 7'(QUIET_LIMIT);

    always_ff @(posedge clk or posedge reset)
        if (reset)
            activity_last <= 1'b0;
        else
            activity_last <= activity;

    // Internal counts clear through the synchronous set and reset input of
    // their flops. The reset lasts three clock edges after ctl_clk returns.
    always_ff @(posedge clk)
        if (reset || toggled || step == STOP || step == DIVIDER_RESET || step == RESTART)
            quiet <= '0;
        else if (!clock_absent)
            quiet <= quiet + 1'b1;

    // alignment kept through a ctl_clk reset
    logic [6:0]      fco_tap;
    logic [6:0]      centre;
    logic [6:0]      width;

    // sequence state
    logic [7:0]      timer;
    logic [1:0]      phase;
    logic [8:0]      count_start;
    logic [6:0]      tap;
    logic [6:0]      run_start;
    logic [7:0]      run_length;
    logic [6:0]      best_start;
    logic [7:0]      best_length;
    logic [2:0]      tries;
    logic [7:0]      failures;
    logic [1:0]      edges;
    logic [63:0]     lane_trim;
    logic [6:0]      stride;
    logic [2:0]      lane;
    logic [15:0]     elapsed;
    logic            timing;

    assign status = {failures, 1'b0, width, 1'b0, centre, step, 3'b0, side_good};

    // A data lane steps while the stride is below the centre plus its trim,
    // clamped to 0 and 127. Comparing the trim with the stride less the
    // centre gives the same steps without an adder per lane, and the last
    // stride (127) never steps.
    logic signed [7:0] offset;

    assign offset = $signed({1'b0, stride}) - $signed({1'b0, centre});

    // A window holds at most 262 FCO words (the 256-word check), so nine
    // bits of the wrapping error count tell whether it moved.
    logic measured_good;
    assign measured_good = fco_error_count == count_start;

    task automatic fail_attempt();
        attempt_failed <= 1'b1;
        capture_reset <= 1'b1;
        timer         <= '0;
        step          <= STOP;
    endtask

    logic move_last;

    // Time from the recovered clock to good, cleared where the sequence
    // below starts timing. It counts the ticks of a microsecond prescaler
    // that both sides share, so it can be one above the whole microseconds.
    logic timing_start;

    assign timing_start = (step == MONITOR && auto_enable && side_good && !clock_absent && fco_lost)
                          || (step == WAIT_CLOCK && edges == 2'd2);

    // saturating counts stop on the carry out of their increment
    logic [16:0] elapsed_next;
    logic [8:0]  failures_next;

    assign elapsed_next  = {1'b0, elapsed} + 1'b1;
    assign failures_next = {1'b0, failures} + 1'b1;

    always_ff @(posedge clk)
        if (reset || timing_start)
            elapsed <= '0;
        else if (timing && microsecond && !elapsed_next[16])
            elapsed <= elapsed_next[15:0];

    // the swept FCO tap, from the start of the sweep to its last step
    always_ff @(posedge clk)
        if (reset || (step == RELEASE && edges == 2'd2))
            tap <= '0;
        else if (step == SWEEP && phase[1])
            tap <= tap + 1'b1;

    always_ff @(posedge clk or posedge por_reset)
        if (por_reset) begin
            side_good <= 1'b0;
            fco_tap   <= '0;
            move_last <= 1'b0;
            centre    <= '0;
            width     <= '0;
            failures  <= '0;
        end else begin
            if (step == CHECK && timer == 8'd164 && measured_good)
                side_good <= 1'b1;
            else if (step != MONITOR)
                side_good <= 1'b0;

            // the FCO tap follows the delay commands, since the DELAYF cannot be read
            move_last <= delay_move[8];
            if (!delay_load_n)
                fco_tap <= '0;
            else if (delay_move[8] && !move_last)
                fco_tap <= delay_direction[8] ? fco_tap - 1'b1 : fco_tap + 1'b1;

            if (step == CENTRE && phase == 2'd0) begin
                centre <= best_start + 7'(best_length[7:1]);
                width  <= best_length[7] ? 7'd127 : best_length[6:0];
            end
            if (attempt_failed && !failures_next[8])
                failures <= failures_next[7:0];
        end

    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            step            <= MONITOR;
            eclk_stop       <= 1'b0;
            clkdiv_reset    <= 1'b0;
            capture_reset   <= 1'b0;
            delay_load_n    <= 1'b1;
            delay_move      <= '0;
            delay_direction <= '0;
            slip_request    <= 1'b0;
            timer           <= '0;
            phase           <= '0;
            count_start     <= '0;
            run_start       <= '0;
            run_length      <= '0;
            best_start      <= '0;
            best_length     <= '0;
            tries           <= '0;
            edges           <= '0;
            lane_trim       <= '0;
            stride          <= '0;
            lane            <= '0;
            timing          <= 1'b0;
            time_us         <= '0;
            clock_lost      <= 1'b0;
            frame_lost      <= 1'b0;
            good_event      <= 1'b0;
            attempt_failed  <= 1'b0;
        end else begin
            clock_lost     <= 1'b0;
            frame_lost     <= 1'b0;
            good_event     <= 1'b0;
            attempt_failed <= 1'b0;
            slip_request   <= 1'b0;
            timer          <= timer + 1'b1;

            case (step)
                MONITOR:
                    if (auto_enable && side_good && clock_absent) begin
                        clock_lost    <= 1'b1;
                        edges         <= '0;
                        step          <= WAIT_CLOCK;
                    end else if (auto_enable && side_good && fco_lost) begin
                        frame_lost    <= 1'b1;
                        capture_reset <= 1'b1;
                        timer         <= '0;
                        timing        <= 1'b1;
                        step          <= STOP;
                    end else if (auto_enable && !side_good || realign_now) begin
                        edges         <= '0;
                        step          <= WAIT_CLOCK;
                    end

                // the capture reset also stops the activity bit, so it is
                // released while the supervisor waits for the clock
                WAIT_CLOCK: begin
                    capture_reset <= 1'b0;
                    if (clock_absent)
                        edges <= '0;
                    else if (toggled && edges != 2'd3)
                        edges <= edges + 1'b1;
                    if (edges == 2'd2) begin
                        capture_reset <= 1'b1;
                        timer         <= '0;
                        timing        <= 1'b1;
                        step          <= STOP;
                    end
                end

                // ECLKSYNCB stop, CLKDIVF reset, restart, 16 cycles each
                STOP: begin
                    eclk_stop     <= 1'b1;
                    capture_reset <= 1'b1;
                    if (timer == 8'd15) begin
                        timer <= '0;
                        step  <= DIVIDER_RESET;
                    end
                end

                DIVIDER_RESET: begin
                    clkdiv_reset <= 1'b1;
                    if (timer == 8'd15) begin
                        clkdiv_reset <= 1'b0;
                        timer        <= '0;
                        step         <= RESTART;
                    end
                end

                RESTART:
                    if (timer == 8'd15) begin
                        eclk_stop     <= 1'b0;
                        capture_reset <= 1'b0;
                        edges         <= '0;
                        timer         <= '0;
                        step          <= RELEASE;
                    end

                RELEASE: begin
                    if (toggled)
                        edges <= edges + 1'b1;
                    if (edges == 2'd2) begin
                        delay_load_n <= 1'b0;
                        run_length   <= '0;
                        best_length  <= '0;
                        phase        <= 2'd0;
                        timer        <= '0;
                        step         <= SWEEP;
                    end else if (clock_absent) begin
                        edges <= '0;
                        step  <= WAIT_CLOCK;
                    end
                end

                // per tap: step (4), settle (8), count over 32 words (20),
                // read (4), and slip (12) when the pattern is not found
                SWEEP:
                    case (phase)
                        2'd0: begin
                            delay_move[8] <= tap != 0 && timer < 8'd2;
                            if (timer == 8'd3)
                                delay_load_n <= 1'b1;
                            if (timer == 8'd11)
                                count_start <= fco_error_count;
                            if (timer == 8'd35) begin
                                timer <= '0;
                                phase <= measured_good ? 2'd2 : 2'd1;
                                if (measured_good) begin
                                    if (run_length == 0)
                                        run_start <= tap;
                                    run_length <= run_length + 1'b1;
                                    if (run_length + 1'b1 > best_length) begin
                                        best_length <= run_length + 1'b1;
                                        best_start  <= run_length == 0 ? tap : run_start;
                                    end
                                end else begin
                                    run_length   <= '0;
                                    slip_request <= 1'b1;
                                end
                            end
                        end
                        2'd1:
                            if (timer == 8'd11) begin
                                timer <= '0;
                                phase <= 2'd2;
                            end
                        default: begin
                            timer <= '0;
                            phase <= 2'd0;
                            if (tap == 7'd127) begin
                                step <= EXTEND;
                                if (best_length < eye_min)
                                    fail_attempt();
                            end
                        end
                    endcase

                // the best run may have started a few taps late while the
                // sweep slipped to its pattern, so it is extended downwards
                // with the run's own slip
                EXTEND:
                    case (phase)
                        2'd0: begin
                            delay_load_n <= 1'b0;
                            if (timer == 8'd3) begin
                                delay_load_n <= 1'b1;
                                timer        <= '0;
                                tries        <= '0;
                                phase        <= 2'd1;
                            end
                        end
                        2'd1:
                            if (fco_tap != best_start) begin
                                delay_move[8] <= timer[1] == 1'b0;
                                if (timer[1:0] == 2'd3)
                                    delay_move[8] <= 1'b0;
                            end else if (timer == 8'd8) begin
                                count_start <= fco_error_count;
                            end else if (timer == 8'd32) begin
                                timer <= '0;
                                if (measured_good) begin
                                    phase <= 2'd2;
                                end else if (tries == 3'd5) begin
                                    phase <= 2'd0;
                                    step  <= CENTRE;
                                end else begin
                                    tries        <= tries + 1'b1;
                                    slip_request <= 1'b1;
                                    timer        <= 8'd232;
                                end
                            end else if (timer > 8'd32 && timer < 8'd232) begin
                                timer <= '0;
                            end
                        default: begin
                            delay_direction[8] <= 1'b1;
                            delay_move[8]      <= best_start != 0 && timer < 8'd2;
                            if (best_start == 0) begin
                                delay_direction[8] <= 1'b0;
                                timer              <= '0;
                                phase              <= 2'd0;
                                step               <= CENTRE;
                            end
                            if (timer == 8'd11)
                                count_start <= fco_error_count;
                            if (timer == 8'd35) begin
                                timer <= '0;
                                // the tap has just stepped down from best_start
                                if (measured_good) begin
                                    best_start  <= fco_tap;
                                    best_length <= best_length + 1'b1;
                                end else begin
                                    delay_direction[8] <= 1'b0;
                                    phase              <= 2'd0;
                                    step               <= CENTRE;
                                end
                            end
                        end
                    endcase

                // reload every delay, work out the lane targets one a cycle,
                // then step all lanes together, each until it reaches its own
                CENTRE:
                    case (phase)
                        2'd0: begin
                            delay_load_n <= 1'b0;
                            lane         <= '0;
                            if (timer == 8'd3) begin
                                delay_load_n <= 1'b1;
                                phase        <= 2'd1;
                            end
                        end
                        2'd1: begin
                            if (lane == 3'd0)
                                lane_trim <= trim;
                            lane <= lane + 1'b1;
                            if (lane == 3'd7) begin
                                timer  <= '0;
                                stride <= '0;
                                phase  <= 2'd2;
                            end
                        end
                        default: begin
                            for (int n = 0; n < 8; n++)
                                delay_move[n] <= timer[1] == 1'b0 && stride != 7'd127
                                                 && offset < $signed(lane_trim[8*n +: 8]);
                            delay_move[8] <= timer[1] == 1'b0 && offset < 0;
                            if (timer[1:0] == 2'd3) begin
                                stride <= stride + 1'b1;
                                if (stride == 7'd127) begin
                                    timer <= '0;
                                    phase <= 2'd0;
                                    tries <= '0;
                                    step  <= SLIP;
                                end
                            end
                        end
                    endcase

                // the FCO word at the centre, at most five slips
                SLIP: begin
                    if (timer == 8'd8)
                        count_start <= fco_error_count;
                    if (timer == 8'd32) begin
                        timer <= '0;
                        if (measured_good) begin
                            step <= CHECK;
                        end else if (tries == 3'd5) begin
                            fail_attempt();
                        end else begin
                            // the timer wraps to 0 after the 24 cycles that a slip needs
                            tries        <= tries + 1'b1;
                            slip_request <= 1'b1;
                            timer        <= 8'd232;
                        end
                    end
                end

                // 256 words without an error
                CHECK: begin
                    if (timer == 8'd0)
                        count_start <= fco_error_count;
                    if (timer == 8'd164) begin
                        if (measured_good) begin
                            good_event <= 1'b1;
                            timing     <= 1'b0;
                            time_us    <= elapsed;
                            step       <= MONITOR;
                        end else begin
                            fail_attempt();
                        end
                    end
                end

                default:
                    step <= MONITOR;
            endcase

            // a clock that goes away during the sequence sends it back
            if (clock_absent && step >= SWEEP) begin
                delay_move      <= '0;
                delay_direction <= '0;
                edges      <= '0;
                step       <= WAIT_CLOCK;
            end
        end

endmodule
