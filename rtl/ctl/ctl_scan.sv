module ctl_scan #(
    parameter int FILTER = 6,
    parameter int SPACING = 3060,
    parameter int SIDE_LIMIT = 6144
) (
    input  logic               clk,
    input  logic               reset,
    input  logic               por_reset,

    input  logic               pixel_strobe_pin,
    input  logic [15:0]        angle_pin,
    input  logic               pll_b_lock,

    output logic               pixel_issue,
    output logic [15:0]        pixel_number,
    output logic [9:0]         left_offset,
    output logic [9:0]         right_offset,

    input  logic               left_status_valid,
    input  logic [15:0]        left_status_pixel,
    input  logic [31:0]        left_status_first,
    input  logic               left_status_lost,
    input  logic               left_status_short_tail,
    input  logic               left_status_truncated,
    input  logic               right_status_valid,
    input  logic [15:0]        right_status_pixel,
    input  logic [31:0]        right_status_first,
    input  logic               right_status_lost,
    input  logic               right_status_short_tail,
    input  logic               right_status_truncated,
    input  logic [5:0][15:0]   left_counts,
    input  logic [5:0][15:0]   right_counts,
    output logic [5:0]         left_clear,
    output logic [5:0]         right_clear,

    output logic               record_valid,
    output logic [191:0]       record,
    input  logic               record_full,
    output logic               lost_event,

    input  logic               reg_valid,
    input  logic               reg_write,
    input  logic [4:0]         reg_address,
    input  logic [31:0]        reg_wdata,
    output logic [31:0]        reg_rdata
);

    localparam logic [4:0] PIXEL_NUMBER   = 5'h00;
    localparam logic [4:0] TIMESTAMP_LOW  = 5'h01;
    localparam logic [4:0] TIMESTAMP_HIGH = 5'h02;
    localparam logic [4:0] ANGLE          = 5'h03;
    localparam logic [4:0] LEFT_OFFSET    = 5'h04;
    localparam logic [4:0] RIGHT_OFFSET   = 5'h05;
    localparam logic [4:0] SEQ_EARLY      = 5'h06;
    localparam logic [4:0] SEQ_GLITCHES   = 5'h07;
    localparam logic [4:0] LEFT_COUNTS    = 5'h08;
    localparam logic [4:0] RIGHT_COUNTS   = 5'h10;
    localparam logic [4:0] PLL_B_LOSSES   = 5'h18;

    // scanner pins
    logic        strobe;
    logic [15:0] angle;

    // The strobe bit leaves reset high and the filter counter full, so a
    // strobe that is high when the reset ends is never taken: the filter
    // starts counting only after the synchronized pin has been low.
    sync_2ff #(.WIDTH(17), .RESET_VALUE({1'b1, 16'h0})) pin_sync (
        .clk   (clk),
        .reset (reset),
        .in    ({pixel_strobe_pin, angle_pin}),
        .out   ({strobe, angle})
    );

    // glitch filter and spacing
    logic [3:0]  run;
    logic [$clog2(SPACING):0] since_last;
    logic        seen_before;
    logic        spaced;
    logic        filtered;
    logic        accept;
    logic        early;
    logic        glitch;

    assign filtered = strobe && run == 4'(FILTER - 1);
    assign accept   = filtered && (!seen_before || spaced);
    assign early    = filtered && !accept;
    assign glitch   = !strobe && run != 0 && run < 4'(FILTER);

    // time base
    logic [63:0] now;
    logic [31:0] next_number;

    // pixels waiting for the status of both sides, oldest at the tail;
    // their wide fields sit in small memories with one writer each
    logic [3:0]       open_valid;
    logic             late;
    logic [3:0]       left_done;
    logic [3:0]       right_done;
    logic [1:0]       tail;
    logic [31:0]      retire_number;
    logic             retire;

    // The memories have one read port, at the tail except in the cycle in
    // which the last retired pixel leaves as the record.
    logic [79:0] pixel_memory [4];
    logic [34:0] left_memory [8];
    logic [34:0] right_memory [8];
    logic        recording;
    logic        record_left;
    logic        record_right;
    logic [1:0]  record_slot;
    logic [1:0]  read_slot;
    logic [79:0] tail_pixel;
    logic [34:0] tail_left;
    logic [34:0] tail_right;

    // Words 4 to 7 of the side memories are never written and hold the
    // fields of a side that did not report (first index zero, lost). A
    // record reads them instead of masking the fields of its slot.
    initial
        for (int k = 0; k < 8; k++) begin
            left_memory[k]  = k < 4 ? '0 : 35'b100;
            right_memory[k] = k < 4 ? '0 : 35'b100;
        end

    assign read_slot  = recording ? record_slot : tail;
    assign tail_pixel = pixel_memory[read_slot];
    assign tail_left  = left_memory[{!record_left, read_slot}];
    assign tail_right = right_memory[{!record_right, read_slot}];
    assign retire     = open_valid[tail] && ((left_done[tail] && right_done[tail]) || late);

    // Pixels are accepted at least SPACING cycles apart and retire by their
    // own limit, so only the tail can reach its limit. It is found from the
    // low bits of its timestamp.
    logic [15:0] limit_stamp;

    assign limit_stamp = now[15:0] - 16'(SIDE_LIMIT);

    logic [1:0] left_slot;
    logic [1:0] right_slot;
    logic       left_match;
    logic       right_match;

    assign left_slot   = left_status_pixel[1:0];
    assign right_slot  = right_status_pixel[1:0];
    // The open pixels are numbered in order from the tail, so a slot below
    // the tail holds a pixel of the next group of four. The next group is
    // counted beside the retired number, which keeps its adder off the path
    // from the status compare to the slot memories.
    logic [15:2] tail_group;
    logic [15:2] next_group;
    logic        left_number_open;
    logic        right_number_open;

    assign tail_group        = retire_number[15:2];
    assign left_number_open  = left_status_pixel[15:2] == (left_slot < tail ? next_group : tail_group);
    assign right_number_open = right_status_pixel[15:2] == (right_slot < tail ? next_group : tail_group);
    assign left_match  = left_status_valid && open_valid[left_slot] && left_number_open && !left_done[left_slot];
    assign right_match = right_status_valid && open_valid[right_slot] && right_number_open && !right_done[right_slot];

    always_ff @(posedge clk) begin
        if (accept)
            pixel_memory[next_number[1:0]] <= {now, angle};
        if (left_match)
            left_memory[{1'b0, left_slot}] <= {left_status_first, left_status_lost,
                                               left_status_short_tail, left_status_truncated};
        if (right_match)
            right_memory[{1'b0, right_slot}] <= {right_status_first, right_status_lost,
                                                 right_status_short_tail, right_status_truncated};
    end

    // the record is read from the memories while it is valid
    logic [31:0] record_number;

    assign record = {record_number, tail_pixel, tail_left[34:3], tail_right[34:3],
                     8'h0, tail_left[2], tail_right[2], tail_left[1], tail_right[1],
                     tail_left[0], tail_right[0], 2'b00};

    assign lost_event = recording && (record[7] || record[6]);

    // registers
    logic [31:0] last_number;
    logic [63:0] last_time;
    logic [31:0] time_high;
    logic [15:0] last_angle;
    logic [15:0] early_count;
    logic [15:0] glitch_count;
    logic [31:0] pll_b_losses;
    logic        lock_seen;
    logic        lock_last;

    // Framing counter clears leave from flops, because they cross the die to
    // the counters at the sides. The flops need no reset, as reg_valid is low
    // in reset and the counters take their own reset first.
    logic        left_counts_write;
    logic        right_counts_write;

    assign left_counts_write  = reg_valid && reg_write && reg_address[4:3] == LEFT_COUNTS[4:3];
    assign right_counts_write = reg_valid && reg_write && reg_address[4:3] == RIGHT_COUNTS[4:3];

    always_ff @(posedge clk)
        for (int k = 0; k < 6; k++) begin
            left_clear[k]  <= left_counts_write && reg_address[2:0] == 3'(k);
            right_clear[k] <= right_counts_write && reg_address[2:0] == 3'(k);
        end

    ctl_counter early_counter (.clk, .reset, .clear(reg_valid && reg_write && reg_address == SEQ_EARLY),
                               .count(early), .value(early_count));
    ctl_counter glitch_counter (.clk, .reset, .clear(reg_valid && reg_write && reg_address == SEQ_GLITCHES),
                                .count(glitch), .value(glitch_count));


    // cleared at every accepted strobe, saturating above the spacing on the
    // carry out of its increment
    logic [$clog2(SPACING)+1:0] since_next;

    assign since_next = {1'b0, since_last} + 1'b1;

    always_ff @(posedge clk)
        if (reset || accept)
            since_last <= '0;
        else if (!since_next[$clog2(SPACING)+1])
            since_last <= since_next[$clog2(SPACING):0];

    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            run          <= 4'(FILTER);
            seen_before  <= 1'b0;
            spaced       <= 1'b0;
            now          <= '0;
            next_number  <= '0;
            pixel_issue  <= 1'b0;
            pixel_number <= '0;
            open_valid    <= '0;
            late          <= 1'b0;
            left_done     <= '0;
            right_done    <= '0;
            tail          <= '0;
            retire_number <= '0;
            next_group    <= 14'd1;
            record_valid <= 1'b0;
            recording    <= 1'b0;
            record_slot  <= '0;
            record_number <= '0;
            record_left  <= 1'b0;
            record_right <= 1'b0;
            last_number  <= '0;
            last_time    <= '0;
            time_high    <= '0;
            last_angle   <= '0;
            left_offset  <= 10'd16;
            right_offset <= 10'd16;
        end else begin
            now          <= now + 1'b1;
            pixel_issue  <= 1'b0;
            record_valid <= 1'b0;
            recording    <= 1'b0;

            // strobe
            if (!strobe)
                run <= '0;
            else if (run != 4'(FILTER))
                run <= run + 1'b1;

            // Registered, so the spacing compare stays off the accept path.
            // since_last is zero in the cycle after an accept and SPACING - 2
            // one cycle before the strobe SPACING cycles after it.
            spaced <= !accept && since_last >= ($clog2(SPACING) + 1)'(SPACING - 2);

            if (accept) begin
                logic [1:0] slot;
                slot = next_number[1:0];
                pixel_issue        <= 1'b1;
                pixel_number       <= next_number[15:0];
                next_number        <= next_number + 1'b1;
                seen_before        <= 1'b1;
                open_valid[slot]   <= 1'b1;
                left_done[slot]    <= 1'b0;
                right_done[slot]   <= 1'b0;
                last_number        <= next_number;
                last_time          <= now;
                last_angle         <= angle;
            end

            // side status, matched by pixel number
            if (left_match)
                left_done[left_slot] <= 1'b1;
            if (right_match)
                right_done[right_slot] <= 1'b1;
            late <= open_valid[tail] && !retire && !recording && tail_pixel[31:16] == limit_stamp;

            // records leave in pixel order; a side that never reported is lost
            if (retire) begin
                open_valid[tail] <= 1'b0;
                recording        <= 1'b1;
                tail             <= tail + 1'b1;
                retire_number    <= retire_number + 1'b1;
                if (retire_number[1:0] == 2'd3)
                    next_group <= next_group + 1'b1;
                record_valid     <= !record_full;
                record_slot      <= tail;
                record_number    <= retire_number;
                record_left      <= left_done[tail];
                record_right     <= right_done[tail];
            end

            // host access
            if (reg_valid && reg_write)
                case (reg_address)
                    LEFT_OFFSET:  left_offset <= reg_wdata[9:0];
                    RIGHT_OFFSET: right_offset <= reg_wdata[9:0];
                    default: ;
                endcase

            if (reg_valid && !reg_write && reg_address == TIMESTAMP_LOW)
                time_high <= last_time[63:32];
        end

    // Every register has its own read flops, loaded in the cycle after its
    // read and zero otherwise, and the read data are their OR. The framing
    // counters at both die edges go straight into their read flops.
    logic [31:0] read_map [32];
    logic [31:0] read_hold [32];

    always_comb begin
        for (int k = 0; k < 32; k++)
            read_map[k] = '0;
        read_map[PIXEL_NUMBER]   = last_number;
        read_map[TIMESTAMP_LOW]  = last_time[31:0];
        read_map[TIMESTAMP_HIGH] = time_high;
        read_map[ANGLE]          = {16'h0, last_angle};
        read_map[LEFT_OFFSET]    = {22'h0, left_offset};
        read_map[RIGHT_OFFSET]   = {22'h0, right_offset};
        read_map[SEQ_EARLY]      = {16'h0, early_count};
        read_map[SEQ_GLITCHES]   = {16'h0, glitch_count};
        read_map[PLL_B_LOSSES]   = pll_b_losses;
        for (int k = 0; k < 6; k++) begin
            read_map[8 + k]  = {16'h0, left_counts[k]};
            read_map[16 + k] = {16'h0, right_counts[k]};
        end
    end

    always_ff @(posedge clk)
        for (int k = 0; k < 32; k++)
            if (reset || !reg_valid || reg_write || reg_address != 5'(k))
                read_hold[k] <= '0;
            else
                read_hold[k] <= read_map[k];

    always_comb begin
        reg_rdata = '0;
        for (int k = 0; k < 32; k++)
            reg_rdata = reg_rdata | read_hold[k];
    end

    // PLL B lock losses, kept through a dp_clk reset
    sync_2ff lock_sync (.clk(clk), .reset(por_reset), .in(pll_b_lock), .out(lock_seen));

    logic [32:0] pll_b_losses_next;

    assign pll_b_losses_next = {1'b0, pll_b_losses} + 1'b1;

    always_ff @(posedge clk or posedge por_reset)
        if (por_reset) begin
            lock_last    <= 1'b0;
            pll_b_losses <= '0;
        end else begin
            lock_last <= lock_seen;
            if (lock_last && !lock_seen && !pll_b_losses_next[32])
                pll_b_losses <= pll_b_losses_next[31:0];
        end

endmodule
