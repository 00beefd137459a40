module ctl_regs #(
    parameter bit GRADE7 = 1'b0,
    parameter int DTR_INTERVAL = 50_000,
    parameter int PHY_RESET_MS = 10
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         por_reset,

    input  logic         local_valid,
    input  logic         local_write,
    input  logic [11:0]  local_address,
    input  logic [31:0]  local_wdata,
    output logic [31:0]  local_rdata,

    output logic         ctl_soft_reset,
    output logic [5:1]   soft_reset,
    input  logic [5:1]   domain_reset,
    input  logic [5:1]   channel_ready,
    input  logic         pll_a_lock,
    input  logic         pll_b_lock,
    output logic         irq_n,
    output logic         phy_reset_n,
    output logic         millisecond,

    input  logic         unmapped_event,
    input  logic [5:1]   timeout_event,
    input  logic         error_event,
    input  logic [15:0]  error_address,
    input  logic [5:1]   domain_event,

    output logic         flash_valid,
    output logic         flash_write,
    output logic [6:0]   flash_address,
    output logic [31:0]  flash_wdata,
    input  logic [31:0]  flash_rdata,
    input  logic         load_good,
    input  logic         load_failed,
    input  logic         command_done,

    output logic [1:0]   align_auto,
    output logic [1:0]   align_now,
    output logic [7:0]   left_fco_error_limit,
    output logic [7:0]   right_fco_error_limit,
    output logic [7:0]   eye_min,
    output logic [63:0]  left_trim,
    output logic [63:0]  right_trim,
    input  logic [31:0]  left_align_status,
    input  logic [31:0]  right_align_status,
    input  logic [15:0]  left_align_time,
    input  logic [15:0]  right_align_time,
    input  logic [15:0]  left_fco_errors,
    input  logic [15:0]  right_fco_errors,
    input  logic [1:0]   clock_lost,
    input  logic [1:0]   frame_lost,
    input  logic [1:0]   side_good_event,
    input  logic [1:0]   attempt_failed
);

    localparam logic [11:0] ID                = 12'h000;
    localparam logic [11:0] VERSION           = 12'h001;
    localparam logic [11:0] SCRATCH           = 12'h002;
    localparam logic [11:0] RESET_CONTROL     = 12'h003;
    localparam logic [11:0] RESET_STATUS      = 12'h004;
    localparam logic [11:0] STATUS            = 12'h005;
    localparam logic [11:0] IRQ_ENABLE        = 12'h006;
    localparam logic [11:0] TEMPERATURE       = 12'h007;
    localparam logic [11:0] TEMPERATURE_LIMIT = 12'h008;
    localparam logic [11:0] PLL_A_LOSSES      = 12'h010;
    localparam logic [11:0] LEFT_LOSSES       = 12'h011;
    localparam logic [11:0] RIGHT_LOSSES      = 12'h012;
    localparam logic [11:0] BUS_TIMEOUTS      = 12'h013;
    localparam logic [11:0] LOAD_FAILURES     = 12'h014;
    localparam logic [11:0] RESET_CAUSE       = 12'h015;
    localparam logic [11:0] BUS_ERROR_ADDRESS = 12'h016;
    localparam logic [11:0] PHY_CONTROL       = 12'h017;
    localparam logic [11:0] ALIGN_CONTROL     = 12'h030;
    localparam logic [11:0] LEFT_ALIGN_STATUS = 12'h031;
    localparam logic [11:0] RIGHT_ALIGN_STATUS = 12'h032;
    localparam logic [11:0] LEFT_ALIGN_TIME   = 12'h033;
    localparam logic [11:0] RIGHT_ALIGN_TIME  = 12'h034;
    localparam logic [11:0] LEFT_FCO_ERRORS   = 12'h035;
    localparam logic [11:0] RIGHT_FCO_ERRORS  = 12'h036;
    localparam logic [11:0] LEFT_LANE_TRIM    = 12'h038;
    localparam logic [11:0] RIGHT_LANE_TRIM   = 12'h03a;

    logic write_strobe;
    assign write_strobe = local_valid && local_write;

    function automatic logic writes(logic [11:0] offset);
        return write_strobe && local_address == offset;
    endfunction

    // flash registers and page buffer live in the flash unit
    logic flash_selected;
    assign flash_selected = local_address[11:4] == 8'h02 || local_address[11:6] == 6'h01;
    assign flash_valid    = local_valid && flash_selected;
    assign flash_write    = local_write;
    assign flash_address  = local_address[6:0];
    assign flash_wdata    = local_wdata;

    // lock and reset state seen in ctl_clk
    logic       pll_a_seen;
    logic       pll_b_seen;
    logic       pll_a_last;
    logic       pll_b_last;
    logic [5:1] domain_reset_seen;

    sync_2ff #(.WIDTH(2)) lock_sync (
        .clk   (clk),
        .reset (por_reset),
        .in    ({pll_a_lock, pll_b_lock}),
        .out   ({pll_a_seen, pll_b_seen})
    );

    sync_2ff #(.WIDTH(5), .RESET_VALUE(5'h1f)) domain_sync (
        .clk   (clk),
        .reset (reset),
        .in    (domain_reset),
        .out   (domain_reset_seen)
    );

    // registers that only RESET_N clears
    logic [15:0] pll_a_losses;
    logic [1:0]  reset_cause;
    logic        pll_a_lost;
    logic        soft_reset_written;

    assign pll_a_lost = pll_a_last && !pll_a_seen;

    // the count stops on the carry out of its increment
    logic [16:0] pll_a_losses_next;

    assign pll_a_losses_next = {1'b0, pll_a_losses} + 1'b1;

    always_ff @(posedge clk or posedge por_reset)
        if (por_reset) begin
            pll_a_last   <= 1'b0;
            pll_b_last   <= 1'b0;
            pll_a_losses <= '0;
            reset_cause  <= 2'b01;
        end else begin
            pll_a_last <= pll_a_seen;
            pll_b_last <= pll_b_seen;
            if (pll_a_lost && !pll_a_losses_next[16])
                pll_a_losses <= pll_a_losses_next[15:0];
            // RESET_N in bit 0 and the ctl_clk soft reset in bit 3
            if (writes(RESET_CAUSE))
                reset_cause <= reset_cause & ~{local_wdata[3], local_wdata[0]};
            if (soft_reset_written)
                reset_cause[1] <= 1'b1;
        end

    // RESET_CAUSE bits 1 and 2
    // ctl_clk comes from PLL B and stops while it is unlocked, so a loss of
    // lock sets its flop asynchronously, and the flop is read through a
    // synchronizer. The set is held for as long as the lock is low, so it
    // wins over a host clear. Only a lock seen since RESET_N can be lost.
    logic [1:0] lock_held;
    logic [1:0] lock_loss;
    logic       pll_a_lock_lost;
    logic       pll_b_lock_lost;
    logic [1:0] lock_lost_seen;

    always_ff @(posedge clk or posedge por_reset)
        if (por_reset)
            lock_held <= '0;
        else
            lock_held <= lock_held | {pll_b_seen, pll_a_seen};

    assign lock_loss = lock_held & ~{pll_b_lock, pll_a_lock};

    // por_reset outlasts the first ctl_clk cycles after RESET_N, so its clear is synchronous
    always_ff @(posedge clk or posedge lock_loss[0])
        if (lock_loss[0])
            pll_a_lock_lost <= 1'b1;
        else if (por_reset || writes(RESET_CAUSE) && local_wdata[1])
            pll_a_lock_lost <= 1'b0;

    always_ff @(posedge clk or posedge lock_loss[1])
        if (lock_loss[1])
            pll_b_lock_lost <= 1'b1;
        else if (por_reset || writes(RESET_CAUSE) && local_wdata[2])
            pll_b_lock_lost <= 1'b0;

    sync_2ff #(.WIDTH(2)) lost_sync (
        .clk   (clk),
        .reset (por_reset),
        .in    ({pll_b_lock_lost, pll_a_lock_lost}),
        .out   (lock_lost_seen)
    );

    // ctl_clk soft reset, a pulse of 16 cycles that outlives this register
    logic [4:0] soft_reset_count;

    assign soft_reset_written = writes(RESET_CONTROL) && local_wdata[0];
    assign ctl_soft_reset     = soft_reset_count != 0;

    always_ff @(posedge clk or posedge por_reset)
        if (por_reset)
            soft_reset_count <= '0;
        else if (soft_reset_written)
            soft_reset_count <= 5'd16;
        else if (soft_reset_count != 0)
            soft_reset_count <= soft_reset_count - 1'b1;

    // temperature, one conversion a millisecond
    logic [$clog2(DTR_INTERVAL)-1:0] dtr_timer;
    logic        dtr_start;
    logic [7:0]  dtr_out;
    logic [7:0]  dtr_seen;
    logic [7:0]  dtr_last;
    logic [5:0]  temperature;
    logic        temperature_valid;
    logic        temperature_accept;
    logic        dtr_pending;
    logic [31:0] own_rdata;

    DTR dtr (
        .STARTPULSE (dtr_start),
        .DTROUT7    (dtr_out[7]),
        .DTROUT6    (dtr_out[6]),
        .DTROUT5    (dtr_out[5]),
        .DTROUT4    (dtr_out[4]),
        .DTROUT3    (dtr_out[3]),
        .DTROUT2    (dtr_out[2]),
        .DTROUT1    (dtr_out[1]),
        .DTROUT0    (dtr_out[0])
    );

    sync_2ff #(.WIDTH(8)) dtr_sync (.clk(clk), .reset(reset), .in(dtr_out), .out(dtr_seen));

    assign temperature_accept = dtr_pending && dtr_seen[7] && dtr_seen == dtr_last && !dtr_start;
    assign millisecond        = dtr_timer == $bits(dtr_timer)'(DTR_INTERVAL - 1);

    // registers cleared by a ctl_clk reset
    logic [20:0] status;
    logic [20:0] irq_enable;
    logic [5:0]  temperature_limit;
    logic [31:0] left_losses;
    logic [31:0] right_losses;
    logic [15:0] bus_timeouts;
    logic [15:0] load_failures;

    // saturating counters, a clear and an event in one cycle leave 1
    ctl_counter left_clock_count (.clk, .reset, .clear(writes(LEFT_LOSSES)), .count(clock_lost[0]),
                                  .value(left_losses[15:0]));
    ctl_counter left_frame_count (.clk, .reset, .clear(writes(LEFT_LOSSES)), .count(frame_lost[0]),
                                  .value(left_losses[31:16]));
    ctl_counter right_clock_count (.clk, .reset, .clear(writes(RIGHT_LOSSES)), .count(clock_lost[1]),
                                   .value(right_losses[15:0]));
    ctl_counter right_frame_count (.clk, .reset, .clear(writes(RIGHT_LOSSES)), .count(frame_lost[1]),
                                   .value(right_losses[31:16]));
    ctl_counter timeout_count (.clk, .reset, .clear(writes(BUS_TIMEOUTS)), .count(|timeout_event),
                               .value(bus_timeouts));
    ctl_counter failure_count (.clk, .reset, .clear(writes(LOAD_FAILURES)), .count(load_failed),
                               .value(load_failures));
    logic [15:0] bus_error_address;
    logic        phy_hold;
    logic [3:0]  phy_timer;
    logic [23:0] align_control;
    logic [20:0] status_events;

    assign status_events = {domain_event, |attempt_failed, temperature_accept && temperature_limit <= dtr_seen[5:0],
                            command_done, load_failed, load_good,
                            side_good_event[1], clock_lost[1] | frame_lost[1],
                            side_good_event[0], clock_lost[0] | frame_lost[0],
                            pll_a_lost || (pll_b_last && !pll_b_seen), timeout_event, unmapped_event};

    assign align_auto      = align_control[1:0];
    assign eye_min         = align_control[23:16];
    assign irq_n           = !(|(status & irq_enable));
    assign phy_reset_n     = !phy_hold && phy_timer == 4'(PHY_RESET_MS);

    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            soft_reset        <= '0;
            status            <= '0;
            irq_enable        <= '0;
            temperature_limit <= 6'h3f;
            bus_error_address <= '0;
            phy_hold          <= 1'b0;
            phy_timer         <= '0;
            align_control     <= 24'h08_1003;
            align_now         <= '0;
            left_trim         <= '0;
            right_trim        <= '0;
            dtr_timer         <= '0;
            dtr_start         <= 1'b0;
            dtr_last          <= '0;
            temperature       <= '0;
            temperature_valid <= 1'b0;
            dtr_pending       <= 1'b0;
        end else begin
            // host writes
            if (writes(RESET_CONTROL))     soft_reset <= local_wdata[5:1];
            if (writes(IRQ_ENABLE))        irq_enable <= local_wdata[20:0];
            if (writes(TEMPERATURE_LIMIT)) temperature_limit <= local_wdata[5:0];
            if (writes(PHY_CONTROL))       phy_hold <= local_wdata[0];
            if (writes(ALIGN_CONTROL))     align_control <= {local_wdata[23:8], 6'b0, local_wdata[1:0]};
            if (writes(LEFT_LANE_TRIM))        left_trim[31:0] <= local_wdata;
            if (writes(LEFT_LANE_TRIM + 1))    left_trim[63:32] <= local_wdata;
            if (writes(RIGHT_LANE_TRIM))       right_trim[31:0] <= local_wdata;
            if (writes(RIGHT_LANE_TRIM + 1))   right_trim[63:32] <= local_wdata;
            align_now <= writes(ALIGN_CONTROL) ? local_wdata[5:4] : 2'b00;

            // status: an event wins over a write of one in the same cycle
            status <= (writes(STATUS) ? status & ~local_wdata[20:0] : status) | status_events;

            if (error_event)
                bus_error_address <= error_address;

            // PHY reset counted in DTR periods from the end of the reset
            if (phy_timer != 4'(PHY_RESET_MS) && millisecond)
                phy_timer <= phy_timer + 1'b1;

            // DTR conversions
            dtr_timer <= millisecond ? '0 : dtr_timer + 1'b1;
            dtr_start <= dtr_timer < 16;
            dtr_last  <= dtr_seen;
            if (dtr_start)
                dtr_pending <= 1'b1;
            else if (temperature_accept)
                dtr_pending <= 1'b0;
            if (temperature_accept) begin
                temperature       <= dtr_seen[5:0];
                temperature_valid <= 1'b1;
            end

        end

    // The registers of this module lie at offsets 0x000 to 0x03F. Each one
    // has its own read flops, loaded in the cycle after its access and zero
    // otherwise through their synchronous reset, so the read data of every
    // source are merged with an OR and no read multiplexer is built.
    logic [31:0] read_map [64];
    logic [31:0] read_hold [64];

    // fco error limits
    // One register per side, placed beside its own capture side. The capture
    // clock compares it without a synchronizer, so it follows ALIGN_CONTROL
    // only while the side is not good, and only RESET_N resets it, like the
    // alignment that a ctl_clk reset keeps.
    (* keep *)
    always_ff @(posedge clk or posedge por_reset)
        if (por_reset) begin
            left_fco_error_limit  <= 8'h10;
            right_fco_error_limit <= 8'h10;
        end else begin
            if (!left_align_status[0])
                left_fco_error_limit <= align_control[15:8];
            if (!right_align_status[0])
                right_fco_error_limit <= align_control[15:8];
        end

    always_comb begin
        for (int k = 0; k < 64; k++)
            read_map[k] = '0;
        read_map[6'(ID)]                  = 32'h464d_4357;
        read_map[6'(VERSION)]             = {15'b0, GRADE7, 16'h0001};
        read_map[6'(RESET_CONTROL)]       = {26'b0, soft_reset, 1'b0};
        read_map[6'(RESET_STATUS)]        = {14'b0, pll_b_seen, pll_a_seen, 2'b0, channel_ready, 3'b0,
                                             domain_reset_seen, 1'b0};
        read_map[6'(STATUS)]              = {11'b0, status};
        read_map[6'(IRQ_ENABLE)]          = {11'b0, irq_enable};
        read_map[6'(TEMPERATURE)]         = {temperature_valid, 25'b0, temperature};
        read_map[6'(TEMPERATURE_LIMIT)]   = {26'b0, temperature_limit};
        read_map[6'(PLL_A_LOSSES)]        = {16'b0, pll_a_losses};
        read_map[6'(LEFT_LOSSES)]         = left_losses;
        read_map[6'(RIGHT_LOSSES)]        = right_losses;
        read_map[6'(BUS_TIMEOUTS)]        = {16'b0, bus_timeouts};
        read_map[6'(LOAD_FAILURES)]       = {16'b0, load_failures};
        read_map[6'(RESET_CAUSE)]         = {28'b0, reset_cause[1], lock_lost_seen, reset_cause[0]};
        read_map[6'(BUS_ERROR_ADDRESS)]   = {16'b0, bus_error_address};
        read_map[6'(PHY_CONTROL)]         = {31'b0, phy_hold};
        read_map[6'(ALIGN_CONTROL)]       = {8'b0, align_control};
        read_map[6'(LEFT_ALIGN_STATUS)]   = left_align_status;
        read_map[6'(RIGHT_ALIGN_STATUS)]  = right_align_status;
        read_map[6'(LEFT_ALIGN_TIME)]     = {16'b0, left_align_time};
        read_map[6'(RIGHT_ALIGN_TIME)]    = {16'b0, right_align_time};
        read_map[6'(LEFT_FCO_ERRORS)]     = {16'b0, left_fco_errors};
        read_map[6'(RIGHT_FCO_ERRORS)]    = {16'b0, right_fco_errors};
    end

    always_ff @(posedge clk)
        for (int k = 0; k < 64; k++)
            if (reset || !local_valid || local_address != 12'(k))
                read_hold[k] <= '0;
            else
                read_hold[k] <= read_map[k];

    always_comb begin
        own_rdata = '0;
        for (int k = 0; k < 64; k++)
            own_rdata = own_rdata | read_hold[k];
    end

    // SCRATCH and the lane trims, which only the host writes, are read back
    // from a block RAM copy. A word reads as zero until it has been written
    // since the last reset, through the output reset of the RAM.
    (* no_rw_check *) logic [31:0] word_copy [64];
    logic [31:0] copy_rdata;
    logic [4:0]  copy_written;
    logic        copy_word;
    logic [2:0]  copy_index;

    assign copy_word  = local_address == SCRATCH || local_address[11:2] == LEFT_LANE_TRIM[11:2];
    assign copy_index = local_address == SCRATCH ? 3'd0 : 3'd1 + 3'(local_address[1:0]);

    always_ff @(posedge clk) begin
        if (local_valid && local_write && copy_word)
            word_copy[local_address[5:0]] <= local_wdata;
        if (reset || !(local_valid && !local_write && copy_word && copy_written[copy_index]))
            copy_rdata <= '0;
        else
            copy_rdata <= word_copy[local_address[5:0]];
    end

    always_ff @(posedge clk or posedge reset)
        if (reset)
            copy_written <= '0;
        else if (local_valid && local_write && copy_word)
            copy_written[copy_index] <= 1'b1;

    assign local_rdata = own_rdata | copy_rdata | flash_rdata;

endmodule
