`timescale 1ns / 1ps

// ctl_clk side of one capture unit as the supervisor sees it: delay taps,
// word slip and a frame word that is right only inside the eye
module tb_capture_stub #(
    parameter int BIT_TAPS = 83,
    parameter real ADC_PERIOD = 8.333
) (
    input  logic        ctl_clk,
    input  logic        ctl_reset,
    input  logic        eclk_stop,
    input  logic        clkdiv_reset,
    input  logic        capture_reset,
    input  logic        delay_load_n,
    input  logic [8:0]  delay_move,
    input  logic [8:0]  delay_direction,
    output logic [8:0]  delay_cflag,
    input  logic        slip_request,
    input  logic [7:0]  fco_error_limit,
    output logic        fco_aligned,
    output logic        fco_lost,
    output logic [15:0] fco_error_count,
    output logic        activity
);

    // controls for the test
    logic dco_present = 1;
    int eye_low = 20;
    int eye_high = 70;
    int good_slip = 3;
    logic break_word = 0;

    int taps [9];
    int steps [9];
    int slip = 0;
    int moves = 0;
    int loads = 0;
    int divider_resets = 0;
    int clock_stops = 0;
    int capture_resets = 0;
    int slips_requested = 0;
    int slips_taken = 0;
    logic [8:0] move_seen = 0;

    initial foreach (taps[k]) taps[k] = 0;
    initial foreach (steps[k]) steps[k] = 0;

    // adc clock from the dco while the edge clock runs
    logic adc_clk = 0;
    logic [6:0] adc_count = 0;
    always begin
        #(ADC_PERIOD / 2);
        if (dco_present && !eclk_stop) adc_clk = ~adc_clk;
    end
    // the capture reset clears the activity counter, as in the capture unit
    always @(posedge adc_clk or posedge clkdiv_reset or posedge capture_reset)
        if (clkdiv_reset || capture_reset) adc_count <= 0;
        else adc_count <= adc_count + 1;

    // activity as the capture unit gives it: counter bit 6 through two flops
    logic [1:0] activity_sync = 0;
    always @(posedge ctl_clk) activity_sync <= {activity_sync[0], adc_count[6]};
    assign activity = activity_sync[1];

    // delay lines
    always @(posedge ctl_clk) begin
        if (!delay_load_n) begin
            foreach (taps[k]) taps[k] = 0;
            foreach (steps[k]) steps[k] = 0;
            loads++;
        end else begin
            for (int k = 0; k < 9; k++) begin
                if (delay_move[k] && !move_seen[k]) begin
                    moves++;
                    steps[k]++;
                    if (!delay_direction[k] && taps[k] < 127) taps[k]++;
                    else if (delay_direction[k] && taps[k] > 0) taps[k]--;
                end
            end
        end
        move_seen <= delay_move;
        for (int k = 0; k < 9; k++)
            delay_cflag[k] <= taps[k] == 0 || taps[k] == 127;
    end

    always @(posedge clkdiv_reset) divider_resets++;
    always @(posedge eclk_stop) clock_stops++;
    always @(posedge capture_reset) capture_resets++;

    // slip through the crossing and reset of the capture unit
    logic adc_reset;
    logic slip_pulse;

    reset_sync adc_reset_sync (.clk(adc_clk), .reset_in(capture_reset | clkdiv_reset), .reset_out(adc_reset));

    pulse_sync slip_sync (
        .source_clk(ctl_clk), .source_reset(ctl_reset), .pulse_in(slip_request),
        .target_clk(adc_clk), .target_reset(adc_reset), .pulse_out(slip_pulse));

    always @(posedge ctl_clk)
        if (slip_request && !ctl_reset) slips_requested++;

    always @(posedge adc_clk)
        if (slip_pulse) begin
            slips_taken++;
            slip = (slip + 1) % 6;
        end

    // frame word: eye k spans eye_low..eye_high shifted by k bit times and
    // needs slip good_slip + k
    function automatic logic word_right();
        int tap;
        int eye;
        tap = taps[8];
        for (eye = -2; eye <= 2; eye++)
            if (tap >= eye_low + eye * BIT_TAPS && tap <= eye_high + eye * BIT_TAPS)
                return slip == ((good_slip + eye) % 6 + 6) % 6;
        return 0;
    endfunction

    logic running;
    assign running = dco_present && !eclk_stop && !clkdiv_reset && !capture_reset;

    int bad_run = 0;
    logic [15:0] errors = 0;
    logic right_now;
    always @(posedge ctl_clk) begin
        right_now = running && word_right() && !break_word;
        if (running && !right_now) begin
            errors <= errors + 16'd2;
            bad_run = bad_run + 2;
        end else if (running) begin
            bad_run = 0;
        end
        fco_aligned <= right_now;
        fco_lost <= running && bad_run > fco_error_limit;
        fco_error_count <= errors;
    end

endmodule
