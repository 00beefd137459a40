module ctl_flash #(
    parameter logic [23:0] CAL_BASE = 24'h80_0000,
    parameter logic [16:0] PAYLOAD_BYTES = 17'd104_448,
    parameter int WORD_WRITES = 24_576,
    parameter int PROGRAM_LIMIT_MS = 10,
    parameter int ERASE_LIMIT_MS = 500
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        millisecond,

    input  logic        reg_valid,
    input  logic        reg_write,
    input  logic [6:0]  reg_address,
    input  logic [31:0] reg_wdata,
    output logic [31:0] reg_rdata,


    output logic        bus_request,
    output logic        bus_write,
    output logic [11:0] bus_address,
    output logic [31:0] bus_wdata,
    input  logic        bus_done,
    input  logic        bus_timeout,
    input  logic [31:0] bus_rdata,

    output logic        load_good,
    output logic        load_failed,
    output logic        command_done,

    output logic        flash_clk,
    output logic        flash_cs_n,
    output logic [3:0]  flash_d_out,
    output logic [3:0]  flash_d_oe,
    input  logic [3:0]  flash_d_in
);

    localparam logic [31:0] MAGIC = 32'h464d_434c;
    localparam logic [15:0] VERSION = 16'd1;

    localparam logic [11:0] CAL_CONTROL    = 12'h240;
    localparam logic [11:0] LOAD_ADDRESS   = 12'h24a;
    localparam logic [11:0] LOAD_DATA_HIGH = 12'h24b;
    localparam logic [11:0] LOAD_DATA_LOW  = 12'h24c;
    localparam logic [11:0] SLOPE_ADDRESS  = 12'h250;
    localparam logic [11:0] SLOPE_DATA     = 12'h251;

    localparam logic [3:0] RESULT_NONE    = 4'd0;
    localparam logic [3:0] RESULT_GOOD    = 4'd1;
    localparam logic [3:0] RESULT_MAGIC   = 4'd2;
    localparam logic [3:0] RESULT_VERSION = 4'd3;
    localparam logic [3:0] RESULT_LENGTH  = 4'd4;
    localparam logic [3:0] RESULT_CRC     = 4'd5;
    localparam logic [3:0] RESULT_BUS     = 4'd6;

    localparam logic [1:0] NO_DATA = 2'd0;
    localparam logic [1:0] WRITE   = 2'd1;
    localparam logic [1:0] READ    = 2'd2;
    localparam logic [1:0] READ4   = 2'd3;

    function automatic logic [31:0] crc_step(logic [31:0] crc, logic [1:0] data);
        logic [31:0] value;
        value = crc;
        for (int k = 0; k < 2; k++)
            value = (value >> 1) ^ ((value[0] ^ data[k]) ? 32'hedb8_8320 : 32'h0);
        return value;
    endfunction

    // serial engine
    logic        op_start;
    logic [7:0]  op_command;
    logic        op_with_address;
    logic [23:0] op_address;
    logic [1:0]  op_mode;
    logic [16:0] op_bytes;
    logic        op_abort;
    logic        op_busy;
    logic        op_done;
    logic        op_complete;
    logic [7:0]  tx_byte;
    logic        tx_taken;
    logic        rx_valid;
    logic [7:0]  rx_byte;
    logic        rx_hold;

    ctl_qspi engine (
        .clk          (clk),
        .reset        (reset),
        .start        (op_start),
        .command      (op_command),
        .with_address (op_with_address),
        .address      (op_address),
        .mode         (op_mode),
        .byte_count   (op_bytes),
        .abort        (op_abort),
        .busy         (op_busy),
        .done         (op_done),
        .complete     (op_complete),
        .tx_byte      (tx_byte),
        .tx_taken     (tx_taken),
        .rx_valid     (rx_valid),
        .rx_byte      (rx_byte),
        .rx_hold      (rx_hold),
        .flash_clk    (flash_clk),
        .flash_cs_n   (flash_cs_n),
        .flash_d_out  (flash_d_out),
        .flash_d_oe   (flash_d_oe),
        .flash_d_in   (flash_d_in)
    );

    // Page buffer, one port: the running command owns it. The word read in
    // a write cycle is never used, so the block RAM may return either word.
    (* no_rw_check *) logic [31:0] page [64];
    logic [5:0]  page_address;
    logic [3:0]  page_write;
    logic [31:0] page_wdata;
    logic [31:0] page_rdata;

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 4; lane++)
            if (page_write[lane])
                page[page_address][8*lane +: 8] <= page_wdata[8*lane +: 8];
        page_rdata <= page[page_address];
    end

    // host registers; the page buffer reads as zero while a command runs
    logic [31:0] register_rdata;
    logic        page_read;
    logic [23:0] flash_address;
    logic [8:0]  flash_length;
    logic [8:0]  length;
    logic [7:0]  status_register;
    logic [3:0]  load_result;
    logic        refused;
    logic        failed;
    logic        load_waiting;

    // both zero outside the cycle after a read
    assign reg_rdata = (page_read ? page_rdata : '0) | register_rdata;
    assign length = flash_length == 0 || flash_length > 9'd256 ? 9'd256 : flash_length;

    typedef enum logic [3:0] {
        H_IDLE, H_ENABLE, H_PROGRAM, H_ERASE, H_POLL, H_STATUS, H_READ, H_FINISH
    } host_t;
    host_t host;

    typedef enum logic [3:0] {
        L_IDLE, L_READY, L_CHECK, L_CONTROL_READ, L_CONTROL_CLEAR, L_LOAD_ADDRESS,
        L_STREAM, L_SLOPE_ADDRESS, L_CONTROL_SET, L_END
    } loader_t;
    loader_t loader;

    logic host_busy;
    logic loader_busy;
    assign host_busy   = host != H_IDLE;
    assign loader_busy = loader != L_IDLE;

    logic command_write;
    logic page_host;
    assign command_write = reg_valid && reg_write && reg_address == 7'h20;
    assign page_host     = reg_valid && reg_address[6];

    // The engine takes its command when it starts, in the cycle after the
    // state of the host command or of the loader has moved to that command.
    always_comb begin
        op_command      = 8'h05;
        op_with_address = 1'b0;
        op_address      = flash_address;
        op_mode         = READ;
        op_bytes        = 17'd1;
        if (loader_busy) begin
            if (loader == L_CHECK || loader == L_STREAM) begin
                op_command      = 8'h6b;
                op_with_address = 1'b1;
                op_mode         = READ4;
            end
            op_address = loader == L_CHECK ? CAL_BASE : CAL_BASE + 24'd16;
            if (loader == L_CHECK)
                op_bytes = PAYLOAD_BYTES + 17'd16;
            else if (loader == L_STREAM)
                op_bytes = PAYLOAD_BYTES;
        end else begin
            case (host)
                H_ENABLE: begin
                    op_command = 8'h06;
                    op_mode    = NO_DATA;
                end
                H_PROGRAM: begin
                    op_command      = 8'h02;
                    op_with_address = 1'b1;
                    op_mode         = WRITE;
                    op_bytes        = 17'(length);
                end
                H_ERASE: begin
                    op_command      = 8'h20;
                    op_with_address = 1'b1;
                    op_mode         = NO_DATA;
                end
                H_READ: begin
                    op_command      = 8'h03;
                    op_with_address = 1'b1;
                    op_bytes        = 17'(length);
                end
                default: ;
            endcase
        end
    end

    // page buffer port; a page read writes each byte into its lane, and the
    // first byte of a word clears the rest, so a short tail reads as zero
    logic [8:0] byte_index;

    always_comb begin
        page_address = reg_address[5:0];
        page_write   = {4{page_host && reg_write && !host_busy}};
        page_wdata   = reg_wdata;
        if (host_busy) begin
            page_address = byte_index[7:2];
            page_write   = '0;
            if (host == H_READ && rx_valid)
                page_write = byte_index[1:0] == 2'd0 ? 4'b1111 : 4'b1000 >> byte_index[1:0];
            page_wdata = byte_index[1:0] == 2'd0 ? {rx_byte, 24'h0} : {4{rx_byte}};
        end
    end

    always_comb
        case (byte_index[1:0])
            2'd0: tx_byte = page_rdata[31:24];
            2'd1: tx_byte = page_rdata[23:16];
            2'd2: tx_byte = page_rdata[15:8];
            default: tx_byte = page_rdata[7:0];
        endcase

    // loader stream state
    logic [4:0]  header_index;
    logic        header_wrong;
    logic        header_failed;
    logic [31:0] header_crc;
    logic [31:0] crc;
    logic [23:0] assembly;
    logic [1:0]  assembly_count;
    logic        word_full;
    logic [31:0] word;
    logic [15:0] word_count;
    logic [31:0] control_value;
    logic        stream_done;
    logic        start_load;
    logic [8:0]  poll_time;
    logic        poll_erase;

    // The payload CRC takes two bits a cycle. A quad read delivers a byte
    // every four cycles, so each byte is done when the next one arrives, and
    // the last one well before the engine reports the end of the read.
    logic [7:0] crc_data;
    logic [2:0] crc_steps;

    always_ff @(posedge clk) begin
        if (reset || (loader == L_READY && op_done && !status_register[0]))
            crc <= '1;
        else if (crc_steps != 0)
            crc <= crc_step(crc, crc_data[1:0]);

        if (reset) begin
            crc_steps <= '0;
        end else if (loader == L_CHECK && rx_valid && header_index[4]) begin
            crc_data  <= rx_byte;
            crc_steps <= 3'd4;
        end else if (crc_steps != 0) begin
            crc_data  <= crc_data >> 2;
            crc_steps <= crc_steps - 1'b1;
        end
    end

    // Header bytes are checked as they arrive. A wrong byte is remembered
    // until the end of its field (magic 0 to 3, version 4 and 5, length 8 to
    // 11), where the load ends with that field's result.
    logic [7:0] header_expected;
    logic       header_checked;

    always_comb begin
        header_checked = 1'b1;
        case (header_index[3:0])
            4'd0:  header_expected = MAGIC[31:24];
            4'd1:  header_expected = MAGIC[23:16];
            4'd2:  header_expected = MAGIC[15:8];
            4'd3:  header_expected = MAGIC[7:0];
            4'd4:  header_expected = VERSION[15:8];
            4'd5:  header_expected = VERSION[7:0];
            4'd8:  header_expected = 8'(PAYLOAD_BYTES >> 24);
            4'd9:  header_expected = 8'(PAYLOAD_BYTES >> 16);
            4'd10: header_expected = 8'(PAYLOAD_BYTES >> 8);
            4'd11: header_expected = 8'(PAYLOAD_BYTES);
            default: begin
                header_expected = 8'h0;
                header_checked  = 1'b0;
            end
        endcase
    end

    assign header_failed = header_wrong || (header_checked && !header_index[4] && rx_byte != header_expected);

    // the engine stops at a byte boundary when the next byte would complete
    // a word while the last one still waits for the bus
    logic streaming;
    assign streaming = loader == L_STREAM || loader == L_SLOPE_ADDRESS;
    assign rx_hold   = streaming && word_full && assembly_count >= 2'd2;

    // one set of read flops per register, merged with an OR
    logic [23:0] address_rdata;
    logic [8:0]  length_rdata;
    logic [17:0] status_rdata;

    always_ff @(posedge clk) begin
        if (reset || !reg_valid || reg_write || reg_address != 7'h21)
            address_rdata <= '0;
        else
            address_rdata <= flash_address;
        if (reset || !reg_valid || reg_write || reg_address != 7'h22)
            length_rdata <= '0;
        else
            length_rdata <= flash_length;
        if (reset || !reg_valid || reg_write || reg_address != 7'h23)
            status_rdata <= '0;
        else
            status_rdata <= {failed, refused, status_register, load_result, load_waiting, 1'b0,
                             loader_busy, host_busy};
    end

    assign register_rdata = {8'h0, address_rdata} | {23'h0, length_rdata} | {14'h0, status_rdata};

    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            host            <= H_IDLE;
            loader          <= L_IDLE;
            flash_address   <= '0;
            flash_length    <= 9'd256;
            status_register <= '0;
            load_result     <= RESULT_NONE;
            refused         <= 1'b0;
            failed          <= 1'b0;
            load_waiting    <= 1'b0;
            start_load      <= 1'b1;
            op_start        <= 1'b0;
            op_abort        <= 1'b0;
            byte_index      <= '0;
            header_index    <= '0;
            header_wrong    <= 1'b0;
            header_crc      <= '0;
            assembly        <= '0;
            assembly_count  <= '0;
            word_full       <= 1'b0;
            word            <= '0;
            word_count      <= '0;
            control_value   <= '0;
            stream_done     <= 1'b0;
            poll_time       <= '0;
            poll_erase      <= 1'b0;
            bus_request     <= 1'b0;
            bus_write       <= 1'b0;
            bus_address     <= '0;
            bus_wdata       <= '0;
            load_good       <= 1'b0;
            load_failed     <= 1'b0;
            command_done    <= 1'b0;
            page_read       <= 1'b0;
        end else begin
            op_start     <= 1'b0;
            op_abort     <= 1'b0;
            load_good    <= 1'b0;
            load_failed  <= 1'b0;
            command_done <= 1'b0;

            // registers
            if (reg_valid && reg_write && reg_address == 7'h21)
                flash_address <= reg_wdata[23:0];
            if (reg_valid && reg_write && reg_address == 7'h22)
                flash_length <= reg_wdata[8:0];
            page_read <= reg_valid && !reg_write && reg_address[6] && !host_busy;

            // host commands: one flash operation at a time, a load waits for
            // a host command, anything else that arrives while busy is refused
            if (command_write) begin
                if (reg_wdata[3:0] == 4'd5 && !loader_busy && !start_load) begin
                    refused <= 1'b0;
                    if (host_busy)
                        load_waiting <= 1'b1;
                    else
                        start_load <= 1'b1;
                end else if (reg_wdata[3:0] != 4'd0 && reg_wdata[3:0] < 4'd5
                             && !host_busy && !loader_busy && !start_load && !load_waiting) begin
                    refused    <= 1'b0;
                    failed     <= 1'b0;
                    byte_index <= '0;
                    case (reg_wdata[3:0])
                        4'd1: begin
                            poll_erase <= 1'b0;
                            host       <= H_ENABLE;
                        end
                        4'd2: begin
                            poll_erase <= 1'b1;
                            host       <= H_ENABLE;
                        end
                        4'd3: begin
                            host       <= H_STATUS;
                        end
                        default: begin
                            host       <= H_READ;
                        end
                    endcase
                    op_start        <= 1'b1;
                end else begin
                    refused <= 1'b1;
                end
            end

            case (host)
                H_ENABLE:
                    if (op_done) begin
                        host            <= host_t'(poll_erase ? H_ERASE : H_PROGRAM);
                        op_start        <= 1'b1;
                    end

                H_PROGRAM, H_ERASE:
                    if (op_done) begin
                        host            <= H_POLL;
                        poll_time       <= '0;
                        op_start        <= 1'b1;
                    end

                // Status reads until the write is done or the limit passes. The
                // time is counted in milliseconds of the free-running DTR timer,
                // so a write fails between the limit and a millisecond after it.
                H_POLL: begin
                    if (millisecond)
                        poll_time <= poll_time + 1'b1;
                    if (rx_valid)
                        status_register <= rx_byte;
                    if (op_done) begin
                        if (!status_register[0]) begin
                            host <= H_FINISH;
                        end else if (poll_time > 9'(poll_erase ? ERASE_LIMIT_MS : PROGRAM_LIMIT_MS)) begin
                            failed <= 1'b1;
                            host   <= H_FINISH;
                        end else begin
                            op_start <= 1'b1;
                        end
                    end
                end

                H_STATUS: begin
                    if (rx_valid)
                        status_register <= rx_byte;
                    if (op_done)
                        host <= H_FINISH;
                end

                H_READ: begin
                    if (rx_valid)
                        byte_index <= byte_index + 1'b1;
                    if (op_done)
                        host <= H_FINISH;
                end

                H_FINISH: begin
                    command_done <= 1'b1;
                    host         <= H_IDLE;
                    if (load_waiting) begin
                        load_waiting <= 1'b0;
                        start_load   <= 1'b1;
                    end
                end

                default: ;
            endcase

            if (tx_taken)
                byte_index <= byte_index + 1'b1;

            // calibration loader
            case (loader)
                L_IDLE:
                    if (start_load && !host_busy && !op_busy) begin
                        start_load      <= 1'b0;
                        loader          <= L_READY;
                        op_start        <= 1'b1;
                    end

                // wait for any program or erase in the flash to end
                L_READY: begin
                    if (rx_valid)
                        status_register <= rx_byte;
                    if (op_done) begin
                        op_start <= 1'b1;
                        if (!status_register[0]) begin
                            loader          <= L_CHECK;
                            header_index    <= '0;
                            header_wrong    <= 1'b0;
                        end
                    end
                end

                // read-only pass: header, then the CRC of the payload
                L_CHECK: begin
                    if (rx_valid) begin
                        if (!header_index[4])
                            header_index <= header_index + 1'b1;
                        header_wrong <= header_failed;
                        if (!header_index[4] && header_index[3:2] == 2'd3)
                            header_crc <= {header_crc[23:0], rx_byte};

                        if (header_index == 5'd3 && header_failed) begin
                            load_result <= RESULT_MAGIC;
                            op_abort    <= 1'b1;
                        end else if (header_index == 5'd5 && header_failed) begin
                            load_result <= RESULT_VERSION;
                            op_abort    <= 1'b1;
                        end else if (header_index == 5'd11 && header_failed) begin
                            load_result <= RESULT_LENGTH;
                            op_abort    <= 1'b1;
                        end
                    end
                    if (op_done) begin
                        if (!op_complete) begin
                            loader <= L_END;
                        end else if (~crc != header_crc) begin
                            load_result <= RESULT_CRC;
                            loader      <= L_END;
                        end else begin
                            loader      <= L_CONTROL_READ;
                            bus_request <= 1'b1;
                            bus_write   <= 1'b0;
                            bus_address <= CAL_CONTROL;
                        end
                    end
                end

                // write pass, behind the channel of block 2
                L_CONTROL_READ:
                    if (bus_done) begin
                        bus_request   <= 1'b0;
                        control_value <= bus_rdata;
                        loader        <= loader_t'(bus_timeout ? L_END : L_CONTROL_CLEAR);
                        if (bus_timeout) load_result <= RESULT_BUS;
                    end else if (!bus_request) begin
                        bus_request <= 1'b1;
                    end

                L_CONTROL_CLEAR:
                    if (!bus_request) begin
                        bus_request <= 1'b1;
                        bus_write   <= 1'b1;
                        bus_address <= CAL_CONTROL;
                        bus_wdata   <= control_value & ~32'h2;
                    end else if (bus_done) begin
                        bus_request <= 1'b0;
                        loader      <= loader_t'(bus_timeout ? L_END : L_LOAD_ADDRESS);
                        if (bus_timeout) load_result <= RESULT_BUS;
                    end

                L_LOAD_ADDRESS:
                    if (!bus_request) begin
                        bus_request <= 1'b1;
                        bus_address <= LOAD_ADDRESS;
                        bus_wdata   <= '0;
                    end else if (bus_done) begin
                        bus_request     <= 1'b0;
                        if (bus_timeout) begin
                            load_result <= RESULT_BUS;
                            loader      <= L_END;
                        end else begin
                            loader          <= L_STREAM;
                            op_start        <= 1'b1;
                            assembly_count  <= '0;
                            word_full       <= 1'b0;
                            word_count      <= '0;
                            stream_done     <= 1'b0;
                        end
                    end

                L_STREAM: begin

                    // words of the payload in order, each a register write
                    if (word_full && !bus_request) begin
                        if (word_count == 16'(WORD_WRITES) ) begin
                            loader      <= L_SLOPE_ADDRESS;
                            bus_request <= 1'b1;
                            bus_address <= SLOPE_ADDRESS;
                            bus_wdata   <= '0;
                        end else begin
                            bus_request <= 1'b1;
                            bus_address <= word_count > 16'(WORD_WRITES) ? SLOPE_DATA
                                         : word_count[0] ? LOAD_DATA_LOW : LOAD_DATA_HIGH;
                            bus_wdata   <= word;
                        end
                    end
                    if (bus_request && bus_done) begin
                        bus_request <= 1'b0;
                        word_full   <= 1'b0;
                        word_count  <= word_count + 1'b1;
                        if (bus_timeout) begin
                            load_result <= RESULT_BUS;
                            op_abort    <= 1'b1;
                            loader      <= L_END;
                        end
                    end else if (!bus_request && stream_done && word_count == 16'(PAYLOAD_BYTES / 17'd4 + 17'd1)) begin
                        loader <= L_CONTROL_SET;
                    end
                end

                L_SLOPE_ADDRESS:
                    if (bus_done) begin
                        bus_request <= 1'b0;
                        word_count  <= word_count + 1'b1;
                        if (bus_timeout) begin
                            load_result <= RESULT_BUS;
                            op_abort    <= 1'b1;
                            loader      <= L_END;
                        end else begin
                            loader <= L_STREAM;
                        end
                    end

                L_CONTROL_SET:
                    if (!bus_request) begin
                        bus_request <= 1'b1;
                        bus_address <= CAL_CONTROL;
                        bus_wdata   <= control_value | 32'h2;
                    end else if (bus_done) begin
                        bus_request <= 1'b0;
                        load_result <= bus_timeout ? RESULT_BUS : RESULT_GOOD;
                        loader      <= L_END;
                    end

                // wait for the engine to release the flash
                L_END:
                    if (!op_busy && !op_start) begin
                        loader <= L_IDLE;
                        if (load_result == RESULT_GOOD)
                            load_good <= 1'b1;
                        else
                            load_failed <= 1'b1;
                        if (load_waiting && !host_busy) begin
                            load_waiting <= 1'b0;
                            start_load   <= 1'b1;
                        end
                    end

                default:
                    loader <= L_IDLE;
            endcase

            // byte assembly of the write pass
            if (streaming && op_done)
                stream_done <= 1'b1;
            if (streaming && rx_valid) begin
                assembly       <= {assembly[15:0], rx_byte};
                assembly_count <= assembly_count + 1'b1;
                if (assembly_count == 2'd3) begin
                    word      <= {assembly, rx_byte};
                    word_full <= 1'b1;
                end
            end
        end

endmodule
