module ctl_top #(
    parameter bit GRADE7 = 1'b0
) (
    input  logic             ctl_clk,
    input  logic             ctl_reset,
    input  logic             por_reset,
    output logic             ctl_soft_reset,

    input  logic             spi_sck,
    input  logic             spi_cs_n,
    input  logic             spi_mosi,
    output logic             spi_miso,
    output logic             spi_miso_oe,
    output logic             irq_n,
    output logic             phy_reset_n,

    output logic [5:1]       hs_req,
    output logic [5:1]       hs_clear,
    output logic [5:1]       hs_write,
    output logic [5:1][11:0] hs_address,
    output logic [5:1][31:0] hs_wdata,
    input  logic [5:1]       hs_ack,
    input  logic [5:1][31:0] hs_rdata,
    input  logic [5:1]       hs_alive,

    input  logic [5:1]       domain_clk,
    input  logic [5:1]       domain_reset,
    input  logic [5:1]       domain_event,
    output logic [5:1]       soft_reset,
    input  logic             pll_a_lock,
    input  logic             pll_b_lock,

    output logic             flash_clk,
    output logic             flash_clk_ts,
    output logic             flash_cs_n,
    output logic [3:0]       flash_d_out,
    output logic [3:0]       flash_d_oe,
    input  logic [3:0]       flash_d_in,

    output logic             left_eclk_stop,
    output logic             left_clkdiv_reset,
    output logic             left_capture_reset,
    output logic             left_delay_load_n,
    output logic [8:0]       left_delay_move,
    output logic [8:0]       left_delay_direction,
    output logic             left_slip_request,
    output logic [7:0]       left_fco_error_limit,
    input  logic             left_fco_lost,
    input  logic [15:0]      left_fco_error_count,
    input  logic             left_activity,
    output logic             left_side_good,

    output logic             right_eclk_stop,
    output logic             right_clkdiv_reset,
    output logic             right_capture_reset,
    output logic             right_delay_load_n,
    output logic [8:0]       right_delay_move,
    output logic [8:0]       right_delay_direction,
    output logic             right_slip_request,
    output logic [7:0]       right_fco_error_limit,
    input  logic             right_fco_lost,
    input  logic [15:0]      right_fco_error_count,
    input  logic             right_activity,
    output logic             right_side_good
);

    // host link
    logic        spi_request;
    logic        spi_write;
    logic [15:0] spi_address;
    logic [31:0] spi_wdata;
    logic        spi_done;
    logic        spi_unmapped;
    logic        spi_timeout;
    logic [31:0] spi_rdata;

    ctl_spi_slave spi (
        .clk          (ctl_clk),
        .reset        (ctl_reset),
        .spi_sck      (spi_sck),
        .spi_cs_n     (spi_cs_n),
        .spi_mosi     (spi_mosi),
        .spi_miso     (spi_miso),
        .spi_miso_oe  (spi_miso_oe),
        .bus_request  (spi_request),
        .bus_write    (spi_write),
        .bus_address  (spi_address),
        .bus_wdata    (spi_wdata),
        .bus_done     (spi_done),
        .bus_unmapped (spi_unmapped),
        .bus_timeout  (spi_timeout),
        .bus_rdata    (spi_rdata)
    );

    // register bus
    logic        loader_request;
    logic        loader_write;
    logic [11:0] loader_address;
    logic [31:0] loader_wdata;
    logic        loader_done;
    logic        loader_timeout;
    logic [31:0] loader_rdata;
    logic        local_valid;
    logic        local_write;
    logic [11:0] local_address;
    logic [31:0] local_wdata;
    logic [31:0] local_rdata;
    logic [5:1]  channel_ready;
    logic        error_event;
    logic [15:0] error_address;
    logic        unmapped_event;
    logic [5:1]  timeout_event;

    ctl_bus bus (
        .clk            (ctl_clk),
        .reset          (ctl_reset),
        .spi_request    (spi_request),
        .spi_write      (spi_write),
        .spi_address    (spi_address),
        .spi_wdata      (spi_wdata),
        .spi_done       (spi_done),
        .spi_unmapped   (spi_unmapped),
        .spi_timeout    (spi_timeout),
        .spi_rdata      (spi_rdata),
        .loader_request (loader_request),
        .loader_write   (loader_write),
        .loader_address (loader_address),
        .loader_wdata   (loader_wdata),
        .loader_done    (loader_done),
        .loader_timeout (loader_timeout),
        .loader_rdata   (loader_rdata),
        .local_valid    (local_valid),
        .local_write    (local_write),
        .local_address  (local_address),
        .local_wdata    (local_wdata),
        .local_rdata    (local_rdata),
        .hs_req         (hs_req),
        .hs_clear       (hs_clear),
        .hs_write       (hs_write),
        .hs_address     (hs_address),
        .hs_wdata       (hs_wdata),
        .hs_ack         (hs_ack),
        .hs_rdata       (hs_rdata),
        .hs_alive       (hs_alive),
        .channel_ready  (channel_ready),
        .error_event    (error_event),
        .error_address  (error_address),
        .unmapped_event (unmapped_event),
        .timeout_event  (timeout_event)
    );

    // events of the other domains
    logic [5:1] event_seen;

    for (genvar n = 1; n <= 5; n++) begin : events
        pulse_sync event_sync (
            .source_clk   (domain_clk[n]),
            .source_reset (domain_reset[n]),
            .pulse_in     (domain_event[n]),
            .target_clk   (ctl_clk),
            .target_reset (ctl_reset),
            .pulse_out    (event_seen[n])
        );
    end

    // flash
    logic        flash_valid;
    logic        flash_write;
    logic [6:0]  flash_address;
    logic [31:0] flash_wdata;
    logic [31:0] flash_rdata;
    logic        load_good;
    logic        load_failed;
    logic        command_done;
    logic        millisecond;

    assign flash_clk_ts = 1'b0;

    ctl_flash flash (
        .clk          (ctl_clk),
        .reset        (ctl_reset),
        .millisecond  (millisecond),
        .reg_valid    (flash_valid),
        .reg_write    (flash_write),
        .reg_address  (flash_address),
        .reg_wdata    (flash_wdata),
        .reg_rdata    (flash_rdata),
        .bus_request  (loader_request),
        .bus_write    (loader_write),
        .bus_address  (loader_address),
        .bus_wdata    (loader_wdata),
        .bus_done     (loader_done),
        .bus_timeout  (loader_timeout),
        .bus_rdata    (loader_rdata),
        .load_good    (load_good),
        .load_failed  (load_failed),
        .command_done (command_done),
        .flash_clk    (flash_clk),
        .flash_cs_n   (flash_cs_n),
        .flash_d_out  (flash_d_out),
        .flash_d_oe   (flash_d_oe),
        .flash_d_in   (flash_d_in)
    );

    // alignment supervisor, one per side, with a shared microsecond tick
    logic [5:0] prescale;
    logic       microsecond;

    assign microsecond = prescale == 6'd49;

    always_ff @(posedge ctl_clk)
        if (ctl_reset || microsecond)
            prescale <= '0;
        else
            prescale <= prescale + 1'b1;

    logic [1:0]  align_auto;
    logic [1:0]  align_now;
    logic [7:0]  eye_min;
    logic [63:0] left_trim;
    logic [63:0] right_trim;
    logic [31:0] left_align_status;
    logic [31:0] right_align_status;
    logic [15:0] left_align_time;
    logic [15:0] right_align_time;
    logic [1:0]  clock_lost;
    logic [1:0]  frame_lost;
    logic [1:0]  side_good_event;
    logic [1:0]  attempt_failed;

    ctl_align left_align (
        .clk             (ctl_clk),
        .reset           (ctl_reset),
        .por_reset       (por_reset),
        .microsecond     (microsecond),
        .auto_enable     (align_auto[0]),
        .realign_now     (align_now[0]),
        .eye_min         (eye_min),
        .trim            (left_trim),
        .status          (left_align_status),
        .time_us         (left_align_time),
        .clock_lost      (clock_lost[0]),
        .frame_lost      (frame_lost[0]),
        .good_event      (side_good_event[0]),
        .attempt_failed  (attempt_failed[0]),
        .eclk_stop       (left_eclk_stop),
        .clkdiv_reset    (left_clkdiv_reset),
        .capture_reset   (left_capture_reset),
        .delay_load_n    (left_delay_load_n),
        .delay_move      (left_delay_move),
        .delay_direction (left_delay_direction),
        .slip_request    (left_slip_request),
        .fco_lost        (left_fco_lost),
        .fco_error_count (left_fco_error_count[8:0]),
        .activity        (left_activity),
        .side_good       (left_side_good)
    );

    ctl_align right_align (
        .clk             (ctl_clk),
        .reset           (ctl_reset),
        .por_reset       (por_reset),
        .microsecond     (microsecond),
        .auto_enable     (align_auto[1]),
        .realign_now     (align_now[1]),
        .eye_min         (eye_min),
        .trim            (right_trim),
        .status          (right_align_status),
        .time_us         (right_align_time),
        .clock_lost      (clock_lost[1]),
        .frame_lost      (frame_lost[1]),
        .good_event      (side_good_event[1]),
        .attempt_failed  (attempt_failed[1]),
        .eclk_stop       (right_eclk_stop),
        .clkdiv_reset    (right_clkdiv_reset),
        .capture_reset   (right_capture_reset),
        .delay_load_n    (right_delay_load_n),
        .delay_move      (right_delay_move),
        .delay_direction (right_delay_direction),
        .slip_request    (right_slip_request),
        .fco_lost        (right_fco_lost),
        .fco_error_count (right_fco_error_count[8:0]),
        .activity        (right_activity),
        .side_good       (right_side_good)
    );

    // block 0
    ctl_regs #(.GRADE7(GRADE7)) regs (
        .clk                (ctl_clk),
        .reset              (ctl_reset),
        .por_reset          (por_reset),
        .local_valid        (local_valid),
        .local_write        (local_write),
        .local_address      (local_address),
        .local_wdata        (local_wdata),
        .local_rdata        (local_rdata),
        .ctl_soft_reset     (ctl_soft_reset),
        .soft_reset         (soft_reset),
        .domain_reset       (domain_reset),
        .channel_ready      (channel_ready),
        .pll_a_lock         (pll_a_lock),
        .pll_b_lock         (pll_b_lock),
        .irq_n              (irq_n),
        .phy_reset_n        (phy_reset_n),
        .millisecond        (millisecond),
        .unmapped_event     (unmapped_event),
        .timeout_event      (timeout_event),
        .error_event        (error_event),
        .error_address      (error_address),
        .domain_event       (event_seen),
        .flash_valid        (flash_valid),
        .flash_write        (flash_write),
        .flash_address      (flash_address),
        .flash_wdata        (flash_wdata),
        .flash_rdata        (flash_rdata),
        .load_good          (load_good),
        .load_failed        (load_failed),
        .command_done       (command_done),
        .align_auto         (align_auto),
        .align_now          (align_now),
        .left_fco_error_limit  (left_fco_error_limit),
        .right_fco_error_limit (right_fco_error_limit),
        .eye_min            (eye_min),
        .left_trim          (left_trim),
        .right_trim         (right_trim),
        .left_align_status  (left_align_status),
        .right_align_status (right_align_status),
        .left_align_time    (left_align_time),
        .right_align_time   (right_align_time),
        .left_fco_errors    (left_fco_error_count),
        .right_fco_errors   (right_fco_error_count),
        .clock_lost         (clock_lost),
        .frame_lost         (frame_lost),
        .side_good_event    (side_good_event),
        .attempt_failed     (attempt_failed)
    );

endmodule
