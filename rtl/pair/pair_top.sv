module pair_top
    import pair_pkg::*;
(
    // candidate words from the CFARs of each side
    input  logic         dp_clk,
    input  logic         dp_reset,
    input  logic         candidate_left_write,
    input  logic [43:0]  candidate_left_data,
    output logic         candidate_left_full,
    input  logic         candidate_right_write,
    input  logic [43:0]  candidate_right_data,
    output logic         candidate_right_full,

    input  logic         pt_clk,
    input  logic         pt_reset,

    // pixel records, and the reset of their FIFO as seen by its reader
    input  logic         pixel_valid,
    input  logic [191:0] pixel_record,
    output logic         pixel_ready,
    input  logic         pixel_in_reset,

    // pair records to the solve
    output logic         pair_valid,
    input  logic         pair_ready,
    output logic         pair_last,
    output logic [63:0]  pair_data,
    output logic [191:0] pair_pixel,

    // local register port, read data one cycle after the address
    input  logic [11:0]  register_address,
    input  logic [31:0]  register_write_data,
    input  logic         register_write,
    output logic [31:0]  register_read_data,

    // cycles from the last down-chirp list to the last pair record written
    output logic         pixel_done,
    output logic [15:0]  pixel_cycles
);

    // candidate FIFOs
    logic [43:0] left_data, right_data;
    logic        left_empty, right_empty;
    logic        left_read, right_read;
    logic        left_in_reset, right_in_reset;

    pair_candidate_fifo left_fifo (
        .write_clk    (dp_clk),
        .write_reset  (dp_reset),
        .write_enable (candidate_left_write),
        .write_data   (candidate_left_data),
        .write_full   (candidate_left_full),
        .read_clk     (pt_clk),
        .read_reset   (pt_reset),
        .read_enable  (left_read),
        .read_data    (left_data),
        .read_empty   (left_empty),
        .read_in_reset(left_in_reset)
    );

    pair_candidate_fifo right_fifo (
        .write_clk    (dp_clk),
        .write_reset  (dp_reset),
        .write_enable (candidate_right_write),
        .write_data   (candidate_right_data),
        .write_full   (candidate_right_full),
        .read_clk     (pt_clk),
        .read_reset   (pt_reset),
        .read_enable  (right_read),
        .read_data    (right_data),
        .read_empty   (right_empty),
        .read_in_reset(right_in_reset)
    );

    // flush
    // the candidate FIFOs and the pixel record FIFO are reset together, by dp_reset or pt_reset.
    // Their reset level reaches pt_clk through two flops, and no FIFO is read while the flush is
    // up, so that no word written after the release is lost to it.
    (* keep *) logic flush_meta;
    logic            flush;

    always_ff @(posedge pt_clk) begin
        flush_meta <= left_in_reset | right_in_reset | pixel_in_reset;
        flush      <= flush_meta;
    end

    // registers
    logic [191:0]       work_record;
    pair_config_t       settings;
    logic [8:0]         control;
    logic signed [15:0] ego_velocity;
    logic [15:0]        ego_scale;
    logic [16:0]        cos_elevation [8];
    logic               settings_load;
    logic               clear_pending;
    logic               pixel_drop;
    logic [16:0]        cos_elevation_held [8];

    localparam int unsigned COUNTS = pair_tables::COUNTERS - 1;

    logic [31:0]        count_memory [16];
    logic [31:0]        count_next;
    logic [6:0]         count_value, count_first, count_second;
    logic [3:0]         count_index;
    logic [3:0]         count_slot;
    logic               count_clearing;
    logic               count_adding;
    logic               count_write;
    logic               count_zero;
    logic               counts_added;
    logic [COUNTS-1:0]  count_live;
    logic [15:0]        cycles_max;

    assign settings.control = control[4:0];

    always_ff @(posedge pt_clk)
        if (pt_reset) begin
            control                    <= 9'(pair_tables::RESET_CONTROL);
            settings.range_low         <= 16'(pair_tables::RESET_RANGE_LOW);
            settings.range_high        <= 16'(pair_tables::RESET_RANGE_HIGH);
            settings.doppler_limit     <= 16'(pair_tables::RESET_DOPPLER_LIMIT);
            ego_velocity               <= 16'(pair_tables::RESET_EGO_VELOCITY);
            ego_scale                  <= 16'(pair_tables::RESET_EGO_SCALE);
            settings.ego_tolerance     <= 8'(pair_tables::RESET_EGO_TOLERANCE);
            settings.continuity_window <= 10'(pair_tables::RESET_CONTINUITY_WINDOW);
            settings.continuity_cap    <= 4'(pair_tables::RESET_CONTINUITY_CAP);
            settings.magnitude_cap     <= 4'(pair_tables::RESET_MAGNITUDE_CAP);
            settings.magnitude_gate    <= 8'(pair_tables::RESET_MAGNITUDE_GATE);
            settings.spread_cap        <= 11'(pair_tables::RESET_SPREAD_CAP);
            settings.resolve_pixels    <= 4'(pair_tables::RESET_RESOLVE_PIXELS);
            settings.resolve_margin    <= 10'(pair_tables::RESET_RESOLVE_MARGIN);
            settings.resolve_shift     <= 3'(pair_tables::RESET_RESOLVE_SHIFT);
            settings.beam_margin       <= 10'(pair_tables::RESET_BEAM_MARGIN);
            settings.claim_window      <= 10'(pair_tables::RESET_CLAIM_WINDOW);
            settings.crosstalk_ratio   <= 8'(pair_tables::RESET_CROSSTALK_RATIO);
            settings.copy_window       <= 6'(pair_tables::RESET_COPY_WINDOW);
            settings.copy_ratio        <= 8'(pair_tables::RESET_COPY_RATIO);
            for (int beam = 0; beam < 8; beam++)
                cos_elevation[beam] <= pair_tables::RESET_COS_ELEVATION[beam];
        end else begin
            if (settings_load)
                control[8] <= 1'b0;
            if (pixel_drop && clear_pending)
                control[8] <= 1'b1;
            if (register_write) begin
                logic [31:0] value;
                value = register_write_data;
                case (32'(register_address))
                    pair_tables::OFFSET_CONTROL:           control                    <= value[8:0];
                    pair_tables::OFFSET_RANGE_LOW:         settings.range_low         <= value[15:0];
                    pair_tables::OFFSET_RANGE_HIGH:        settings.range_high        <= value[15:0];
                    pair_tables::OFFSET_DOPPLER_LIMIT:     settings.doppler_limit     <= value[15:0];
                    pair_tables::OFFSET_EGO_VELOCITY:      ego_velocity               <= value[15:0];
                    pair_tables::OFFSET_EGO_SCALE:         ego_scale                  <= value[15:0];
                    pair_tables::OFFSET_EGO_TOLERANCE:     settings.ego_tolerance     <= value[7:0];
                    pair_tables::OFFSET_CONTINUITY_WINDOW: settings.continuity_window <= value[9:0];
                    pair_tables::OFFSET_CONTINUITY_CAP:    settings.continuity_cap    <= value[3:0];
                    pair_tables::OFFSET_MAGNITUDE_CAP:     settings.magnitude_cap     <= value[3:0];
                    pair_tables::OFFSET_MAGNITUDE_GATE:    settings.magnitude_gate    <= value[7:0];
                    pair_tables::OFFSET_SPREAD_CAP:        settings.spread_cap        <= value[10:0];
                    pair_tables::OFFSET_RESOLVE_PIXELS:    settings.resolve_pixels    <= value[3:0];
                    pair_tables::OFFSET_RESOLVE_MARGIN:    settings.resolve_margin    <= value[9:0];
                    pair_tables::OFFSET_RESOLVE_SHIFT:     settings.resolve_shift     <= value[2:0];
                    pair_tables::OFFSET_BEAM_MARGIN:       settings.beam_margin       <= value[9:0];
                    pair_tables::OFFSET_CLAIM_WINDOW:      settings.claim_window      <= value[9:0];
                    pair_tables::OFFSET_CROSSTALK_RATIO:   settings.crosstalk_ratio   <= value[7:0];
                    pair_tables::OFFSET_COPY_WINDOW:       settings.copy_window       <= value[5:0];
                    pair_tables::OFFSET_COPY_RATIO:        settings.copy_ratio        <= value[7:0];
                    default: ;
                endcase
                if (32'(register_address) >= pair_tables::OFFSET_COS_ELEVATION
                        && 32'(register_address) < pair_tables::OFFSET_COS_ELEVATION + 8)
                    cos_elevation[register_address[2:0]] <= value[16:0];
            end
        end

    // register read
    // every readable register has read flip-flops of its own, cleared through their reset input
    // unless its offset is presented, and the read data are the OR of them all
    localparam int unsigned READ_BASE = pair_tables::OFFSET_CONTROL;
    localparam int unsigned READS     = 64;

    logic [READS-1:0][31:0] read_value;
    logic [READS-1:0][31:0] read_flops;
    logic [31:0]            count_read;
    logic [3:0]             count_read_index;

    always_comb begin
        read_value = '0;
        read_value[pair_tables::OFFSET_CONTROL - READ_BASE]           = 32'(control);
        read_value[pair_tables::OFFSET_RANGE_LOW - READ_BASE]         = 32'(settings.range_low);
        read_value[pair_tables::OFFSET_RANGE_HIGH - READ_BASE]        = 32'(settings.range_high);
        read_value[pair_tables::OFFSET_DOPPLER_LIMIT - READ_BASE]     = 32'(settings.doppler_limit);
        read_value[pair_tables::OFFSET_EGO_VELOCITY - READ_BASE]      = {16'h0, ego_velocity};
        read_value[pair_tables::OFFSET_EGO_SCALE - READ_BASE]         = 32'(ego_scale);
        read_value[pair_tables::OFFSET_EGO_TOLERANCE - READ_BASE]     = 32'(settings.ego_tolerance);
        read_value[pair_tables::OFFSET_CONTINUITY_WINDOW - READ_BASE] = 32'(settings.continuity_window);
        read_value[pair_tables::OFFSET_CONTINUITY_CAP - READ_BASE]    = 32'(settings.continuity_cap);
        read_value[pair_tables::OFFSET_MAGNITUDE_CAP - READ_BASE]     = 32'(settings.magnitude_cap);
        read_value[pair_tables::OFFSET_MAGNITUDE_GATE - READ_BASE]    = 32'(settings.magnitude_gate);
        read_value[pair_tables::OFFSET_SPREAD_CAP - READ_BASE]        = 32'(settings.spread_cap);
        read_value[pair_tables::OFFSET_RESOLVE_PIXELS - READ_BASE]    = 32'(settings.resolve_pixels);
        read_value[pair_tables::OFFSET_RESOLVE_MARGIN - READ_BASE]    = 32'(settings.resolve_margin);
        read_value[pair_tables::OFFSET_RESOLVE_SHIFT - READ_BASE]     = 32'(settings.resolve_shift);
        read_value[pair_tables::OFFSET_BEAM_MARGIN - READ_BASE]       = 32'(settings.beam_margin);
        read_value[pair_tables::OFFSET_CLAIM_WINDOW - READ_BASE]      = 32'(settings.claim_window);
        read_value[pair_tables::OFFSET_CROSSTALK_RATIO - READ_BASE]   = 32'(settings.crosstalk_ratio);
        read_value[pair_tables::OFFSET_COPY_WINDOW - READ_BASE]       = 32'(settings.copy_window);
        read_value[pair_tables::OFFSET_COPY_RATIO - READ_BASE]        = 32'(settings.copy_ratio);
        for (int beam = 0; beam < 8; beam++)
            read_value[pair_tables::OFFSET_COS_ELEVATION - READ_BASE + beam] = 32'(cos_elevation[beam]);
        read_value[pair_tables::OFFSET_COUNTERS + COUNTS - READ_BASE] = 32'(cycles_max);
    end

    assign count_read_index = 4'(register_address - 12'(pair_tables::OFFSET_COUNTERS));

    always_ff @(posedge pt_clk) begin
        for (int offset = 0; offset < READS; offset++)
            read_flops[offset] <= register_address == 12'(READ_BASE + offset) ? read_value[offset] : '0;
        count_read <= register_address >= 12'(pair_tables::OFFSET_COUNTERS)
                      && register_address < 12'(pair_tables::OFFSET_COUNTERS + COUNTS)
                      && count_live[count_read_index] ? count_memory[count_read_index] : '0;
    end

    always_comb begin
        register_read_data = count_read;
        for (int offset = 0; offset < READS; offset++)
            register_read_data = register_read_data | read_flops[offset];
    end

    // ego prediction: boresight, azimuth, then one product per beam on a shared multiplier
    logic [16:0]        cos_azimuth [512];
    logic [16:0]        cos_azimuth_read;
    logic [8:0]         cos_azimuth_address;

    initial
        for (int index = 0; index < 512; index++)
            cos_azimuth[index] = pair_tables::COS_AZIMUTH[index];

    assign cos_azimuth_address = work_record[95:87];

    always_ff @(posedge pt_clk)
        cos_azimuth_read <= cos_azimuth[cos_azimuth_address];

    logic               ego_start;
    logic               ego_busy;
    logic [3:0]         ego_step;
    logic signed [17:0] multiplier_a, multiplier_b;
    logic signed [35:0] product;
    logic signed [17:0] azimuth;
    logic signed [19:0] expected [8];

    always_ff @(posedge pt_clk)
        product <= multiplier_a * multiplier_b;

    // a product lands two cycles after its operands, so the beams follow one a cycle once the
    // azimuth term is known
    always_ff @(posedge pt_clk)
        if (pt_reset)
            ego_busy <= 1'b0;
        else if (ego_start)
            ego_busy <= 1'b1;
        else if (ego_busy && ego_step == 4'd13)
            ego_busy <= 1'b0;

    // ego_start comes only in PIXEL_IDLE, where the products are never busy, so the product
    // registers are enabled by ego_busy alone and stay off the record hand-over path
    always_ff @(posedge pt_clk) begin
        if (ego_start)
            ego_step <= '0;
        if (ego_busy) begin
            ego_step <= ego_step + 1'b1;
            case (ego_step)
                4'd0: begin
                    multiplier_a <= 18'(ego_velocity);
                    multiplier_b <= $signed({2'b00, ego_scale});
                end
                4'd2: begin
                    multiplier_a <= 18'(product >>> 14);
                    multiplier_b <= $signed({1'b0, cos_azimuth_read});
                end
                4'd4: begin
                    azimuth      <= 18'(product >>> 16);
                    multiplier_a <= 18'(product >>> 16);
                    multiplier_b <= $signed({1'b0, cos_elevation_held[0]});
                end
                default:
                    if (ego_step > 4'd4 && ego_step < 4'd12) begin
                        multiplier_a <= azimuth;
                        multiplier_b <= $signed({1'b0, cos_elevation_held[3'(ego_step - 4'd4)]});
                    end
            endcase
            if (ego_step >= 4'd6)
                expected[3'(ego_step - 4'd6)] <= 20'(product >>> 16);
        end
    end

    // settings snapshot
    // the settings are taken in the cycle after a pixel record is accepted and held until the
    // next record, so a write presented in that cycle or later belongs to the next pixel. The
    // T_ego products read ego_velocity and ego_scale in that same cycle (step 0) and
    // cos_elevation from a copy taken with the settings.
    always_ff @(posedge pt_clk)
        if (pt_reset) begin
            settings_load <= 1'b0;
            clear_pending <= 1'b0;
        end else begin
            settings_load <= ego_start;
            if (settings_load)
                clear_pending <= control[8];
        end

    always_ff @(posedge pt_clk)
        if (settings_load)
            cos_elevation_held <= cos_elevation;

    // arbiter copies
    // every arbiter takes the settings, the ego values and the phase pulses from registers of
    // its own, so that each set can be placed beside its arbiter. The settings copies are kept
    // apart because both hold the same value.
    localparam pair_config_t RESET_SETTINGS = '{
        control:           5'(pair_tables::RESET_CONTROL),
        range_low:         16'(pair_tables::RESET_RANGE_LOW),
        range_high:        16'(pair_tables::RESET_RANGE_HIGH),
        doppler_limit:     16'(pair_tables::RESET_DOPPLER_LIMIT),
        ego_tolerance:     8'(pair_tables::RESET_EGO_TOLERANCE),
        continuity_window: 10'(pair_tables::RESET_CONTINUITY_WINDOW),
        continuity_cap:    4'(pair_tables::RESET_CONTINUITY_CAP),
        magnitude_cap:     4'(pair_tables::RESET_MAGNITUDE_CAP),
        magnitude_gate:    8'(pair_tables::RESET_MAGNITUDE_GATE),
        spread_cap:        11'(pair_tables::RESET_SPREAD_CAP),
        resolve_pixels:    4'(pair_tables::RESET_RESOLVE_PIXELS),
        resolve_margin:    10'(pair_tables::RESET_RESOLVE_MARGIN),
        resolve_shift:     3'(pair_tables::RESET_RESOLVE_SHIFT),
        beam_margin:       10'(pair_tables::RESET_BEAM_MARGIN),
        claim_window:      10'(pair_tables::RESET_CLAIM_WINDOW),
        crosstalk_ratio:   8'(pair_tables::RESET_CROSSTALK_RATIO),
        copy_window:       6'(pair_tables::RESET_COPY_WINDOW),
        copy_ratio:        8'(pair_tables::RESET_COPY_RATIO)
    };

    logic signed [19:0] arbiter_expected [8];

    always_ff @(posedge pt_clk)
        arbiter_expected <= expected;

    for (genvar side = 0; side < 2; side++) begin : copies
        pair_config_t arbiter_settings;
        logic         load;

        (* keep *)
        always_ff @(posedge pt_clk)
            if (pt_reset) begin
                load             <= 1'b0;
                arbiter_settings <= RESET_SETTINGS;
            end else begin
                load <= ego_start;
                if (load)
                    arbiter_settings <= settings;
            end
    end

    // pixel sequence
    typedef enum logic [3:0] {
        PIXEL_IDLE, PIXEL_EGO, PIXEL_LISTS, PIXEL_CLEAR, PIXEL_RUN, PIXEL_COPY, PIXEL_FOLD,
        PIXEL_WAIT_OUTPUT, PIXEL_OUTPUT, PIXEL_HISTORY
    } pixel_state_t;

    pixel_state_t pixel_state /*verilator public_flat_rd*/;
    logic [1:0]   lists_ready, lanes_done, copy_done, fold_done, output_done, history_done;
    logic [1:0]   run_start, copy_start, output_start, history_clear;
    logic [3:0]   engine_start;
    logic         merge_idle;
    logic         flushed;
    logic         counting;
    logic [15:0]  cycle_count;
    side_counts_t side_counts [2];

    assign pixel_ready = pixel_state == PIXEL_IDLE && !pt_reset && !flush;
    assign ego_start   = pixel_valid && pixel_ready;

    // a flush drops the record in hand until its run starts, because the lists it waits for are
    // gone. A flush during the products is kept until they end.
    assign pixel_drop = pixel_state == PIXEL_LISTS && (flush || flushed);

    always_ff @(posedge pt_clk)
        if (pt_reset || pixel_state == PIXEL_IDLE)
            flushed <= 1'b0;
        else if (flush)
            flushed <= 1'b1;

    // one copy of each phase pulse per arbiter, and of the run start per engine, kept apart like
    // the settings copies
    (* keep *)
    always_ff @(posedge pt_clk)
        if (pt_reset) begin
            pixel_state   <= PIXEL_IDLE;
            run_start     <= '0;
            engine_start  <= '0;
            copy_start    <= '0;
            output_start  <= '0;
            history_clear <= '0;
        end else begin
            run_start     <= '0;
            engine_start  <= '0;
            copy_start    <= '0;
            output_start  <= '0;
            history_clear <= '0;
            case (pixel_state)
                PIXEL_IDLE:
                    if (pixel_valid) begin
                        work_record <= pixel_record;
                        pixel_state <= PIXEL_EGO;
                    end
                PIXEL_EGO:
                    if (!ego_busy && !ego_start)
                        pixel_state <= PIXEL_LISTS;
                // the engines take a history clear only between runs, so it goes a cycle ahead
                PIXEL_LISTS:
                    if (pixel_drop)
                        pixel_state <= PIXEL_IDLE;
                    else if (&lists_ready) begin
                        history_clear <= {2{clear_pending}};
                        run_start     <= {2{!clear_pending}};
                        engine_start  <= {4{!clear_pending}};
                        pixel_state   <= clear_pending ? PIXEL_CLEAR : PIXEL_RUN;
                    end
                PIXEL_CLEAR: begin
                    run_start    <= '1;
                    engine_start <= '1;
                    pixel_state  <= PIXEL_RUN;
                end
                PIXEL_RUN:
                    if (&lanes_done && !run_start[0]) begin
                        copy_start  <= '1;
                        pixel_state <= PIXEL_COPY;
                    end
                // the arbiters go on to the fold test by themselves
                PIXEL_COPY:
                    if (&copy_done && !copy_start[0])
                        pixel_state <= PIXEL_FOLD;
                PIXEL_FOLD:
                    if (&fold_done) begin
                        output_start <= {2{merge_idle}};
                        pixel_state  <= merge_idle ? PIXEL_OUTPUT : PIXEL_WAIT_OUTPUT;
                    end
                PIXEL_WAIT_OUTPUT:
                    if (merge_idle) begin
                        output_start <= '1;
                        pixel_state  <= PIXEL_OUTPUT;
                    end
                PIXEL_OUTPUT:
                    if (&output_done && !output_start[0])
                        pixel_state <= PIXEL_HISTORY;
                PIXEL_HISTORY:
                    if (&history_done)
                        pixel_state <= PIXEL_IDLE;
                default: pixel_state <= PIXEL_IDLE;
            endcase
        end

    // cycle count and counters
    // counters 0 to 8 sit in distributed RAM, which synthesis doubles so that the register read
    // and the update each have a read port. After a pixel the update steps through them, with
    // the two sides' counts of a counter registered ahead of the adders, while the arbiters
    // still hold their counts, and the end beat waits for it. After a reset the words are
    // cleared the same way and read as zero until they are.
    function automatic logic [6:0] count_of(side_counts_t counts, logic [3:0] index);
        case (index)
            4'd0:    return counts.pairs;
            4'd1:    return counts.ambiguous;
            4'd2:    return counts.near_fold;
            4'd3:    return counts.shared;
            4'd4:    return counts.claimed;
            4'd5:    return counts.track_decided;
            4'd6:    return counts.beam_decided;
            4'd7:    return counts.swapped;
            default: return counts.lone;
        endcase
    endfunction

    always_ff @(posedge pt_clk) begin
        count_first  <= count_of(side_counts[0], count_index);
        count_second <= count_of(side_counts[1], count_index);
        count_slot   <= count_index;
        count_zero   <= count_clearing;
    end

    always_comb begin
        logic [32:0] total;
        count_value = count_first + count_second;
        total       = 33'(count_memory[count_slot]) + 33'(count_value);
        count_next  = count_zero ? '0 : total[32] ? 32'hFFFF_FFFF : total[31:0];
    end

    always_ff @(posedge pt_clk)
        if (count_write)
            count_memory[count_slot] <= count_next;

    always_ff @(posedge pt_clk)
        if (pt_reset) begin
            counting       <= 1'b0;
            pixel_done     <= 1'b0;
            count_clearing <= 1'b1;
            count_adding   <= 1'b0;
            count_index    <= '0;
            count_write    <= 1'b0;
            count_live     <= '0;
            counts_added   <= 1'b0;
            cycles_max     <= '0;
        end else begin
            pixel_done <= 1'b0;
            // lists_ready comes a cycle late from the arbiters' register, so the count starts at 2
            if (!counting && &lists_ready && !flush && pixel_state inside {PIXEL_IDLE, PIXEL_EGO, PIXEL_LISTS}) begin
                counting    <= 1'b1;
                cycle_count <= 16'd2;
            end else if (counting)
                cycle_count <= cycle_count + 1'b1;
            if (pixel_drop)
                counting <= 1'b0;

            // counter update
            count_write <= count_clearing || count_adding;
            if (count_clearing || count_adding) begin
                count_index <= count_index + 1'b1;
                if (count_index == 4'(COUNTS - 1)) begin
                    count_clearing <= 1'b0;
                    count_adding   <= 1'b0;
                end
            end
            if (count_write) begin
                count_live[count_slot] <= 1'b1;
                if (count_slot == 4'(COUNTS - 1) && !count_zero)
                    counts_added <= 1'b1;
            end
            if (output_start[0])
                counts_added <= 1'b0;

            if (pixel_state == PIXEL_OUTPUT && &output_done && !output_start[0]) begin
                counting     <= 1'b0;
                pixel_done   <= 1'b1;
                pixel_cycles <= cycle_count;
                count_adding <= 1'b1;
                count_index  <= '0;
                if (cycle_count > cycles_max)
                    cycles_max <= cycle_count;
            end
        end

    // arbiters
    edge_list_t     edge_list [2];
    list_run_t      edge_run [2];
    edge_pair_t     edge_pair [2];
    logic [17:0]    edge_explained [2];
    logic [17:0]    edge_near [2];
    logic [7:0]     edge_copy [2];
    logic [7:0]     edge_claimed [2];
    edge_fold_t     edge_fold [2];
    history_write_t edge_history [2];
    logic [1:0]     record_valid, records_finished, record_read;
    logic [63:0]    record_data [2];

    for (genvar side = 0; side < 2; side++) begin : arbiters
        pair_arbiter #(.SIDE(side)) arbiter (
            .clk                (pt_clk),
            .reset              (pt_reset),
            .settings           (copies[side].arbiter_settings),
            .expected           (arbiter_expected[4 * side +: 4]),
            .candidate_data     (side == 0 ? left_data : right_data),
            .candidate_empty    ((side == 0 ? left_empty : right_empty) || flush),
            .candidate_read     (candidate_read[side]),
            .flush              (flush),
            .lists_ready        (lists_ready[side]),
            .want_valid         (pixel_state != PIXEL_IDLE),
            .want_pixel         (work_record[175:160]),
            .want_load          (ego_start),
            .run_start          (run_start[side]),
            .engine_start       (engine_start[2 * side +: 2]),
            .lost               (work_record[7 - side]),
            .lanes_done         (lanes_done[side]),
            .copy_start         (copy_start[side]),
            .copy_done          (copy_done[side]),
            .fold_done          (fold_done[side]),
            .output_start       (output_start[side]),
            .output_done        (output_done[side]),
            .history_done       (history_done[side]),
            .history_clear      (history_clear[side]),
            .edge_list_out      (edge_list[side]),
            .edge_list_in       (edge_list[1 - side]),
            .edge_run_out       (edge_run[side]),
            .edge_run_in        (edge_run[1 - side]),
            .edge_pair_out      (edge_pair[side]),
            .edge_pair_in       (edge_pair[1 - side]),
            .edge_explained_out (edge_explained[side]),
            .edge_explained_in  (edge_explained[1 - side]),
            .edge_near_out      (edge_near[side]),
            .edge_near_in       (edge_near[1 - side]),
            .edge_copy_out      (edge_copy[side]),
            .edge_copy_in       (edge_copy[1 - side]),
            .edge_claimed_out   (edge_claimed[side]),
            .edge_claimed_in    (edge_claimed[1 - side]),
            .edge_fold_out      (edge_fold[side]),
            .edge_fold_in       (edge_fold[1 - side]),
            .edge_history_out   (edge_history[side]),
            .edge_history_in    (edge_history[1 - side]),
            .record_valid       (record_valid[side]),
            .records_finished   (records_finished[side]),
            .record_data        (record_data[side]),
            .record_read        (record_read[side]),
            .counts             (side_counts[side])
        );
    end

    logic [1:0] candidate_read;
    assign left_read  = candidate_read[0];
    assign right_read = candidate_read[1];

    // merge: left records, right records, then the end beat with the pixel record
    typedef enum logic [1:0] {MERGE_IDLE, MERGE_LEFT, MERGE_RIGHT, MERGE_END} merge_state_t;

    merge_state_t merge_state;

    assign merge_idle = merge_state == MERGE_IDLE;

    always_ff @(posedge pt_clk)
        if (pt_reset)
            merge_state <= MERGE_IDLE;
        else
            case (merge_state)
                MERGE_IDLE:
                    if (output_start[0]) begin
                        pair_pixel  <= work_record;
                        merge_state <= MERGE_LEFT;
                    end
                MERGE_LEFT:
                    if (records_finished[0])
                        merge_state <= MERGE_RIGHT;
                MERGE_RIGHT:
                    if (records_finished[1])
                        merge_state <= MERGE_END;
                MERGE_END:
                    if (pair_ready && counts_added)
                        merge_state <= MERGE_IDLE;
                default: merge_state <= MERGE_IDLE;
            endcase

    always_comb begin
        pair_valid  = 1'b0;
        pair_last   = 1'b0;
        pair_data   = '0;
        record_read = '0;
        case (merge_state)
            MERGE_LEFT: begin
                pair_valid     = record_valid[0];
                pair_data      = record_data[0];
                record_read[0] = pair_ready;
            end
            MERGE_RIGHT: begin
                pair_valid     = record_valid[1];
                pair_data      = record_data[1];
                record_read[1] = pair_ready;
            end
            MERGE_END: begin
                pair_valid = counts_added;
                pair_last  = 1'b1;
            end
            default: ;
        endcase
    end

endmodule

// Candidate FIFO of one side in a block RAM, 64 words deep like the distributed RAM FIFO it
// replaces. The block RAM keeps bits 43:13 of a word and whether its overflow field (bits 12:5)
// is nonzero, which is all that the arbiters read, and the reserved bits 4:0 come back as zero.
// The head word waits in the block RAM's output latch. The read pointer that goes back to the
// writer counts only words taken from there, so the FIFO still holds exactly 64 words.
/* verilator lint_off DECLFILENAME */
module pair_candidate_fifo (
    input  logic        write_clk,
    input  logic        write_reset,
    input  logic        write_enable,
    input  logic [43:0] write_data,
    output logic        write_full,

    input  logic        read_clk,
    input  logic        read_reset,
    input  logic        read_enable,
    output logic [43:0] read_data,
    output logic        read_empty,
    output logic        read_in_reset
);

    localparam int ADDRESS_BITS = 6;

    function automatic logic [ADDRESS_BITS:0] to_gray(logic [ADDRESS_BITS:0] value);
        return value ^ (value >> 1);
    endfunction

    // one-unit reset
    logic unit_reset;
    logic write_held;
    logic read_held;
    logic read_released_at_writer;
    logic write_released_at_reader;

    assign unit_reset = write_reset | read_reset;

    reset_sync write_reset_sync (.clk(write_clk), .reset_in(unit_reset), .reset_out(write_held));
    reset_sync read_reset_sync  (.clk(read_clk),  .reset_in(unit_reset), .reset_out(read_held));

    sync_2ff read_state_sync (
        .clk   (write_clk),
        .reset (write_held),
        .in    (~read_held),
        .out   (read_released_at_writer)
    );

    sync_2ff write_state_sync (
        .clk   (read_clk),
        .reset (read_held),
        .in    (~write_held),
        .out   (write_released_at_reader)
    );

    // write side
    (* ram_style = "block" *)
    logic [31:0] memory [1 << ADDRESS_BITS];

    logic [ADDRESS_BITS:0] write_binary;
    logic [ADDRESS_BITS:0] write_gray;
    logic [ADDRESS_BITS:0] taken_gray_at_writer;
    logic [ADDRESS_BITS:0] write_binary_next;
    logic                  write_accept;
    logic [ADDRESS_BITS:0] taken_gray;

    sync_2ff #(.WIDTH(ADDRESS_BITS + 1)) taken_pointer_sync (
        .clk   (write_clk),
        .reset (write_held),
        .in    (taken_gray),
        .out   (taken_gray_at_writer)
    );

    // the pointer test is registered against the taken pointer of the cycle before, so that only
    // one LUT lies ahead of the block RAM write. The taken pointer only advances, so the flag can
    // stay up one cycle longer than the space requires, and never comes too late.
    logic pointer_full;

    assign write_binary_next = write_binary + 1'b1;
    assign write_full        = pointer_full | write_held | ~read_released_at_writer;
    assign write_accept      = write_enable & ~write_full;

    always_ff @(posedge write_clk or posedge write_held)
        if (write_held)
            pointer_full <= 1'b0;
        else
            pointer_full <= (write_accept ? to_gray(write_binary_next) : write_gray)
                            == {~taken_gray_at_writer[ADDRESS_BITS:ADDRESS_BITS-1], taken_gray_at_writer[ADDRESS_BITS-2:0]};

    always_ff @(posedge write_clk)
        if (write_accept)
            memory[write_binary[ADDRESS_BITS-1:0]] <= {write_data[43:13], write_data[12:5] != 8'd0};

    always_ff @(posedge write_clk or posedge write_held)
        if (write_held) begin
            write_binary <= '0;
            write_gray   <= '0;
        end else if (write_accept) begin
            write_binary <= write_binary_next;
            write_gray   <= to_gray(write_binary_next);
        end

    // read side: fetch into the output latch, then take
    logic [ADDRESS_BITS:0] write_gray_at_reader;
    logic [ADDRESS_BITS:0] fetch_binary;
    logic [ADDRESS_BITS:0] fetch_gray;
    logic [ADDRESS_BITS:0] fetch_binary_next;
    logic [ADDRESS_BITS:0] taken_binary;
    logic [ADDRESS_BITS:0] taken_binary_next;
    logic                  stored;
    logic                  head_valid;
    logic                  fetch;
    logic                  take;
    logic [31:0]           head;

    sync_2ff #(.WIDTH(ADDRESS_BITS + 1)) write_pointer_sync (
        .clk   (read_clk),
        .reset (read_held),
        .in    (write_gray),
        .out   (write_gray_at_reader)
    );

    assign stored            = fetch_gray != write_gray_at_reader && !read_held && write_released_at_reader;
    assign read_in_reset     = read_held | ~write_released_at_reader;
    assign read_empty        = !head_valid | read_in_reset;
    assign take              = read_enable & ~read_empty;
    assign fetch             = stored && (!head_valid || take);
    assign fetch_binary_next = fetch_binary + 1'b1;
    assign taken_binary_next = taken_binary + 1'b1;

    always_ff @(posedge read_clk)
        if (fetch)
            head <= memory[fetch_binary[ADDRESS_BITS-1:0]];

    always_ff @(posedge read_clk or posedge read_held)
        if (read_held) begin
            fetch_binary <= '0;
            fetch_gray   <= '0;
            taken_binary <= '0;
            taken_gray   <= '0;
            head_valid   <= 1'b0;
        end else begin
            if (fetch) begin
                fetch_binary <= fetch_binary_next;
                fetch_gray   <= to_gray(fetch_binary_next);
            end
            if (take) begin
                taken_binary <= taken_binary_next;
                taken_gray   <= to_gray(taken_binary_next);
            end
            if (fetch)
                head_valid <= 1'b1;
            else if (take)
                head_valid <= 1'b0;
        end

    assign read_data = {head[31:1], 7'd0, head[0], 5'd0};

endmodule
