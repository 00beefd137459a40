module point_framer (
    input  logic         clock,
    input  logic         reset,

    input  logic         in_valid,
    input  logic         in_last,
    input  logic [127:0] in_point,
    input  logic [191:0] in_pixel,

    output logic         ring_write,
    output logic [10:0]  ring_write_address,
    output logic [63:0]  ring_write_data,
    input  logic         slot_free,
    input  logic [2:0]   write_slot,
    input  logic         ring_in_reset,
    output logic         commit,
    output logic [37:0]  commit_descriptor,

    input  logic         reg_valid,
    input  logic         reg_write,
    input  logic [15:0]  reg_address,
    input  logic [31:0]  reg_write_data,
    output logic         reg_ready,
    output logic [31:0]  reg_read_data,
    output logic         reg_hit,

    output logic         drop_event
);

    localparam logic [3:0] DEST_MAC_HIGH  = 4'h0;
    localparam logic [3:0] DEST_MAC_LOW   = 4'h1;
    localparam logic [3:0] SRC_MAC_HIGH   = 4'h2;
    localparam logic [3:0] SRC_MAC_LOW    = 4'h3;
    localparam logic [3:0] SRC_IP         = 4'h4;
    localparam logic [3:0] DEST_IP        = 4'h5;
    localparam logic [3:0] UDP_PORTS      = 4'h6;
    localparam logic [3:0] IP_TTL_TOS     = 4'h7;
    localparam logic [3:0] AGE_OFFSET     = 4'h8;
    localparam logic [3:0] FRAMES_BUILT   = 4'h9;
    localparam logic [3:0] FRAMES_DROPPED = 4'hA;

    localparam logic [47:0] DEST_MAC_RESET   = 48'hFFFF_FFFF_FFFF;
    localparam logic [47:0] SRC_MAC_RESET    = 48'h0200_0000_0000;
    localparam logic [31:0] SRC_IP_RESET     = 32'd0;
    localparam logic [31:0] DEST_IP_RESET    = 32'hFFFF_FFFF;
    localparam logic [31:0] UDP_PORTS_RESET  = {16'd18000, 16'd18000};
    localparam logic [15:0] IP_TTL_TOS_RESET = 16'd64;
    localparam logic [15:0] AGE_OFFSET_RESET = 16'd3094;

    typedef enum logic [2:0] {IDLE, OPEN, DROP, COUNT, HEADER, SETTLE} state_t;

    // registers
    logic [47:0] dest_mac, src_mac;
    logic [31:0] src_ip, dest_ip, udp_ports;
    logic [15:0] ttl_tos, age_offset;
    logic [31:0] frames_built, frames_dropped;

    // registers 0x2260 to 0x226A, read data decoded from the offset alone
    logic [3:0] offset;
    logic       reg_written;

    assign offset = reg_address[3:0];
    assign reg_hit = reg_address[15:4] == 12'h226 && offset <= FRAMES_DROPPED;
    assign reg_written = reg_valid && reg_write && reg_hit;
    assign reg_ready = 1'b1;

    // read-back copy of the address registers in LUT RAM, with a flag per register for
    // a write since the reset, before which the reset value is read
    logic [31:0] shadow [16];
    logic [15:0] written;
    logic [31:0] shadow_data, reset_data;

    always_ff @(posedge clock)
        if (reg_written && offset <= AGE_OFFSET)
            shadow[offset] <= reg_write_data;

    assign shadow_data = shadow[offset];

    always_comb
        case (offset)
            DEST_MAC_HIGH:  reset_data = {16'd0, DEST_MAC_RESET[47:32]};
            DEST_MAC_LOW:   reset_data = DEST_MAC_RESET[31:0];
            SRC_MAC_HIGH:   reset_data = {16'd0, SRC_MAC_RESET[47:32]};
            SRC_MAC_LOW:    reset_data = SRC_MAC_RESET[31:0];
            SRC_IP:         reset_data = SRC_IP_RESET;
            DEST_IP:        reset_data = DEST_IP_RESET;
            UDP_PORTS:      reset_data = UDP_PORTS_RESET;
            IP_TTL_TOS:     reset_data = {16'd0, IP_TTL_TOS_RESET};
            AGE_OFFSET:     reset_data = {16'd0, AGE_OFFSET_RESET};
            default:        reset_data = '0;
        endcase

    always_comb
        case (offset)
            DEST_MAC_HIGH, SRC_MAC_HIGH, IP_TTL_TOS, AGE_OFFSET:
                reg_read_data = written[offset] ? {16'd0, shadow_data[15:0]} : reset_data;
            DEST_MAC_LOW, SRC_MAC_LOW, SRC_IP, DEST_IP, UDP_PORTS:
                reg_read_data = written[offset] ? shadow_data : reset_data;
            FRAMES_BUILT:   reg_read_data = frames_built;
            FRAMES_DROPPED: reg_read_data = frames_dropped;
            default:        reg_read_data = '0;
        endcase

    // input queue: beats wait here while a header is written. Bit 129 marks an end beat
    // whose pixel record could not be kept.
    logic [129:0] queue [16];
    logic [4:0]   queue_write, queue_read;
    logic         queue_empty, pop;
    logic [129:0] head;
    logic         record_kept;

    always_ff @(posedge clock)
        if (in_valid)
            queue[queue_write[3:0]] <= {in_last && !record_kept, in_last, in_point};

    assign queue_empty = queue_write == queue_read;
    assign head = queue[queue_read[3:0]];

    // the pixel record of an end beat waits in record_next until the beat leaves the
    // queue, and is then copied to record for the header. An end beat that arrives while
    // the waiting record is still held has its pixel dropped and counted, which can only
    // happen for two pixels closer than the queue delay.
    logic [191:0] record_next;
    logic         record_full, record_taken;

    assign record_taken = pop && head[128] && !head[129];
    assign record_kept = !record_full || record_taken;

    always_ff @(posedge clock)
        if (in_valid && in_last && record_kept)
            record_next <= in_pixel;

    // frame state
    state_t       state;
    logic         second_half;
    logic [2:0]   slot;
    logic [63:0]  mask;
    logic [31:0]  sequence_number;
    logic [191:0] record;
    logic [6:0]   count;
    logic [31:0]  per_beam;
    logic [7:0]   lost;
    logic [3:0]   step;
    logic [5:0]   point_slot;
    logic [63:0]  second_word;
    logic [5:0]   point_slot_held;
    logic         abandon;
    logic         last_step;
    logic         write_first, write_second, write_header;
    logic         pixel_dropped, pixel_built, pixel_closed;

    assign point_slot = head[23:18];
    assign pop = !queue_empty && (state == IDLE || state == DROP || (state == OPEN && !second_half && !ring_in_reset));

    always_ff @(posedge clock)
        if (record_taken && (state == IDLE && slot_free || state == OPEN))
            record <= record_next;

    logic [63:0] final_mask;
    logic [7:0]  lost_now;

    assign lost_now = {{4{record[6]}}, {4{record[7]}}};
    assign final_mask = mask & ~{{8{lost_now[7]}}, {8{lost_now[6]}}, {8{lost_now[5]}}, {8{lost_now[4]}},
                                 {8{lost_now[3]}}, {8{lost_now[2]}}, {8{lost_now[1]}}, {8{lost_now[0]}}};

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            dest_mac <= DEST_MAC_RESET;
            src_mac <= SRC_MAC_RESET;
            src_ip <= SRC_IP_RESET;
            dest_ip <= DEST_IP_RESET;
            udp_ports <= UDP_PORTS_RESET;
            ttl_tos <= IP_TTL_TOS_RESET;
            age_offset <= AGE_OFFSET_RESET;
            queue_write <= '0;
            queue_read <= '0;
            record_full <= 1'b0;
            state <= IDLE;
            second_half <= 1'b0;
            slot <= '0;
            sequence_number <= '0;
            lost <= '0;
            step <= '0;
            abandon <= 1'b0;
            written <= '0;
        end else begin
            if (reg_written && offset <= AGE_OFFSET)
                written[offset] <= 1'b1;
            if (reg_written)
                case (offset)
                    DEST_MAC_HIGH:  dest_mac[47:32] <= reg_write_data[15:0];
                    DEST_MAC_LOW:   dest_mac[31:0] <= reg_write_data;
                    SRC_MAC_HIGH:   src_mac[47:32] <= reg_write_data[15:0];
                    SRC_MAC_LOW:    src_mac[31:0] <= reg_write_data;
                    SRC_IP:         src_ip <= reg_write_data;
                    DEST_IP:        dest_ip <= reg_write_data;
                    UDP_PORTS:      udp_ports <= reg_write_data;
                    IP_TTL_TOS:     ttl_tos <= reg_write_data[15:0];
                    AGE_OFFSET:     age_offset <= reg_write_data[15:0];
                    default: ;
                endcase

            if (in_valid)
                queue_write <= queue_write + 1'b1;
            if (in_valid && in_last && record_kept)
                record_full <= 1'b1;
            else if (record_taken)
                record_full <= 1'b0;
            if (pop)
                queue_read <= queue_read + 1'b1;

            case (state)
                IDLE:
                    if (!queue_empty) begin
                        if (!slot_free) begin
                            if (!head[128])
                                state <= DROP;
                        end else begin
                            slot <= write_slot;
                            if (head[128]) begin
                                if (!head[129])
                                    state <= COUNT;
                            end else begin
                                second_half <= 1'b1;
                                state <= OPEN;
                            end
                        end
                    end
                OPEN:
                    if (ring_in_reset) begin
                        second_half <= 1'b0;
                        state <= DROP;
                    end else if (second_half)
                        second_half <= 1'b0;
                    else if (!queue_empty) begin
                        if (head[128] && head[129])
                            state <= SETTLE;
                        else if (head[128])
                            state <= COUNT;
                        else
                            second_half <= 1'b1;
                    end
                DROP:
                    if (!queue_empty && head[128])
                        state <= IDLE;
                COUNT: begin
                    lost <= lost_now;
                    step <= 4'd1;
                    state <= HEADER;
                end
                HEADER: begin
                    step <= step + 1'b1;
                    if (last_step)
                        state <= SETTLE;
                end
                SETTLE: begin
                    abandon <= 1'b0;
                    state <= IDLE;
                end
                default:
                    state <= IDLE;
            endcase

            if (ring_in_reset && (state == COUNT || state == HEADER))
                abandon <= 1'b1;

            if (pixel_closed)
                sequence_number <= sequence_number + 1'b1;
        end

    // the mask and the frame counters clear through the flip-flop set/reset input, with
    // the domain reset taken from a registered copy. The mask is cleared after every frame
    // and every dropped pixel, so setting a bit needs no clear term.
    logic clear_reset;

    always_ff @(posedge clock or posedge reset)
        if (reset)
            clear_reset <= 1'b1;
        else
            clear_reset <= 1'b0;

    always_ff @(posedge clock)
        if (clear_reset || state == SETTLE || state == DROP)
            mask <= '0;
        else if (write_first)
            mask[point_slot] <= 1'b1;

    // pixel counters
    assign last_step = state == HEADER && step == 4'd14;
    assign pixel_dropped = !queue_empty && head[128] && (state == IDLE || state == DROP)
                           && (!slot_free || head[129] || state == DROP)
                           || pop && head[128] && head[129] && state == OPEN
                           || last_step && (ring_in_reset || abandon);
    assign pixel_built = last_step && !ring_in_reset && !abandon;
    assign pixel_closed = pixel_dropped || pixel_built;

    // a clear in the cycle of an event leaves zero
    always_ff @(posedge clock) begin
        if (clear_reset || reg_written && offset == FRAMES_BUILT)
            frames_built <= '0;
        else if (pixel_built)
            frames_built <= frames_built + 1'b1;
        if (clear_reset || reg_written && offset == FRAMES_DROPPED)
            frames_dropped <= '0;
        else if (pixel_dropped)
            frames_dropped <= frames_dropped + 1'b1;
    end

    always_ff @(posedge clock or posedge reset)
        if (reset)
            drop_event <= 1'b0;
        else
            drop_event <= pixel_dropped;

    // points per beam, one beam a cycle from beam 0. A beam is counted a cycle before it
    // is added, with its side's lost flag, because the mask keeps the points of lost beams.
    logic        counting;
    logic [2:0]  beam;
    logic [3:0]  beam_count;
    logic [16:0] wire_sum;

    function automatic logic [3:0] ones(input logic [7:0] value);
        logic [3:0] total;
        total = '0;
        for (int i = 0; i < 8; i++)
            total = total + 4'(value[i]);
        return total;
    endfunction

    function automatic logic [12:0] times_983(input logic [3:0] value);
        case (value)
            4'd1:    return 13'd983;
            4'd2:    return 13'd1966;
            4'd3:    return 13'd2949;
            4'd4:    return 13'd3932;
            4'd5:    return 13'd4915;
            4'd6:    return 13'd5898;
            4'd7:    return 13'd6881;
            4'd8:    return 13'd7864;
            default: return 13'd0;
        endcase
    endfunction

    assign beam = state == COUNT ? 3'd0 : step[2:0];
    assign counting = state == HEADER && step <= 4'd8;

    always_ff @(posedge clock)
        beam_count <= lost_now[beam] ? 4'd0 : ones(mask[8 * beam +: 8]);

    // The wire time in dp_clk cycles, ceil(24 (94 + 16 n) / 25), equals (983 n + 5839) / 64
    // rounded down for every count n from 0 to 64, so it is summed per beam with the count.
    always_ff @(posedge clock)
        if (state == COUNT) begin
            count <= '0;
            wire_sum <= 17'd5839;
        end else if (counting) begin
            count <= count + 7'(beam_count);
            wire_sum <= wire_sum + 17'(times_983(beam_count));
            per_beam <= {per_beam[27:0], beam_count};
        end

    // header checksum, one 16-bit term a cycle with the carry wrapped round
    logic [15:0] checksum_term, checksum;
    logic [16:0] checksum_sum;

    always_comb
        case (step)
            4'd1:    checksum_term = 16'h8555;
            4'd2:    checksum_term = {ttl_tos[7:0], ttl_tos[15:8]};
            4'd3:    checksum_term = src_ip[31:16];
            4'd4:    checksum_term = src_ip[15:0];
            4'd5:    checksum_term = dest_ip[31:16];
            4'd6:    checksum_term = dest_ip[15:0];
            4'd7:    checksum_term = sequence_number[15:0];
            4'd9:    checksum_term = {5'd0, count, 4'd0};
            default: checksum_term = '0;
        endcase

    always_ff @(posedge clock)
        if (state == COUNT)
            checksum_sum <= '0;
        else
            checksum_sum <= 17'(checksum_sum[15:0]) + 17'(checksum_term) + 17'(checksum_sum[16]);

    assign checksum = ~checksum_sum[15:0];

    // header words, in an order that leaves the count and the checksum to the end
    logic [3:0]  header_word;
    logic [63:0] header_data;
    logic [15:0] ip_length, udp_length;
    logic [10:0] frame_length;

    assign ip_length = {5'd0, count + 7'd4, 4'd4};
    assign udp_length = {5'd0, count + 7'd3, 4'd0};
    assign frame_length = {count + 7'd5, 4'd2};

    always_comb
        case (step)
            4'd3:    header_word = 4'd0;
            4'd4:    header_word = 4'd1;
            4'd5:    header_word = 4'd4;
            4'd6:    header_word = 4'd7;
            4'd7:    header_word = 4'd8;
            4'd8:    header_word = 4'd9;
            4'd9:    header_word = 4'd10;
            4'd10:   header_word = 4'd2;
            4'd11:   header_word = 4'd5;
            4'd12:   header_word = 4'd6;
            4'd13:   header_word = 4'd3;
            default: header_word = 4'd15;
        endcase

    // header words as an AND-OR of one-hot selects, zero outside the header steps
    logic [15:0] word_select;

    always_comb begin
        word_select = '0;
        if (state == HEADER && step >= 4'd3)
            word_select[header_word] = 1'b1;
    end

    always_comb begin
        header_data = '0;
        if (word_select[0])
            header_data |= {48'd0, dest_mac[47:32]};
        if (word_select[1])
            header_data |= {dest_mac[31:0], src_mac[47:16]};
        if (word_select[2])
            header_data |= {src_mac[15:0], 16'h0800, 8'h45, ttl_tos[15:8], ip_length};
        if (word_select[3])
            header_data |= {sequence_number[15:0], 16'h4000, ttl_tos[7:0], 8'd17, checksum};
        if (word_select[4])
            header_data |= {src_ip, dest_ip};
        if (word_select[5])
            header_data |= {udp_ports, udp_length, 16'd0};
        if (word_select[6])
            header_data |= {8'd1, 1'b0, count, lost, record[7:2], 2'd0, sequence_number};
        if (word_select[7])
            header_data |= record[191:128];
        if (word_select[8])
            header_data |= {record[127:80], 16'd0};
        if (word_select[9])
            header_data |= {record[79:48], record[47:16]};
        if (word_select[10])
            header_data |= {per_beam, 32'd0};
        if (word_select[15])
            header_data |= final_mask;
    end

    // ring writes, registered on their way to the EBR
    logic        write_next;
    logic [10:0] address_next;
    logic [63:0] data_next;
    logic        commit_next;

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            ring_write <= 1'b0;
            commit <= 1'b0;
        end else begin
            ring_write <= write_next;
            commit <= commit_next;
        end

    always_ff @(posedge clock) begin
        ring_write_address <= address_next;
        ring_write_data <= data_next;
        commit_descriptor <= {wire_sum[16:6], frame_length, 16'(record[111:96] + age_offset)};
    end

    assign write_first = (state == IDLE && slot_free || state == OPEN && !second_half) && !queue_empty && !head[128];
    assign write_second = state == OPEN && second_half;
    assign write_header = state == HEADER && step >= 4'd3;

    always_comb begin
        write_next = write_first || write_second || write_header;
        commit_next = write_header && pixel_built;
        data_next = header_data | (write_second ? second_word : '0) | (write_first ? head[127:64] : '0);
        if (write_header)
            address_next = {slot, 4'd0, header_word};
        else if (write_second)
            address_next = {slot, 8'd16 + {1'b0, point_slot_held, 1'b1}};
        else
            address_next = {state == IDLE ? write_slot : slot, 8'd16 + {1'b0, point_slot, 1'b0}};
    end

    // second word of a point, written in the next cycle
    always_ff @(posedge clock) begin
        second_word <= head[63:0];
        point_slot_held <= point_slot;
    end

endmodule
