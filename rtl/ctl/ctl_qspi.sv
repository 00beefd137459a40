module ctl_qspi (
    input  logic        clk,
    input  logic        reset,

    input  logic        start,
    input  logic [7:0]  command,
    input  logic        with_address,
    input  logic [23:0] address,
    input  logic [1:0]  mode,
    input  logic [16:0] byte_count,
    input  logic        abort,
    output logic        busy,
    output logic        done,
    output logic        complete,

    input  logic [7:0]  tx_byte,
    output logic        tx_taken,
    output logic        rx_valid,
    output logic [7:0]  rx_byte,
    input  logic        rx_hold,

    output logic        flash_clk,
    output logic        flash_cs_n,
    output logic [3:0]  flash_d_out,
    output logic [3:0]  flash_d_oe,
    input  logic [3:0]  flash_d_in
);

    localparam logic [1:0] NO_DATA = 2'd0;
    localparam logic [1:0] WRITE   = 2'd1;
    localparam logic [1:0] READ4   = 2'd3;

    typedef enum logic [2:0] {IDLE, SELECT, HIGH, LOW, HOLD, DESELECT, GAP} state_t;
    state_t state;

    logic [30:0] header;
    logic [5:0]  header_left;
    logic [3:0]  dummy_left;
    logic [1:0]  data_mode;
    logic [16:0] bytes_left;
    logic [3:0]  cycles_left;
    logic [7:0]  shift;
    logic [2:0]  gap_count;
    logic        stop;

    logic [3:0] d_in;
    assign d_in = flash_d_in;

    assign busy = state != IDLE;

    logic [7:0] byte_in;
    assign byte_in = data_mode == READ4 ? {shift[3:0], d_in} : {shift[6:0], d_in[1]};

    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            state       <= IDLE;
            flash_clk   <= 1'b0;
            flash_cs_n  <= 1'b1;
            flash_d_out <= 4'hf;
            flash_d_oe  <= 4'h0;
            header      <= '0;
            header_left <= '0;
            dummy_left  <= '0;
            data_mode   <= NO_DATA;
            bytes_left  <= '0;
            cycles_left <= '0;
            shift       <= '0;
            gap_count   <= '0;
            stop        <= 1'b0;
            done        <= 1'b0;
            complete    <= 1'b0;
            tx_taken    <= 1'b0;
            rx_valid    <= 1'b0;
            rx_byte     <= '0;
        end else begin
            logic begin_byte;
            begin_byte = 1'b0;

            done     <= 1'b0;
            tx_taken <= 1'b0;
            rx_valid <= 1'b0;
            if (abort && busy)
                stop <= 1'b1;

            case (state)
                IDLE:
                    if (start) begin
                        header      <= {command[6:0], address};
                        header_left <= with_address ? 6'd32 : 6'd8;
                        dummy_left  <= mode == READ4 ? 4'd8 : 4'd0;
                        data_mode   <= mode;
                        bytes_left  <= mode == NO_DATA ? 17'd0 : byte_count;
                        cycles_left <= '0;
                        stop        <= 1'b0;
                        complete    <= 1'b0;
                        flash_cs_n  <= 1'b0;
                        flash_d_out <= {3'b111, command[7]};
                        flash_d_oe  <= 4'b1101;
                        state       <= SELECT;
                    end

                SELECT:
                    state <= HIGH;

                // rising edge: the flash takes D0
                HIGH: begin
                    flash_clk <= 1'b1;
                    state     <= LOW;
                end

                // falling edge: the input is sampled here, a whole clock after
                // the flash launched it, because USRMCLK adds an unknown delay
                // to the clock at the pin
                LOW: begin
                    flash_clk <= 1'b0;
                    state     <= HIGH;

                    if (header_left != 0) begin
                        header         <= {header[29:0], 1'b0};
                        header_left    <= header_left - 1'b1;
                        flash_d_out[0] <= header[30];
                        if (header_left == 6'd1) begin
                            if (dummy_left != 0)
                                flash_d_oe <= 4'h0;
                            else if (bytes_left != 0)
                                begin_byte = 1'b1;
                            else
                                state <= DESELECT;
                        end
                    end else if (dummy_left != 0) begin
                        dummy_left <= dummy_left - 1'b1;
                        if (dummy_left == 4'd1)
                            begin_byte = 1'b1;
                    end else begin
                        cycles_left <= cycles_left - 1'b1;
                        if (data_mode == WRITE) begin
                            shift          <= {shift[6:0], 1'b0};
                            flash_d_out[0] <= shift[7];
                        end else begin
                            shift <= byte_in;
                        end
                        if (cycles_left == 4'd1) begin
                            bytes_left <= bytes_left - 1'b1;
                            if (data_mode != WRITE) begin
                                rx_valid <= 1'b1;
                                rx_byte  <= byte_in;
                            end
                            if (bytes_left == 17'd1)
                                complete <= 1'b1;
                            if (bytes_left == 17'd1 || stop || abort)
                                state <= DESELECT;
                            else if (rx_hold)
                                state <= HOLD;
                            else
                                begin_byte = 1'b1;
                        end
                    end
                end

                // clock held low at a byte boundary until the reader has room
                HOLD:
                    if (stop) begin
                        state <= DESELECT;
                    end else if (!rx_hold) begin
                        begin_byte = 1'b1;
                        state      <= HIGH;
                    end

                DESELECT: begin
                    flash_cs_n  <= 1'b1;
                    flash_d_oe  <= 4'h0;
                    flash_d_out <= 4'hf;
                    gap_count   <= '0;
                    state       <= GAP;
                end

                // CS_N stays high for at least five cycles between commands
                GAP: begin
                    gap_count <= gap_count + 1'b1;
                    if (gap_count == 3'd4) begin
                        done  <= 1'b1;
                        state <= IDLE;
                    end
                end

                default:
                    state <= IDLE;
            endcase

            if (begin_byte) begin
                cycles_left <= data_mode == READ4 ? 4'd2 : 4'd8;
                if (data_mode == WRITE) begin
                    shift          <= {tx_byte[6:0], 1'b0};
                    flash_d_out[0] <= tx_byte[7];
                    tx_taken       <= 1'b1;
                end
            end
        end

endmodule
