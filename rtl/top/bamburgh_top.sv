module bamburgh_top #(
    // the pairing arbiters alone exceed the device, so the synthesis in CI leaves them out
    parameter bit WITH_PAIRING = 1'b1
) (
    input  logic       REF_CLK,
    input  logic       RESET_N,

    input  logic       ADC_L_DCO_P,
    input  logic       ADC_L_FCO_P,
    input  logic [7:0] ADC_L_D_P,
    input  logic       ADC_R_DCO_P,
    input  logic       ADC_R_FCO_P,
    input  logic [7:0] ADC_R_D_P,

    input  logic [15:0] ANGLE,
    input  logic        PIXEL_STROBE,

    input  logic       SCK,
    input  logic       CS_N,
    input  logic       MOSI,
    output wire        MISO,
    output logic       IRQ_N,

    output logic       FLASH_CS_N,
    inout  wire  [3:0] FLASH_D,

    output logic       TXC,
    output logic       TX_CTL,
    output logic [3:0] TXD,
    output logic       PHY_RESET_N
);

    // PLL A: 25 MHz / 5 x 24, VCO 720 MHz, dp_clk / 6, pt_clk / 8
    logic dp_clk;
    logic pt_clk;
    logic lock_a;

    EHXPLLL #(
        .CLKI_DIV(5), .CLKFB_DIV(24), .CLKOP_DIV(6), .CLKOS_DIV(8),
        .CLKOP_ENABLE("ENABLED"), .CLKOS_ENABLE("ENABLED"),
        .CLKOP_CPHASE(5), .CLKOS_CPHASE(7), .FEEDBK_PATH("CLKOP")
    ) pll_a (
        .CLKI(REF_CLK), .CLKFB(dp_clk),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(dp_clk), .CLKOS(pt_clk), .CLKOS2(), .CLKOS3(),
        .LOCK(lock_a), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // PLL B: 25 MHz x 5, VCO 750 MHz, mac_clk / 6, mac_txc / 6 at 90 degrees, ctl_clk / 15
    logic mac_clk;
    logic mac_txc;
    logic ctl_clk;
    logic lock_b;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(6), .CLKOS_DIV(6), .CLKOS2_DIV(15),
        .CLKOP_ENABLE("ENABLED"), .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED"),
        .CLKOP_CPHASE(5), .CLKOS_CPHASE(6), .CLKOS_FPHASE(4), .CLKOS2_CPHASE(14),
        .FEEDBK_PATH("CLKOP")
    ) pll_b (
        .CLKI(REF_CLK), .CLKFB(mac_clk),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b0),
        .CLKOP(mac_clk), .CLKOS(mac_txc), .CLKOS2(ctl_clk), .CLKOS3(),
        .LOCK(lock_b), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // domain resets; soft resets and the capture resets come from control
    logic       board_reset;
    logic       ctl_reset;
    logic       ctl_por;
    logic       dp_reset;
    logic       dp_por;
    logic       pt_reset;
    logic       mac_reset;
    logic       ctl_soft_reset;
    logic [5:1] soft_reset;

    assign board_reset = !RESET_N;

    reset_sync ctl_reset_sync (.clk(ctl_clk), .reset_in(board_reset | !lock_b | ctl_soft_reset), .reset_out(ctl_reset));
    reset_sync ctl_por_sync   (.clk(ctl_clk), .reset_in(board_reset), .reset_out(ctl_por));
    reset_sync dp_reset_sync  (.clk(dp_clk),  .reset_in(board_reset | !lock_a | soft_reset[1]), .reset_out(dp_reset));
    reset_sync dp_por_sync    (.clk(dp_clk),  .reset_in(board_reset), .reset_out(dp_por));
    reset_sync pt_reset_sync  (.clk(pt_clk),  .reset_in(board_reset | !lock_a | soft_reset[2]), .reset_out(pt_reset));
    reset_sync mac_reset_sync (.clk(mac_clk), .reset_in(board_reset | !lock_b | soft_reset[3]), .reset_out(mac_reset));

    // control: SPI, register bus, flash, health and the alignment supervisor
    logic [5:1]       hs_req;
    logic [5:1]       hs_clear;
    logic [5:1]       hs_write;
    logic [5:1][11:0] hs_address;
    logic [5:1][31:0] hs_wdata;
    logic [5:1]       hs_ack;
    logic [5:1][31:0] hs_rdata;
    logic [5:1]       hs_alive;
    logic [5:1]       domain_clk;
    logic [5:1]       domain_reset;
    logic [5:1]       domain_event;

    logic       spi_miso;
    logic       spi_miso_oe;
    logic       flash_clock;
    logic       flash_clock_off;
    logic [3:0] flash_out;
    logic [3:0] flash_drive;

    logic       left_eclk_stop, right_eclk_stop;
    logic       left_clkdiv_reset, right_clkdiv_reset;
    logic       left_capture_reset, right_capture_reset;
    logic       left_delay_load_n, right_delay_load_n;
    logic [8:0] left_delay_move, right_delay_move;
    logic [8:0] left_delay_direction, right_delay_direction;
    logic       left_slip_request, right_slip_request;
    logic [7:0] left_fco_error_limit, right_fco_error_limit;
    logic       left_fco_lost, right_fco_lost;
    logic [15:0] left_fco_error_count, right_fco_error_count;
    logic       left_activity, right_activity;
    logic       left_good, right_good;

    logic adc_l_clk;
    logic adc_r_clk;
    logic adc_l_reset;
    logic adc_r_reset;

    assign domain_clk   = {adc_r_clk, adc_l_clk, mac_clk, pt_clk, dp_clk};
    assign domain_reset = {adc_r_reset, adc_l_reset, mac_reset, pt_reset, dp_reset};

    ctl_top control (
        .ctl_clk               (ctl_clk),
        .ctl_reset             (ctl_reset),
        .por_reset             (ctl_por),
        .ctl_soft_reset        (ctl_soft_reset),
        .spi_sck               (SCK),
        .spi_cs_n              (CS_N),
        .spi_mosi              (MOSI),
        .spi_miso              (spi_miso),
        .spi_miso_oe           (spi_miso_oe),
        .irq_n                 (IRQ_N),
        .phy_reset_n           (PHY_RESET_N),
        .hs_req                (hs_req),
        .hs_clear              (hs_clear),
        .hs_write              (hs_write),
        .hs_address            (hs_address),
        .hs_wdata              (hs_wdata),
        .hs_ack                (hs_ack),
        .hs_rdata              (hs_rdata),
        .hs_alive              (hs_alive),
        .domain_clk            (domain_clk),
        .domain_reset          (domain_reset),
        .domain_event          (domain_event),
        .soft_reset            (soft_reset),
        .pll_a_lock            (lock_a),
        .pll_b_lock            (lock_b),
        .flash_clk             (flash_clock),
        .flash_clk_ts          (flash_clock_off),
        .flash_cs_n            (FLASH_CS_N),
        .flash_d_out           (flash_out),
        .flash_d_oe            (flash_drive),
        .flash_d_in            (FLASH_D),
        .left_eclk_stop        (left_eclk_stop),
        .left_clkdiv_reset     (left_clkdiv_reset),
        .left_capture_reset    (left_capture_reset),
        .left_delay_load_n     (left_delay_load_n),
        .left_delay_move       (left_delay_move),
        .left_delay_direction  (left_delay_direction),
        .left_slip_request     (left_slip_request),
        .left_fco_error_limit  (left_fco_error_limit),
        .left_fco_lost         (left_fco_lost),
        .left_fco_error_count  (left_fco_error_count),
        .left_activity         (left_activity),
        .left_side_good        (left_good),
        .right_eclk_stop       (right_eclk_stop),
        .right_clkdiv_reset    (right_clkdiv_reset),
        .right_capture_reset   (right_capture_reset),
        .right_delay_load_n    (right_delay_load_n),
        .right_delay_move      (right_delay_move),
        .right_delay_direction (right_delay_direction),
        .right_slip_request    (right_slip_request),
        .right_fco_error_limit (right_fco_error_limit),
        .right_fco_lost        (right_fco_lost),
        .right_fco_error_count (right_fco_error_count),
        .right_activity        (right_activity),
        .right_side_good       (right_good)
    );

    // register channel responders, one per block
    logic [5:1]       reg_valid;
    logic [5:1]       reg_write;
    logic [5:1][11:0] reg_address;
    logic [5:1][31:0] reg_wdata;
    logic [5:1]       reg_ready;
    logic [5:1][31:0] reg_rdata;

    for (genvar block = 1; block <= 5; block++) begin : channels
        ctl_hs_slave responder (
            .clk         (domain_clk[block]),
            .reset       (domain_reset[block]),
            .hs_req      (hs_req[block]),
            .hs_clear    (hs_clear[block]),
            .hs_write    (hs_write[block]),
            .hs_address  (hs_address[block]),
            .hs_wdata    (hs_wdata[block]),
            .hs_ack      (hs_ack[block]),
            .hs_rdata    (hs_rdata[block]),
            .hs_alive    (hs_alive[block]),
            .reg_valid   (reg_valid[block]),
            .reg_write   (reg_write[block]),
            .reg_address (reg_address[block]),
            .reg_wdata   (reg_wdata[block]),
            .reg_ready   (reg_ready[block]),
            .reg_rdata   (reg_rdata[block])
        );
    end

    // capture sides, blocks 4 and 5
    logic [31:0] pixel_number;
    logic [15:0] scan_number;
    logic        pixel_issue;
    logic [9:0]  left_offset;
    logic [9:0]  right_offset;

    assign pixel_number = 32'(scan_number);

    logic        left_valid, right_valid;
    logic        left_last, right_last;
    logic [47:0] left_sample, right_sample;
    logic [9:0]  left_index, right_index;
    logic [19:0] left_tag, right_tag;

    logic             left_status_valid, right_status_valid;
    logic [31:0]      left_status_pixel, right_status_pixel;
    logic [31:0]      left_status_first, right_status_first;
    logic             left_status_lost, right_status_lost;
    logic             left_status_short, right_status_short;
    logic             left_status_truncated, right_status_truncated;
    logic [5:0][15:0] left_counts, right_counts;
    logic [5:0]       left_clear, right_clear;

    capture_side left (
        .dco               (ADC_L_DCO_P),
        .fco               (ADC_L_FCO_P),
        .data_lanes        (ADC_L_D_P),
        .pixel_strobe      (PIXEL_STROBE),
        .adc_clk           (adc_l_clk),
        .capture_reset     (board_reset | soft_reset[4] | left_capture_reset),
        .adc_reset         (adc_l_reset),
        .capture_event     (domain_event[4]),
        .reg_valid         (reg_valid[4]),
        .reg_write         (reg_write[4]),
        .reg_address       (reg_address[4]),
        .reg_wdata         (reg_wdata[4]),
        .reg_ready         (reg_ready[4]),
        .reg_rdata         (reg_rdata[4]),
        .ctl_clk           (ctl_clk),
        .ctl_reset         (ctl_reset),
        .eclk_stop         (left_eclk_stop),
        .clkdiv_reset      (left_clkdiv_reset),
        .delay_load_n      (left_delay_load_n),
        .delay_move        (left_delay_move),
        .delay_direction   (left_delay_direction),
        .delay_cflag       (),
        .slip_request      (left_slip_request),
        .fco_error_limit   (left_fco_error_limit),
        .fco_aligned       (),
        .fco_lost          (left_fco_lost),
        .fco_error_count   (left_fco_error_count),
        .activity          (left_activity),
        .dp_clk            (dp_clk),
        .dp_reset          (dp_reset),
        .start_offset      (left_offset),
        .side_good         (left_good),
        .pixel_issue       (pixel_issue),
        .pixel_number      (pixel_number),
        .framing_clear     (left_clear),
        .chirp_valid       (left_valid),
        .chirp_last        (left_last),
        .chirp_sample      (left_sample),
        .chirp_index       (left_index),
        .chirp_tag         (left_tag),
        .status_valid      (left_status_valid),
        .status_pixel      (left_status_pixel),
        .status_first      (left_status_first),
        .status_lost       (left_status_lost),
        .status_short_tail (left_status_short),
        .status_truncated  (left_status_truncated),
        .early_count       (left_counts[0]),
        .short_tail_count  (left_counts[1]),
        .truncated_count   (left_counts[2]),
        .unmatched_count   (left_counts[3]),
        .lost_count        (left_counts[4]),
        .long_tail_count   (left_counts[5])
    );

    capture_side right (
        .dco               (ADC_R_DCO_P),
        .fco               (ADC_R_FCO_P),
        .data_lanes        (ADC_R_D_P),
        .pixel_strobe      (PIXEL_STROBE),
        .adc_clk           (adc_r_clk),
        .capture_reset     (board_reset | soft_reset[5] | right_capture_reset),
        .adc_reset         (adc_r_reset),
        .capture_event     (domain_event[5]),
        .reg_valid         (reg_valid[5]),
        .reg_write         (reg_write[5]),
        .reg_address       (reg_address[5]),
        .reg_wdata         (reg_wdata[5]),
        .reg_ready         (reg_ready[5]),
        .reg_rdata         (reg_rdata[5]),
        .ctl_clk           (ctl_clk),
        .ctl_reset         (ctl_reset),
        .eclk_stop         (right_eclk_stop),
        .clkdiv_reset      (right_clkdiv_reset),
        .delay_load_n      (right_delay_load_n),
        .delay_move        (right_delay_move),
        .delay_direction   (right_delay_direction),
        .delay_cflag       (),
        .slip_request      (right_slip_request),
        .fco_error_limit   (right_fco_error_limit),
        .fco_aligned       (),
        .fco_lost          (right_fco_lost),
        .fco_error_count   (right_fco_error_count),
        .activity          (right_activity),
        .dp_clk            (dp_clk),
        .dp_reset          (dp_reset),
        .start_offset      (right_offset),
        .side_good         (right_good),
        .pixel_issue       (pixel_issue),
        .pixel_number      (pixel_number),
        .framing_clear     (right_clear),
        .chirp_valid       (right_valid),
        .chirp_last        (right_last),
        .chirp_sample      (right_sample),
        .chirp_index       (right_index),
        .chirp_tag         (right_tag),
        .status_valid      (right_status_valid),
        .status_pixel      (right_status_pixel),
        .status_first      (right_status_first),
        .status_lost       (right_status_lost),
        .status_short_tail (right_status_short),
        .status_truncated  (right_status_truncated),
        .early_count       (right_counts[0]),
        .short_tail_count  (right_counts[1]),
        .truncated_count   (right_counts[2]),
        .unmatched_count   (right_counts[3]),
        .lost_count        (right_counts[4]),
        .long_tail_count   (right_counts[5])
    );

    // scanner port and pixel sequencer
    logic         scan_reg_valid;
    logic [31:0]  scan_rdata;
    logic         record_valid;
    logic [191:0] record;
    logic         record_full;
    logic         lost_event;

    ctl_scan sequencer (
        .clk                     (dp_clk),
        .reset                   (dp_reset),
        .por_reset               (dp_por),
        .pixel_strobe_pin        (PIXEL_STROBE),
        .angle_pin               (ANGLE),
        .pll_b_lock              (lock_b),
        .pixel_issue             (pixel_issue),
        .pixel_number            (scan_number),
        .left_offset             (left_offset),
        .right_offset            (right_offset),
        .left_status_valid       (left_status_valid),
        .left_status_pixel       (left_status_pixel[15:0]),
        .left_status_first       (left_status_first),
        .left_status_lost        (left_status_lost),
        .left_status_short_tail  (left_status_short),
        .left_status_truncated   (left_status_truncated),
        .right_status_valid      (right_status_valid),
        .right_status_pixel      (right_status_pixel[15:0]),
        .right_status_first      (right_status_first),
        .right_status_lost       (right_status_lost),
        .right_status_short_tail (right_status_short),
        .right_status_truncated  (right_status_truncated),
        .left_counts             (left_counts),
        .right_counts            (right_counts),
        .left_clear              (left_clear),
        .right_clear             (right_clear),
        .record_valid            (record_valid),
        .record                  (record),
        .record_full             (record_full),
        .lost_event              (lost_event),
        .reg_valid               (scan_reg_valid),
        .reg_write               (reg_write[1]),
        .reg_address             (reg_address[1][4:0]),
        .reg_wdata               (reg_wdata[1]),
        .reg_rdata               (scan_rdata)
    );

    // engines and CFARs, beams 0 to 3 on the left side and 4 to 7 on the right
    logic [7:0]       candidate_valid;
    logic [7:0]       candidate_ready;
    logic [7:0][43:0] candidate_word;
    logic [7:0]       engine_overrun;
    logic [7:0]       engine_queue_overflow;
    logic [7:0][15:0] dropped_spectra;
    logic [7:0][15:0] dropped_lists;

    // CFAR settings, block 1 0x100 to 0x103
    logic [4:0] ref_cells;
    logic [2:0] guard_cells;
    logic [1:0] alpha_mantissa;
    logic [2:0] alpha_exponent;
    logic [1:0] low_alpha_mantissa;
    logic [2:0] low_alpha_exponent;
    logic [8:0] search_first;
    logic [8:0] search_last;
    logic [8:0] low_last;

    for (genvar beam = 0; beam < 8; beam++) begin : beams
        localparam int CHANNEL = beam % 4;

        logic        spectrum_valid;
        logic        spectrum_last;
        logic [7:0]  spectrum_bin;
        logic [35:0] spectrum_power_low;
        logic [35:0] spectrum_power_high;
        logic [19:0] spectrum_tag;

        fft_engine engine (
            .clk            (dp_clk),
            .reset          (dp_reset),
            .in_valid       (beam < 4 ? left_valid : right_valid),
            .in_last        (beam < 4 ? left_last : right_last),
            .in_sample      (beam < 4 ? left_sample[12*CHANNEL +: 12] : right_sample[12*CHANNEL +: 12]),
            .in_index       (beam < 4 ? left_index : right_index),
            .in_tag         (beam < 4 ? left_tag : right_tag),
            .out_valid      (spectrum_valid),
            .out_last       (spectrum_last),
            .out_bin        (spectrum_bin),
            .out_power_low  (spectrum_power_low),
            .out_power_high (spectrum_power_high),
            .out_tag        (spectrum_tag),
            .overrun        (engine_overrun[beam]),
            .queue_overflow (engine_queue_overflow[beam])
        );

        cfar #(.BEAM(3'(beam))) detector (
            .clk                 (dp_clk),
            .reset               (dp_reset),
            .spectrum_valid      (spectrum_valid),
            .spectrum_last       (spectrum_last),
            .spectrum_bin        (spectrum_bin),
            .spectrum_power_low  (spectrum_power_low),
            .spectrum_power_high (spectrum_power_high),
            .spectrum_tag        (spectrum_tag),
            .ref_cells           (ref_cells),
            .guard_cells         (guard_cells),
            .alpha_mantissa      (alpha_mantissa),
            .alpha_exponent      (alpha_exponent),
            .low_alpha_mantissa  (low_alpha_mantissa),
            .low_alpha_exponent  (low_alpha_exponent),
            .search_first        (search_first),
            .search_last         (search_last),
            .low_last            (low_last),
            .candidate_valid     (candidate_valid[beam]),
            .candidate_ready     (candidate_ready[beam]),
            .candidate_word      (candidate_word[beam]),
            .dropped_spectra     (dropped_spectra[beam]),
            .dropped_lists       (dropped_lists[beam])
        );
    end

    // block 1: sequencer below 0x020, engine events, CFAR settings and drops
    logic [7:0][31:0] engine_events;
    logic [31:0]      block1_local;
    logic             block1_scan;
    logic             block1_access;

    assign block1_access  = reg_valid[1] && reg_ready[1];
    assign scan_reg_valid = block1_access && reg_address[1] < 12'h020;
    assign reg_ready[1]   = 1'b1;
    assign reg_rdata[1]   = block1_scan ? scan_rdata : block1_local;
    assign domain_event[1] = lost_event || |engine_overrun;

    always_ff @(posedge dp_clk or posedge dp_reset)
        if (dp_reset) begin
            engine_events      <= '0;
            block1_local       <= '0;
            block1_scan        <= 1'b0;
            ref_cells          <= 5'd16;
            guard_cells        <= 3'd2;
            alpha_mantissa     <= 2'd1;
            alpha_exponent     <= 3'd4;
            low_alpha_mantissa <= 2'd1;
            low_alpha_exponent <= 3'd4;
            search_first       <= 9'd6;
            search_last        <= 9'd500;
            low_last           <= 9'd5;
        end else begin
            for (int beam = 0; beam < 8; beam++) begin
                if (block1_access && reg_write[1] && reg_address[1] == 12'h020 + 12'(beam))
                    engine_events[beam] <= '0;
                else begin
                    if (engine_overrun[beam] && engine_events[beam][15:0] != 16'hffff)
                        engine_events[beam][15:0] <= engine_events[beam][15:0] + 1'b1;
                    if (engine_queue_overflow[beam] && engine_events[beam][31:16] != 16'hffff)
                        engine_events[beam][31:16] <= engine_events[beam][31:16] + 1'b1;
                end
            end

            if (block1_access && reg_write[1])
                case (reg_address[1])
                    12'h100: {guard_cells, ref_cells} <= {reg_wdata[1][10:8], reg_wdata[1][4:0]};
                    12'h101: {low_alpha_exponent, low_alpha_mantissa, alpha_exponent, alpha_mantissa}
                                 <= {reg_wdata[1][22:20], reg_wdata[1][17:16], reg_wdata[1][6:4], reg_wdata[1][1:0]};
                    12'h102: {search_last, search_first} <= {reg_wdata[1][24:16], reg_wdata[1][8:0]};
                    12'h103: low_last <= reg_wdata[1][8:0];
                    default: ;
                endcase

            if (block1_access) begin
                block1_scan  <= reg_address[1] < 12'h020;
                block1_local <= '0;
                if (reg_address[1][11:3] == 9'h004)
                    block1_local <= engine_events[reg_address[1][2:0]];
                else if (reg_address[1][11:3] == 9'h022)
                    block1_local <= {dropped_lists[reg_address[1][2:0]], dropped_spectra[reg_address[1][2:0]]};
                else
                    case (reg_address[1])
                        12'h100: block1_local <= {21'd0, guard_cells, 3'd0, ref_cells};
                        12'h101: block1_local <= {9'd0, low_alpha_exponent, 2'd0, low_alpha_mantissa,
                                                  9'd0, alpha_exponent, 2'd0, alpha_mantissa};
                        12'h102: block1_local <= {7'd0, search_last, 7'd0, search_first};
                        12'h103: block1_local <= {23'd0, low_last};
                        default: ;
                    endcase
            end
        end

    // candidate merge, pixel record crossing and pairing
    logic         pair_valid;
    logic         pair_ready;
    logic         pair_last;
    logic [63:0]  pair_data;
    logic [191:0] pair_pixel;
    logic         pair_register_write;
    logic [31:0]  pair_rdata;

    if (WITH_PAIRING) begin : paired
        // candidates of each side into its arbiter
        logic         left_candidate_write;
        logic [43:0]  left_candidate_data;
        logic         left_candidate_full;
        logic         right_candidate_write;
        logic [43:0]  right_candidate_data;
        logic         right_candidate_full;

        candidate_merge left_merge (
            .clk   (dp_clk),
            .reset (dp_reset),
            .valid (candidate_valid[3:0]),
            .ready (candidate_ready[3:0]),
            .word  (candidate_word[3:0]),
            .write (left_candidate_write),
            .data  (left_candidate_data),
            .full  (left_candidate_full)
        );

        candidate_merge right_merge (
            .clk   (dp_clk),
            .reset (dp_reset),
            .valid (candidate_valid[7:4]),
            .ready (candidate_ready[7:4]),
            .word  (candidate_word[7:4]),
            .write (right_candidate_write),
            .data  (right_candidate_data),
            .full  (right_candidate_full)
        );

        // pixel records into pt_clk
        logic         pixel_record_empty;
        logic         pixel_record_valid;
        logic         pixel_record_ready;
        logic         pixel_record_in_reset;
        logic [191:0] pixel_record;

        async_fifo #(.WIDTH(192), .ADDRESS_BITS(4)) record_fifo (
            .write_clk      (dp_clk),
            .write_reset    (dp_reset),
            .write_enable   (record_valid),
            .write_data     (record),
            .write_full     (record_full),
            .read_clk       (pt_clk),
            .read_reset     (pt_reset),
            .read_enable    (pixel_record_valid && pixel_record_ready),
            .read_data      (pixel_record),
            .read_empty     (pixel_record_empty),
            .read_in_reset  (pixel_record_in_reset)
        );

        assign pixel_record_valid = !pixel_record_empty;

        // pairing
        pair_top pairing (
            .dp_clk                (dp_clk),
            .dp_reset              (dp_reset),
            .candidate_left_write  (left_candidate_write),
            .candidate_left_data   (left_candidate_data),
            .candidate_left_full   (left_candidate_full),
            .candidate_right_write (right_candidate_write),
            .candidate_right_data  (right_candidate_data),
            .candidate_right_full  (right_candidate_full),
            .pt_clk                (pt_clk),
            .pt_reset              (pt_reset),
            .pixel_valid           (pixel_record_valid),
            .pixel_record          (pixel_record),
            .pixel_ready           (pixel_record_ready),
            .pixel_in_reset        (pixel_record_in_reset),
            .pair_valid            (pair_valid),
            .pair_ready            (pair_ready),
            .pair_last             (pair_last),
            .pair_data             (pair_data),
            .pair_pixel            (pair_pixel),
            .register_address      (reg_address[2]),
            .register_write_data   (reg_wdata[2]),
            .register_write        (pair_register_write),
            .register_read_data    (pair_rdata),
            .pixel_done            (),
            .pixel_cycles          ()
        );
    end else begin : unpaired
        assign candidate_ready = '0;
        assign record_full     = 1'b1;
        assign pair_valid      = 1'b0;
        assign pair_last       = 1'b0;
        assign pair_data       = '0;
        assign pair_pixel      = '0;
        assign pair_rdata      = '0;
    end

    // dp_clk time base for the stale-frame rule of the MAC
    logic [15:0] dp_time_gray;

    time_gray dp_time (
        .clock     (dp_clk),
        .reset     (dp_reset),
        .time_gray (dp_time_gray)
    );

    // solve with calibration store, then framer, frame ring and MAC
    logic         point_valid;
    logic         point_last;
    logic [127:0] point_data;
    logic [191:0] point_pixel;
    logic         solve_ready;
    logic [31:0]  solve_rdata;
    logic         solve_hit;
    logic         uncorrectable_event;

    solve_unit solver (
        .clock               (pt_clk),
        .reset               (pt_reset),
        .pair_valid          (pair_valid),
        .pair_ready          (pair_ready),
        .pair_last           (pair_last),
        .pair_data           (pair_data),
        .pixel               (pair_pixel),
        .point_valid         (point_valid),
        .point_last          (point_last),
        .point_data          (point_data),
        .point_pixel         (point_pixel),
        .reg_valid           (reg_valid[2]),
        .reg_write           (reg_write[2]),
        .reg_address         ({4'h2, reg_address[2]}),
        .reg_write_data      (reg_wdata[2]),
        .reg_ready           (solve_ready),
        .reg_read_data       (solve_rdata),
        .reg_hit             (solve_hit),
        .uncorrectable_event (uncorrectable_event)
    );

    logic [3:0]  txd_rise;
    logic [3:0]  txd_fall;
    logic        tx_ctl_rise;
    logic        tx_ctl_fall;
    logic        framer_ready;
    logic [31:0] framer_rdata;
    logic        framer_hit;
    logic        pixel_drop_event;
    logic        frame_drop_event;

    frame_path frames (
        .pt_clock           (pt_clk),
        .pt_reset           (pt_reset),
        .mac_clock          (mac_clk),
        .mac_reset          (mac_reset),
        .in_valid           (point_valid),
        .in_last            (point_last),
        .in_point           (point_data),
        .in_pixel           (point_pixel),
        .dp_time_gray       (dp_time_gray),
        .txd_rise           (txd_rise),
        .txd_fall           (txd_fall),
        .tx_ctl_rise        (tx_ctl_rise),
        .tx_ctl_fall        (tx_ctl_fall),
        .pt_reg_valid       (reg_valid[2]),
        .pt_reg_write       (reg_write[2]),
        .pt_reg_address     ({4'h2, reg_address[2]}),
        .pt_reg_write_data  (reg_wdata[2]),
        .pt_reg_ready       (framer_ready),
        .pt_reg_read_data   (framer_rdata),
        .pt_reg_hit         (framer_hit),
        .mac_reg_valid      (reg_valid[3]),
        .mac_reg_write      (reg_write[3]),
        .mac_reg_address    ({4'h3, reg_address[3]}),
        .mac_reg_write_data (reg_wdata[3]),
        .mac_reg_ready      (reg_ready[3]),
        .mac_reg_read_data  (reg_rdata[3]),
        .mac_reg_hit        (),
        .pixel_drop_event   (pixel_drop_event),
        .frame_drop_event   (frame_drop_event)
    );

    // block 2: pairing from 0x200 to 0x23F, then the solve, calibration store and framer,
    // which decode their own addresses
    logic       pair_selected;
    logic [1:0] block2_source;

    assign pair_selected       = reg_address[2][11:6] == 6'h08;
    assign pair_register_write = reg_valid[2] && reg_write[2] && pair_selected;
    assign reg_ready[2]        = pair_selected ? 1'b1
                               : solve_hit ? solve_ready
                               : framer_hit ? framer_ready : 1'b1;

    always_ff @(posedge pt_clk or posedge pt_reset)
        if (pt_reset)
            block2_source <= '0;
        else if (reg_valid[2] && reg_ready[2])
            block2_source <= pair_selected ? 2'd1 : solve_hit ? 2'd2 : framer_hit ? 2'd3 : 2'd0;

    always_comb
        case (block2_source)
            2'd1:    reg_rdata[2] = pair_rdata;
            2'd2:    reg_rdata[2] = solve_rdata;
            2'd3:    reg_rdata[2] = framer_rdata;
            default: reg_rdata[2] = '0;
        endcase

    // STATUS events of blocks 2 and 3, registered in their own domains
    assign domain_event[2] = uncorrectable_event || pixel_drop_event;
    assign domain_event[3] = frame_drop_event;

    // RGMII transmit cells

    for (genvar lane = 0; lane < 4; lane++) begin : txd_cells
        ODDRX1F txd_cell (
            .SCLK (mac_clk),
            .RST  (mac_reset),
            .D0   (txd_rise[lane]),
            .D1   (txd_fall[lane]),
            .Q    (TXD[lane])
        );
    end

    ODDRX1F tx_ctl_cell (
        .SCLK (mac_clk),
        .RST  (mac_reset),
        .D0   (tx_ctl_rise),
        .D1   (tx_ctl_fall),
        .Q    (TX_CTL)
    );

    // TXC is mac_txc itself, forwarded through an output DDR cell. Its cell has no reset,
    // because TXC must keep running while mac_clk is held in reset.
    ODDRX1F txc_cell (
        .SCLK (mac_txc),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (TXC)
    );

    // host port and flash pins
    assign MISO = spi_miso_oe ? spi_miso : 1'bz;

    for (genvar lane = 0; lane < 4; lane++) begin : flash_pins
        assign FLASH_D[lane] = flash_drive[lane] ? flash_out[lane] : 1'bz;
    end

    USRMCLK flash_clock_cell (
        .USRMCLKI  (flash_clock),
        .USRMCLKTS (flash_clock_off)
    );

endmodule
