module capture_side #(
    parameter int STROBE_FILTER = 4
) (
    input  logic        dco,
    input  logic        fco,
    input  logic [7:0]  data_lanes,
    input  logic        pixel_strobe,

    output logic        adc_clk,
    input  logic        capture_reset,
    output logic        adc_reset,
    output logic        capture_event,

    input  logic        reg_valid,
    input  logic        reg_write,
    input  logic [11:0] reg_address,
    // any write clears a counter, so the write data are not decoded
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        reg_ready,
    output logic [31:0] reg_rdata,

    input  logic        ctl_clk,
    input  logic        ctl_reset,
    input  logic        eclk_stop,
    input  logic        clkdiv_reset,
    input  logic        delay_load_n,
    input  logic [8:0]  delay_move,
    input  logic [8:0]  delay_direction,
    output logic [8:0]  delay_cflag,
    input  logic        slip_request,
    input  logic [7:0]  fco_error_limit,
    output logic        fco_aligned,
    output logic        fco_lost,
    output logic [15:0] fco_error_count,
    output logic        activity,

    input  logic        dp_clk,
    input  logic        dp_reset,
    input  logic [9:0]  start_offset,
    input  logic        side_good,
    input  logic        pixel_issue,
    input  logic [31:0] pixel_number,
    input  logic [5:0]  framing_clear,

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

    output logic [15:0] early_count,
    output logic [15:0] short_tail_count,
    output logic [15:0] long_tail_count,
    output logic [15:0] truncated_count,
    output logic [15:0] unmatched_count,
    output logic [15:0] lost_count
);

    localparam logic [5:0] FCO_WORD = 6'b111000;

    // pins, delays and X2 gearing
    logic [8:0][3:0] lane_bits;

    capture_phy phy (
        .dco             (dco),
        .fco             (fco),
        .data_lanes      (data_lanes),
        .eclk_stop       (eclk_stop),
        .clkdiv_reset    (clkdiv_reset),
        .delay_load_n    (delay_load_n),
        .delay_move      (delay_move),
        .delay_direction (delay_direction),
        .delay_cflag     (delay_cflag),
        .adc_clk         (adc_clk),
        .lane_bits       (lane_bits)
    );

    reset_sync adc_reset_sync (
        .clk       (adc_clk),
        .reset_in  (capture_reset | clkdiv_reset),
        .reset_out (adc_reset)
    );

    // word slip from the supervisor
    logic slip;

    pulse_sync slip_sync (
        .source_clk   (ctl_clk),
        .source_reset (ctl_reset),
        .pulse_in     (slip_request),
        .target_clk   (adc_clk),
        .target_reset (adc_reset),
        .pulse_out    (slip)
    );

    // gearbox
    logic            word_valid;
    logic [8:0][5:0] words;

    capture_gearbox #(.LANES(9)) gearbox (
        .clk        (adc_clk),
        .reset      (adc_reset),
        .slip       (slip),
        .lane_bits  (lane_bits),
        .word_valid (word_valid),
        .words      (words)
    );

    // samples, frame word check and strobe marker
    logic        strobe;
    logic [2:0]  strobe_run;
    logic        sample_valid;
    logic [47:0] samples;
    logic        sample_fco_ok;
    logic        sample_mark;
    logic [31:0] sample_index;
    logic [31:0] next_index;
    logic [7:0]  bad_run;
    logic        bad_streak;
    logic        streak_start;
    logic [15:0] error_binary;
    logic [15:0] error_gray;
    logic [6:0]  activity_count;
    logic        word_ok;
    logic [15:0] glitch_count;
    logic        glitch_clear;
    logic        glitch_seen;

    // The strobe synchronizer leaves reset high and the filter counter full, so
    // a strobe that is already high when the capture reset ends is neither
    // marked nor counted as a glitch: the filter counts only after the pin has
    // been low.
    sync_2ff #(.RESET_VALUE(1'b1)) strobe_sync (.clk(adc_clk), .reset(adc_reset), .in(pixel_strobe), .out(strobe));

    assign word_ok      = words[8] == FCO_WORD;
    assign glitch_seen  = word_valid && !strobe && strobe_run != '0 && strobe_run != 3'(STROBE_FILTER);
    assign glitch_clear = reg_valid && reg_write && reg_address == 12'h002;

    always_ff @(posedge adc_clk or posedge adc_reset)
        if (adc_reset) begin
            strobe_run     <= 3'(STROBE_FILTER);
            sample_valid   <= 1'b0;
            samples        <= '0;
            sample_fco_ok  <= 1'b0;
            sample_mark    <= 1'b0;
            sample_index   <= '0;
            next_index     <= '0;
            bad_run        <= '0;
            bad_streak     <= 1'b0;
            streak_start   <= 1'b0;
            error_binary   <= '0;
            error_gray     <= '0;
            activity_count <= '0;
        end else begin
            activity_count <= activity_count + 1'b1;
            sample_valid   <= word_valid;
            streak_start   <= 1'b0;
            if (word_valid) begin
                for (int channel = 0; channel < 4; channel++)
                    samples[12*channel +: 12] <= {words[2*channel], words[2*channel+1]};
                sample_fco_ok <= word_ok;
                sample_index  <= next_index;
                next_index    <= next_index + 1'b1;

                // the strobe is sampled once a sample and marked after STROBE_FILTER high samples
                sample_mark <= strobe && strobe_run == 3'(STROBE_FILTER - 1);
                if (!strobe)
                    strobe_run <= '0;
                else if (strobe_run != 3'(STROBE_FILTER))
                    strobe_run <= strobe_run + 1'b1;

                if (word_ok) begin
                    bad_run <= '0;
                end else begin
                    error_binary <= error_binary + 1'b1;
                    error_gray   <= (error_binary + 1'b1) ^ ((error_binary + 1'b1) >> 1);
                    if (bad_run != 8'hff)
                        bad_run <= bad_run + 1'b1;
                end
                bad_streak   <= !word_ok && bad_run >= fco_error_limit;
                streak_start <= !word_ok && bad_run >= fco_error_limit && !bad_streak;
            end
        end

    // status towards the supervisor
    logic [15:0] error_gray_ctl;

    logic streak_level;
    logic streak_seen;

    sync_2ff #(.WIDTH(3)) status_sync (
        .clk   (ctl_clk),
        .reset (ctl_reset),
        .in    ({sample_fco_ok, bad_streak, activity_count[6]}),
        .out   ({fco_aligned, streak_level, activity})
    );

    // A run of exactly limit + 1 wrong words holds bad_streak for one sample
    // instant, shorter than a ctl_clk cycle, so its start also crosses as a
    // toggle. The level still reports a run that began during a ctl_clk reset.
    pulse_sync streak_sync (
        .source_clk   (adc_clk),
        .source_reset (adc_reset),
        .pulse_in     (streak_start),
        .target_clk   (ctl_clk),
        .target_reset (ctl_reset),
        .pulse_out    (streak_seen)
    );

    assign fco_lost = streak_seen || streak_level;

    sync_2ff #(.WIDTH(16)) error_sync (
        .clk   (ctl_clk),
        .reset (ctl_reset),
        .in    (error_gray),
        .out   (error_gray_ctl)
    );

    always_comb
        for (int bit_index = 0; bit_index < 16; bit_index++)
            fco_error_count[bit_index] = ^(error_gray_ctl >> bit_index);

    // sample FIFO into dp_clk
    logic        fifo_full;
    logic        fifo_empty;
    logic        fifo_read;
    logic [82:0] fifo_entry;
    logic        sample_gap;

    // An entry written after a refused write or a reset does not follow the
    // entry before it. A reset of the FIFO from either side shows full here
    // for several cycles, so an entry lost to it is always followed by a gap.
    always_ff @(posedge adc_clk or posedge adc_reset)
        if (adc_reset)
            sample_gap <= 1'b1;
        else if (sample_valid)
            sample_gap <= fifo_full;

    async_fifo #(.WIDTH(83), .ADDRESS_BITS(4)) sample_fifo (
        .write_clk    (adc_clk),
        .write_reset  (adc_reset),
        .write_enable (sample_valid),
        .write_data   ({sample_gap, sample_fco_ok, sample_mark, sample_index, samples}),
        .write_full   (fifo_full),
        .read_clk     (dp_clk),
        .read_reset   (dp_reset),
        .read_enable  (fifo_read),
        .read_data    (fifo_entry),
        .read_empty   (fifo_empty),
        .read_in_reset()
    );

    // block 4 or 5 registers
    logic [15:0] overflow_count;
    logic        overflow_seen;
    logic        overflow_clear;

    assign overflow_seen  = sample_valid && fifo_full;
    assign overflow_clear = reg_valid && reg_write && reg_address == 12'h001;
    assign reg_ready      = 1'b1;

    always_ff @(posedge adc_clk or posedge adc_reset)
        if (adc_reset)
            capture_event <= 1'b0;
        else
            capture_event <= overflow_seen || glitch_seen;

    // Both counters saturate on the carry out of their increment. Their
    // reset and clear are synchronous, so that they use the set and reset
    // input of the flops. The domain reset lasts three clock edges after a
    // stopped clock returns, so they are cleared.
    logic [16:0] overflow_next;
    logic [16:0] glitch_next;

    assign overflow_next = {1'b0, overflow_count} + 1'b1;
    assign glitch_next   = {1'b0, glitch_count} + 1'b1;

    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge adc_clk) begin
        if (adc_reset || overflow_clear)
            overflow_count <= '0;
        else if (overflow_seen && !overflow_next[16])
            overflow_count <= overflow_next[15:0];
        if (adc_reset || glitch_clear)
            glitch_count <= '0;
        else if (glitch_seen && !glitch_next[16])
            glitch_count <= glitch_next[15:0];
    end

    // read flops per register, zero outside the cycle after their read
    logic [31:0] index_rdata;
    logic [15:0] overflow_rdata;
    logic [15:0] glitch_rdata;

    always_ff @(posedge adc_clk) begin
        if (adc_reset || !reg_valid || reg_address != 12'h000)
            index_rdata <= '0;
        else
            index_rdata <= sample_index;
        if (adc_reset || !reg_valid || reg_address != 12'h001)
            overflow_rdata <= '0;
        else
            overflow_rdata <= overflow_count;
        if (adc_reset || !reg_valid || reg_address != 12'h002)
            glitch_rdata <= '0;
        else
            glitch_rdata <= glitch_count;
    end

    /* verilator lint_on SYNCASYNCNET */

    assign reg_rdata = index_rdata | 32'(overflow_rdata) | 32'(glitch_rdata);

    // pixel framing
    pixel_framing framing (
        .clk               (dp_clk),
        .reset             (dp_reset),
        .entry_valid       (!fifo_empty),
        .entry_gap         (fifo_entry[82]),
        .entry_fco_ok      (fifo_entry[81]),
        .entry_mark        (fifo_entry[80]),
        .entry_index       (fifo_entry[79:48]),
        .entry_samples     (fifo_entry[47:0]),
        .entry_read        (fifo_read),
        .start_offset      (start_offset),
        .side_good         (side_good),
        .pixel_issue       (pixel_issue),
        .pixel_number      (pixel_number),
        .chirp_valid       (chirp_valid),
        .chirp_last        (chirp_last),
        .chirp_sample      (chirp_sample),
        .chirp_index       (chirp_index),
        .chirp_tag         (chirp_tag),
        .status_valid      (status_valid),
        .status_pixel      (status_pixel),
        .status_first      (status_first),
        .status_lost       (status_lost),
        .status_short_tail (status_short_tail),
        .status_truncated  (status_truncated),
        .count_clear       (framing_clear),
        .early_count       (early_count),
        .short_tail_count  (short_tail_count),
        .long_tail_count   (long_tail_count),
        .truncated_count   (truncated_count),
        .unmatched_count   (unmatched_count),
        .lost_count        (lost_count)
    );

endmodule
