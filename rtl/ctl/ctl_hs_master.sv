module ctl_hs_master (
    input  logic clk,
    input  logic reset,

    input  logic start,
    input  logic late,
    output logic busy,
    output logic done,
    output logic taking,
    output logic timed_out,
    output logic ready,

    output logic hs_req,
    output logic hs_clear,
    input  logic hs_ack,
    input  logic hs_alive
);

    logic ack_seen;
    logic alive_seen;

    sync_2ff #(.WIDTH(2)) back_sync (
        .clk   (clk),
        .reset (reset),
        .in    ({hs_ack, hs_alive}),
        .out   ({ack_seen, alive_seen})
    );

    typedef enum logic [2:0] {CLEAR, WAKE, IDLE, BUSY, DRAIN} state_t;
    state_t state;

    // the age of the access is kept by the bus, which counts from the
    // moment the access reached it
    logic expire;

    assign expire = busy && late;
    assign ready  = state == IDLE && alive_seen && !ack_seen;
    assign taking = state == BUSY && alive_seen && ack_seen && !expire;

    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            state     <= CLEAR;
            hs_req    <= 1'b0;
            hs_clear  <= 1'b1;
            busy      <= 1'b0;
            done      <= 1'b0;
            timed_out <= 1'b0;
        end else begin
            done      <= 1'b0;
            timed_out <= 1'b0;

            if (start)
                busy <= 1'b1;

            case (state)
                CLEAR:
                    if (!ack_seen && !alive_seen) begin
                        hs_clear <= 1'b0;
                        state    <= WAKE;
                    end

                WAKE:
                    if (alive_seen && !ack_seen)
                        state <= IDLE;

                IDLE:
                    if (busy && alive_seen && !ack_seen && !expire) begin
                        hs_req <= 1'b1;
                        state  <= BUSY;
                    end

                BUSY:
                    if (!alive_seen || expire) begin
                        hs_req   <= 1'b0;
                        hs_clear <= 1'b1;
                        state    <= CLEAR;
                    end else if (ack_seen) begin
                        hs_req <= 1'b0;
                        state  <= DRAIN;
                    end

                // an acknowledge that never falls is cleared like a stopped domain
                DRAIN:
                    if (!ack_seen) begin
                        state <= IDLE;
                    end else if (expire) begin
                        hs_clear <= 1'b1;
                        state    <= CLEAR;
                    end

                default:
                    state <= CLEAR;
            endcase

            // completion
            if (taking) begin
                done <= 1'b1;
                busy <= 1'b0;
            end else if (expire || (state == BUSY && !alive_seen)) begin
                done      <= 1'b1;
                timed_out <= 1'b1;
                busy      <= 1'b0;
            end
        end

endmodule
