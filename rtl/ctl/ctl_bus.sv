module ctl_bus #(
    parameter int TIMEOUT = 64
) (
    input  logic             clk,
    input  logic             reset,

    input  logic             spi_request,
    input  logic             spi_write,
    input  logic [15:0]      spi_address,
    input  logic [31:0]      spi_wdata,
    output logic             spi_done,
    output logic             spi_unmapped,
    output logic             spi_timeout,
    output logic [31:0]      spi_rdata,

    input  logic             loader_request,
    input  logic             loader_write,
    input  logic [11:0]      loader_address,
    input  logic [31:0]      loader_wdata,
    output logic             loader_done,
    output logic             loader_timeout,
    output logic [31:0]      loader_rdata,

    output logic             local_valid,
    output logic             local_write,
    output logic [11:0]      local_address,
    output logic [31:0]      local_wdata,
    input  logic [31:0]      local_rdata,

    output logic [5:1]       hs_req,
    output logic [5:1]       hs_clear,
    output logic [5:1]       hs_write,
    output logic [5:1][11:0] hs_address,
    output logic [5:1][31:0] hs_wdata,
    input  logic [5:1]       hs_ack,
    input  logic [5:1][31:0] hs_rdata,
    input  logic [5:1]       hs_alive,

    output logic [5:1]       channel_ready,
    output logic             error_event,
    output logic [15:0]      error_address,
    output logic             unmapped_event,
    output logic [5:1]       timeout_event
);

    logic [5:1] channel_start;
    logic [5:1] channel_late;
    logic [5:1] channel_done;
    logic [5:1] channel_taking;
    logic [5:1] channel_error;
    logic [5:1] channel_busy;

    for (genvar n = 1; n <= 5; n++) begin : channels
        ctl_hs_master master (
            .clk       (clk),
            .reset     (reset),
            .start     (channel_start[n]),
            .late      (channel_late[n]),
            .busy      (channel_busy[n]),
            .done      (channel_done[n]),
            .taking    (channel_taking[n]),
            .timed_out (channel_error[n]),
            .ready     (channel_ready[n]),
            .hs_req    (hs_req[n]),
            .hs_clear  (hs_clear[n]),
            .hs_ack    (hs_ack[n]),
            .hs_alive  (hs_alive[n])
        );
    end

    // Each master has one age counter, cleared when its access reaches the
    // bus and running until the next one. Both the wait for a channel and
    // the channel itself end the access when it reaches the limit, and two
    // registers lie between that cycle and its completion.
    logic       spi_accept;
    logic       loader_accept;
    logic [6:0] spi_age;
    logic [6:0] loader_age;
    logic       spi_late;
    logic       loader_late;

    assign spi_late    = spi_age == 7'(TIMEOUT - 3);
    assign loader_late = loader_age == 7'(TIMEOUT - 3);

    always_ff @(posedge clk)
        if (reset || spi_accept)
            spi_age <= '0;
        else
            spi_age <= spi_age + 1'b1;

    always_ff @(posedge clk)
        if (reset || loader_accept)
            loader_age <= '0;
        else
            loader_age <= loader_age + 1'b1;

    // spi access
    logic       spi_taken;
    logic       spi_waiting;
    logic [3:0] spi_block;
    logic       local_pending;
    logic       spi_go;
    logic       spi_expire;

    assign spi_block  = spi_address[15:12];
    assign spi_accept = spi_request && !spi_taken;
    assign spi_go     = spi_waiting && !channel_busy[spi_block[2:0]];
    assign spi_expire = spi_waiting && spi_late;

    // loader access, block 2 only
    logic loader_taken;
    logic loader_waiting;
    logic loader_go;
    logic loader_expire;
    logic loader_owns;

    assign loader_accept = loader_request && !loader_taken;
    assign loader_go     = loader_waiting && !channel_busy[2] && !(spi_go && spi_block == 4'd2);
    assign loader_expire = loader_waiting && loader_late;

    // every channel takes the held fields of the spi access, and block 2
    // those of the loader when the loader starts it
    // the select follows the loader start rather than loader_owns, because
    // loader_owns is still high in the cycle after a loader access completes,
    // when a waiting spi access to block 2 can already start
    logic [5:1]       field_write;
    logic [5:1][11:0] field_address;
    logic [5:1][31:0] field_wdata;

    always_comb begin
        for (int n = 1; n <= 5; n++) begin
            channel_start[n] = spi_go && !spi_expire && spi_block == 4'(n);
            channel_late[n]  = spi_late;
            field_write[n]   = spi_write;
            field_address[n] = spi_address[11:0];
            field_wdata[n]   = spi_wdata;
        end
        if (loader_go && !loader_expire) begin
            channel_start[2] = 1'b1;
            field_write[2]   = loader_write;
            field_address[2] = loader_address;
            field_wdata[2]   = loader_wdata;
        end
        if (loader_owns)
            channel_late[2] = loader_late;
    end

    // channel fields
    // loaded when the access starts, a cycle before the master raises hs_req,
    // so the crossing starts at a register, and held until the next start
    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            hs_write   <= '0;
            hs_address <= '0;
            hs_wdata   <= '0;
        end else begin
            for (int n = 1; n <= 5; n++)
                if (channel_start[n]) begin
                    hs_write[n]   <= field_write[n];
                    hs_address[n] <= field_address[n];
                    hs_wdata[n]   <= field_wdata[n];
                end
        end

    // completions, at most one per master in a cycle
    logic [5:1] spi_from;
    logic       spi_channel_done;
    logic       spi_channel_error;
    logic       loader_channel_done;

    always_comb begin
        spi_from = channel_done;
        if (loader_owns)
            spi_from[2] = 1'b0;
        spi_channel_done    = |spi_from;
        spi_channel_error   = |(spi_from & channel_error);
        loader_channel_done = loader_owns && channel_done[2];
    end

    // read data of a good spi completion, taken from the responder in the
    // cycle before the completion and zero otherwise; block 0 gives zero
    // outside the cycle in which its access completes
    logic [5:1][31:0] channel_rdata;
    logic [31:0]      spi_read;

    always_ff @(posedge clk)
        for (int n = 1; n <= 5; n++)
            if (reset || !channel_taking[n] || (n == 2 && loader_owns))
                channel_rdata[n] <= '0;
            else
                channel_rdata[n] <= hs_rdata[n];

    always_comb begin
        spi_read = local_rdata;
        for (int n = 1; n <= 5; n++)
            spi_read = spi_read | channel_rdata[n];
    end

    // the loader takes the responder's read data, which stay until the next
    // access on the channel, and ignores them after an error
    assign loader_rdata = hs_rdata[2];

    logic spi_error;
    logic loader_error;

    assign spi_error    = (spi_accept && spi_block > 4'd5) || spi_expire || spi_channel_error;
    assign loader_error = loader_expire || (loader_channel_done && channel_error[2]);

    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            spi_taken      <= 1'b0;
            spi_waiting    <= 1'b0;
            local_pending  <= 1'b0;
            local_valid    <= 1'b0;
            local_write    <= 1'b0;
            local_address  <= '0;
            local_wdata    <= '0;
            spi_done       <= 1'b0;
            spi_unmapped   <= 1'b0;
            spi_timeout    <= 1'b0;
            spi_rdata      <= '0;
            loader_taken   <= 1'b0;
            loader_waiting <= 1'b0;
            loader_owns    <= 1'b0;
            loader_done    <= 1'b0;
            loader_timeout <= 1'b0;
            error_event    <= 1'b0;
            error_address  <= '0;
            unmapped_event <= 1'b0;
            timeout_event  <= '0;
        end else begin
            local_valid    <= 1'b0;
            unmapped_event <= 1'b0;

            // a new spi access: block 0 is local, 6 to 15 are unmapped
            if (spi_accept) begin
                spi_taken <= 1'b1;
                if (spi_block == 4'd0) begin
                    local_valid   <= 1'b1;
                    local_write   <= spi_write;
                    local_address <= spi_address[11:0];
                    local_wdata   <= spi_wdata;
                    local_pending <= 1'b1;
                end else if (spi_block > 4'd5) begin
                    unmapped_event <= 1'b1;
                end else begin
                    spi_waiting <= 1'b1;
                end
            end

            if (local_pending && !local_valid)
                local_pending <= 1'b0;

            // waiting for a channel still counts towards the time-out
            if (spi_expire || spi_go)
                spi_waiting <= 1'b0;

            if (loader_accept) begin
                loader_taken   <= 1'b1;
                loader_waiting <= 1'b1;
            end
            if (loader_expire) begin
                loader_waiting <= 1'b0;
            end else if (loader_go) begin
                loader_waiting <= 1'b0;
                loader_owns    <= 1'b1;
            end
            if (loader_channel_done)
                loader_owns <= 1'b0;

            // completions go back to whoever started them
            spi_done       <= (spi_accept && spi_block > 4'd5) || (local_pending && !local_valid)
                              || spi_expire || spi_channel_done;
            spi_unmapped   <= spi_accept && spi_block > 4'd5;
            spi_timeout    <= spi_expire || spi_channel_error;
            spi_rdata      <= spi_read;
            loader_done    <= loader_expire || loader_channel_done;
            loader_timeout <= loader_error;

            error_event   <= spi_error || loader_error;
            timeout_event <= channel_done & channel_error;
            if (spi_expire)
                timeout_event[spi_block[2:0]] <= 1'b1;
            if (loader_expire)
                timeout_event[2] <= 1'b1;
            if (loader_error)
                error_address <= {4'd2, loader_address};
            else if (spi_error)
                error_address <= spi_address;

            // a request stays up until its completion has been seen
            if (!spi_request)
                spi_taken <= 1'b0;
            if (!loader_request)
                loader_taken <= 1'b0;
        end

endmodule
