module mac_tx (
    input  logic        clock,
    input  logic        reset,

    input  logic        frame_waiting,
    input  logic [2:0]  read_slot,
    input  logic [37:0] head_descriptor,
    input  logic [3:0]  frames_waiting,
    output logic        ring_read,
    output logic [10:0] ring_read_address,
    input  logic [63:0] ring_read_data,
    output logic        release_slot,
    input  logic        ring_in_reset,

    input  logic [15:0] dp_time_gray,

    output logic [3:0]  txd_rise,
    output logic [3:0]  txd_fall,
    output logic        tx_ctl_rise,
    output logic        tx_ctl_fall,

    input  logic        reg_valid,
    input  logic        reg_write,
    input  logic [15:0] reg_address,
    input  logic [31:0] reg_write_data,
    output logic        reg_ready,
    output logic [31:0] reg_read_data,
    output logic        reg_hit,

    output logic        drop_event
);

    localparam logic [2:0] MAC_CONTROL     = 3'd0;
    localparam logic [2:0] LATENCY_LIMIT   = 3'd1;
    localparam logic [2:0] FRAMES_SENT     = 3'd2;
    localparam logic [2:0] FRAMES_STALE    = 3'd3;
    localparam logic [2:0] FRAMES_DISABLED = 3'd4;
    localparam logic [2:0] MAC_STATUS      = 3'd5;
    localparam int GAP_CYCLES = 12;

    typedef enum logic [3:0] {GAP, IDLE, LOAD, AGE, COST, COMPARE, DECIDE, PREAMBLE, DATA, PAD, FCS} state_t;
    typedef enum logic [2:0] {FETCH_MASK, FETCH_MASK_WAIT, FETCH_HEADER, FETCH_FIRST, FETCH_SECOND, FETCH_DONE} fetch_t;

    function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
        logic [31:0] value;
        value = crc;
        for (int i = 0; i < 8; i++)
            value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB88320 : 32'd0);
        return value;
    endfunction

    // dp_clk time. The Gray code is turned to binary in two halves around one register,
    // which keeps per bit the XOR of the Gray bits from it to the top of its group of
    // four, so that the age subtraction starts from one LUT level.
    logic [15:0] time_gray_sync, suffix, now;

    sync_2ff #(.WIDTH(16)) time_sync (.clk(clock), .reset(reset), .in(dp_time_gray), .out(time_gray_sync));

    always_ff @(posedge clock or posedge reset)
        if (reset)
            suffix <= '0;
        else
            for (int i = 0; i < 16; i++)
                suffix[i] <= ^(time_gray_sync[4 * (i / 4) +: 4] >> (i % 4));

    always_comb
        for (int i = 0; i < 16; i++) begin
            now[i] = suffix[i];
            for (int group = i / 4 + 1; group < 4; group++)
                now[i] ^= suffix[4 * group];
        end

    // registers
    logic        enable, pause;
    logic [15:0] limit;
    logic [31:0] frames_sent, frames_stale, frames_disabled;
    logic        count_sent, count_stale, count_disabled;
    logic        sending;

    // registers 0x3000 to 0x3005
    logic [2:0] offset;
    logic       reg_written;

    assign offset = reg_address[2:0];
    assign reg_hit = reg_address[15:3] == 13'h0600 && offset <= MAC_STATUS;
    assign reg_written = reg_valid && reg_write && reg_hit;
    assign reg_ready = 1'b1;

    // the case looks at the offset only, so a miss is zeroed first
    always_comb
        if (!reg_hit)
            reg_read_data = '0;
        else
            case (offset)
                MAC_CONTROL:     reg_read_data = {30'd0, pause, enable};
                LATENCY_LIMIT:   reg_read_data = {16'd0, limit};
                FRAMES_SENT:     reg_read_data = frames_sent;
                FRAMES_STALE:    reg_read_data = frames_stale;
                FRAMES_DISABLED: reg_read_data = frames_disabled;
                MAC_STATUS:      reg_read_data = {20'd0, frames_waiting, 7'd0, sending};
                default:         reg_read_data = '0;
            endcase

    // frame state
    state_t      state;
    logic [3:0]  gap_count;
    logic [10:0] length;
    logic [10:0] byte_count;
    logic [5:0]  pad_count;
    logic [2:0]  preamble_count;
    logic [1:0]  fcs_count;
    logic [31:0] crc;
    logic [16:0] age_sum;
    logic        in_time;
    logic [15:0] reference, age;
    logic [10:0] wire_cost;
    logic [10:0] last_index;
    logic        short_frame;
    assign sending = state == PREAMBLE || state == DATA || state == PAD || state == FCS;

    // Frame counters. Their reset is synchronous, from a registered copy of the domain
    // reset, so that it shares the flip-flop set/reset input with the clear.
    logic counter_reset;

    always_ff @(posedge clock or posedge reset)
        if (reset)
            counter_reset <= 1'b1;
        else
            counter_reset <= 1'b0;

    assign count_disabled = state == IDLE && frame_waiting && !release_slot && !enable;
    assign count_stale = state == DECIDE && !in_time;
    assign count_sent = state == FCS && fcs_count == 2'd3;

    always_ff @(posedge clock or posedge reset)
        if (reset)
            drop_event <= 1'b0;
        else
            drop_event <= count_stale || count_disabled;

    saturating_counter sent_counter (
        .clock, .reset(counter_reset), .count(count_sent),
        .clear(reg_written && offset == FRAMES_SENT), .value(frames_sent));
    saturating_counter stale_counter (
        .clock, .reset(counter_reset), .count(count_stale),
        .clear(reg_written && offset == FRAMES_STALE), .value(frames_stale));
    saturating_counter disabled_counter (
        .clock, .reset(counter_reset), .count(count_disabled),
        .clear(reg_written && offset == FRAMES_DISABLED), .value(frames_disabled));

    // word fetch and byte lanes
    fetch_t      fetch;
    logic [63:0] remaining;
    logic [5:0]  next_slot, point_slot;
    logic        next_ready;
    logic [3:0]  header_word;
    logic [1:0]  flight, data_flight;
    logic [2:0]  words_ahead;
    logic [63:0] word_zero, word_one, head_word;
    logic [1:0]  word_count;
    logic        word_head;
    logic [63:0] current;
    logic [3:0]  current_bytes;
    logic        first_word;
    logic        load;
    logic        consume;
    logic [1:0]  word_count_next;
    logic [3:0]  current_bytes_next;

    always_comb begin
        word_count_next = word_count + 2'(data_flight[1]) - 2'(load);
        current_bytes_next = load ? (first_word ? 4'd2 : 4'd8) : current_bytes - 4'(consume);
        if (state == DECIDE) begin
            word_count_next = '0;
            current_bytes_next = '0;
        end
    end
    logic        issue;
    logic [5:0]  slot_register;
    logic [7:0]  data_byte;

    // Next point slot. The mask stays whole in remaining, the beams still to visit are
    // marked in beams_left and the returns still to send of one beam sit in pending, so
    // that only one byte of the mask is searched at a time.
    logic [7:0]  beams_left, pending;
    logic [2:0]  beam, next_beam, next_return;
    logic        beam_ready;
    logic [1:0]  next_wait;
    logic        points_left;
    logic        clear_slot;
    logic        mask_arrives;

    always_comb begin
        next_return = '0;
        for (int i = 7; i >= 0; i--)
            if (pending[i])
                next_return = 3'(i);
    end

    assign next_slot = {beam, next_return};
    assign mask_arrives = fetch == FETCH_MASK_WAIT && flight[1] && !data_flight[1];

    // the lowest beam still to visit is registered, one cycle behind beams_left
    always_ff @(posedge clock) begin
        beam_ready <= !mask_arrives && beams_left != '0;
        for (int b = 7; b >= 0; b--)
            if (beams_left[b])
                next_beam <= 3'(b);
    end

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            beams_left <= '0;
            pending <= '0;
            beam <= '0;
        end else if (mask_arrives) begin
            for (int b = 0; b < 8; b++)
                beams_left[b] <= |ring_read_data[8 * b +: 8];
            pending <= '0;
        end else if (clear_slot)
            pending[point_slot[2:0]] <= 1'b0;
        else if (pending == '0 && beam_ready) begin
            pending <= remaining[8 * next_beam +: 8];
            beam <= next_beam;
            beams_left[next_beam] <= 1'b0;
        end

    always_ff @(posedge clock)
        points_left <= pending != '0 || beams_left != '0;

    // the ring answers two cycles after a read (EBR, then a register beside it)
    assign words_ahead = 3'(word_count) + 3'(data_flight[0]) + 3'(data_flight[1]);
    assign issue = (fetch == FETCH_MASK || fetch == FETCH_HEADER || fetch == FETCH_SECOND) && words_ahead < 3'd2
                   || fetch == FETCH_FIRST && next_ready && points_left && words_ahead < 3'd2;
    assign ring_read = issue;

    always_comb
        case (fetch)
            FETCH_MASK:   ring_read_address = {read_slot, 8'd15};
            FETCH_HEADER: ring_read_address = {read_slot, 4'd0, header_word};
            FETCH_FIRST:  ring_read_address = {read_slot, 8'd16 + {1'b0, slot_register, 1'b0}};
            default:      ring_read_address = {read_slot, 8'd16 + {1'b0, point_slot, 1'b1}};
        endcase

    // the byte on air comes from a shift register, loaded from the word buffer;
    // the first header word starts at its byte 6
    logic in_data, current_empty, current_last, words_held;

    assign data_byte = current[63:56];
    assign consume = in_data;
    assign load = words_held && (current_empty || (in_data && current_last));

    // flags of the byte shifter kept in registers, to keep its load off long decodes
    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            in_data <= 1'b0;
            current_empty <= 1'b1;
            current_last <= 1'b0;
            words_held <= 1'b0;
        end else begin
            in_data <= !ring_in_reset && state == PREAMBLE && preamble_count == 3'd7
                    || !ring_in_reset && state == DATA && byte_count != last_index;
            current_empty <= current_bytes_next == 4'd0;
            current_last <= current_bytes_next == 4'd1;
            words_held <= word_count_next != 2'd0;
        end

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            enable <= 1'b0;
            pause <= 1'b0;
            limit <= 16'd4786;
            state <= IDLE;
            gap_count <= '0;
            length <= '0;
            byte_count <= '0;
            pad_count <= '0;
            preamble_count <= '0;
            fcs_count <= '0;
            crc <= '1;
            age_sum <= '0;
            wire_cost <= '0;
            in_time <= 1'b0;
            reference <= '0;
            age <= '0;
            last_index <= '0;
            short_frame <= 1'b0;
            fetch <= FETCH_DONE;
            remaining <= '0;
            slot_register <= '0;
            point_slot <= '0;
            next_ready <= 1'b0;
            next_wait <= '0;
            clear_slot <= 1'b0;
            header_word <= '0;
            flight <= '0;
            data_flight <= '0;
            word_count <= '0;
            word_head <= 1'b0;
            current <= '0;
            current_bytes <= '0;
            first_word <= 1'b0;
            release_slot <= 1'b0;
        end else begin
            release_slot <= 1'b0;

            if (reg_written)
                case (offset)
                    MAC_CONTROL:     {pause, enable} <= reg_write_data[1:0];
                    LATENCY_LIMIT:   limit <= reg_write_data[15:0];
                    default: ;
                endcase

            // start rule: 25 age + 24 wire <= 25 limit in dp_clk cycles, taken as
            // age + ceil(24 wire / 25) <= limit with the wire time from the framer. A paused
            // frame goes round the decision loop until it is stale, so its age can never wrap.
            case (state)
                GAP:
                    if (gap_count == 4'd1)
                        state <= IDLE;
                    else
                        gap_count <= gap_count - 1'b1;
                IDLE:
                    if (frame_waiting && !release_slot) begin
                        if (!enable)
                            release_slot <= 1'b1;
                        else
                            state <= LOAD;
                    end
                LOAD: begin
                    reference <= head_descriptor[15:0];
                    length <= head_descriptor[26:16];
                    wire_cost <= head_descriptor[37:27];
                    short_frame <= head_descriptor[26:16] < 11'd60;
                    state <= AGE;
                end
                AGE: begin
                    age <= now - reference;
                    last_index <= length - 1'b1;
                    state <= COST;
                end
                COST: begin
                    // an age in the top 8,192 counts is a reference still ahead of now, taken as zero
                    age_sum <= (&age[15:13] ? 17'd0 : 17'(age)) + 17'(wire_cost);
                    state <= COMPARE;
                end
                COMPARE: begin
                    in_time <= age_sum <= 17'(limit);
                    state <= DECIDE;
                end
                DECIDE:
                    if (in_time && pause)
                        state <= IDLE;
                    else if (in_time) begin
                        state <= PREAMBLE;
                        preamble_count <= '0;
                        fetch <= FETCH_MASK;
                        header_word <= '0;
                        byte_count <= '0;
                        pad_count <= short_frame ? 6'(11'd60 - length) : 6'd0;
                        crc <= '1;
                        first_word <= 1'b1;
                    end else begin
                        release_slot <= 1'b1;
                        state <= IDLE;
                    end
                PREAMBLE: begin
                    preamble_count <= preamble_count + 1'b1;
                    if (preamble_count == 3'd7)
                        state <= DATA;
                end
                DATA: begin
                    byte_count <= byte_count + 1'b1;
                    if (byte_count == last_index && pad_count != 0)
                        state <= PAD;
                    else if (byte_count == last_index)
                        state <= FCS;
                    fcs_count <= '0;
                end
                PAD: begin
                    pad_count <= pad_count - 1'b1;
                    if (pad_count == 6'd1)
                        state <= FCS;
                end
                FCS: begin
                    fcs_count <= fcs_count + 1'b1;
                    if (fcs_count == 2'd3) begin
                        state <= GAP;
                        gap_count <= 4'(GAP_CYCLES);
                        release_slot <= 1'b1;
                        fetch <= FETCH_DONE;
                    end
                end
                default:
                    state <= IDLE;
            endcase

            // one byte-wide CRC step serves the data and the padding
            if (state == DATA || state == PAD)
                crc <= crc_byte(crc, state == DATA ? data_byte : 8'd0);

            // a ring reset cuts the frame short, without FCS, and forgets the head
            if (ring_in_reset && state != GAP && state != IDLE) begin
                state <= GAP;
                gap_count <= 4'(GAP_CYCLES);
                release_slot <= 1'b0;
            end

            // fetch sequence: mask word, eleven header words, then two words per point
            flight <= {flight[0], issue};
            data_flight <= {data_flight[0], issue && fetch != FETCH_MASK};
            if (next_wait != 2'd0)
                next_wait <= next_wait - 1'b1;
            next_ready <= next_wait == 2'd0;
            if (ring_in_reset)
                fetch <= FETCH_DONE;
            else case (fetch)
                FETCH_MASK:
                    if (issue)
                        fetch <= FETCH_MASK_WAIT;
                FETCH_MASK_WAIT:
                    if (flight[1] && !data_flight[1]) begin
                        remaining <= ring_read_data;
                        next_ready <= 1'b0;
                        next_wait <= 2'd3;
                        fetch <= FETCH_HEADER;
                    end
                FETCH_HEADER:
                    if (issue) begin
                        header_word <= header_word + 1'b1;
                        if (header_word == 4'd10)
                            fetch <= FETCH_FIRST;
                    end
                FETCH_FIRST:
                    if (issue) begin
                        point_slot <= slot_register;
                        next_ready <= 1'b0;
                        next_wait <= 2'd3;
                        fetch <= FETCH_SECOND;
                    end else if (next_ready && !points_left)
                        fetch <= FETCH_DONE;
                FETCH_SECOND:
                    if (issue)
                        fetch <= FETCH_FIRST;
                default: ;
            endcase
            slot_register <= next_slot;

            // the pending bit of a fetched point is cleared a cycle later, off the issue path
            clear_slot <= issue && fetch == FETCH_FIRST;

            word_count <= word_count_next;
            current_bytes <= current_bytes_next;
            if (load) begin
                word_head <= !word_head;
                current <= first_word ? head_word << 48 : head_word;
                first_word <= 1'b0;
            end else if (consume)
                current <= current << 8;
            if (state == DECIDE)
                word_head <= 1'b0;
        end

    // two-word buffer in flip-flops; the mask read does not enter it
    always_ff @(posedge clock)
        if (data_flight[1]) begin
            if (word_count == 2'd0 ? word_head : !word_head)
                word_one <= ring_read_data;
            else
                word_zero <= ring_read_data;
        end

    assign head_word = word_head ? word_one : word_zero;

    // output register
    logic [7:0] tx_byte;
    logic       tx_enable;

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            tx_byte <= '0;
            tx_enable <= 1'b0;
        end else begin
            tx_enable <= sending;
            case (state)
                PREAMBLE: tx_byte <= preamble_count == 3'd7 ? 8'hD5 : 8'h55;
                DATA:     tx_byte <= data_byte;
                FCS:      tx_byte <= ~crc[8 * fcs_count +: 8];
                default:  tx_byte <= 8'd0;
            endcase
        end

    assign txd_rise = tx_byte[3:0];
    assign txd_fall = tx_byte[7:4];
    assign tx_ctl_rise = tx_enable;
    assign tx_ctl_fall = tx_enable;

endmodule
