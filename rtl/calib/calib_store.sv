module calib_store
    import secded_pkg::*;
(
    input  logic        clock,
    input  logic        reset,

    input  logic        solve_read,
    input  logic [13:0] solve_address,
    output logic [63:0] solve_data,
    output logic        solve_uncorrectable,
    output logic        calibrated,

    input  logic        reg_valid,
    input  logic        reg_write,
    input  logic [15:0] reg_address,
    input  logic [31:0] reg_write_data,
    output logic        reg_ready,
    output logic [31:0] reg_read_data,
    output logic        reg_hit,

    output logic        uncorrectable_event
);

    localparam int WORDS = 12288;
    localparam logic [13:0] LAST_ADDRESS = 14'(WORDS - 1);

    localparam logic [15:0] CAL_CONTROL     = 16'h2240;
    localparam logic [15:0] CAL_STATUS      = 16'h2241;
    localparam logic [15:0] HOST_ADDRESS    = 16'h2242;
    localparam logic [15:0] HOST_DATA_HIGH  = 16'h2243;
    localparam logic [15:0] HOST_DATA_LOW   = 16'h2244;
    localparam logic [15:0] HOST_READ       = 16'h2245;
    localparam logic [15:0] READ_HIGH       = 16'h2246;
    localparam logic [15:0] READ_LOW        = 16'h2247;
    localparam logic [15:0] READ_CHECK      = 16'h2248;
    localparam logic [15:0] HOST_CHECK      = 16'h2249;
    localparam logic [15:0] LOAD_ADDRESS    = 16'h224A;
    localparam logic [15:0] LOAD_DATA_HIGH  = 16'h224B;
    localparam logic [15:0] LOAD_DATA_LOW   = 16'h224C;
    localparam logic [15:0] SCRUB_INTERVAL  = 16'h224D;
    localparam logic [15:0] SOLVE_ECC       = 16'h224E;
    localparam logic [15:0] SCRUB_ECC       = 16'h224F;
    localparam logic [15:0] SCRUB_CANCELLED = 16'h2253;

    typedef enum logic [2:0] {SCRUB_WAIT, SCRUB_READY, SCRUB_READING, SCRUB_PENDING} scrub_state_t;
    typedef enum logic [1:0] {SOURCE_NONE, SOURCE_SOLVE, SOURCE_HOST, SOURCE_SCRUB} source_t;

    // registers
    logic        scrub_enable;
    logic [13:0] host_address, load_address;
    logic [31:0] host_data_high, load_data_high;
    logic [8:0]  host_check;
    logic [15:0] scrub_interval;
    logic [63:0] read_result;
    logic [17:0] read_check;
    logic        read_valid;
    logic [15:0] solve_corrected, solve_failed, scrub_corrected, scrub_failed, scrub_cancelled;

    // pending requests
    logic        write_pending;
    logic [13:0] write_address;
    logic [63:0] write_data;
    logic [7:0]  write_check;
    logic        write_raw;
    logic        host_read_pending;

    // scrubber
    scrub_state_t scrub_state;
    logic [13:0]  scrub_address;
    logic [15:0]  scrub_timer;
    logic         scrub_cancel;
    logic [63:0]  scrub_word;

    // port
    logic        grant_solve, grant_write, grant_host_read, grant_scrub_write, grant_scrub_read;
    logic [13:0] port_address, port_address_q;
    logic        port_write, port_write_q;
    logic [71:0] port_write_word, port_write_word_q;
    logic [71:0] memory [WORDS];
    logic [71:0] read_word;
    source_t     source_port, source_read, source_register, source_syndrome, source_decode;

    assign grant_solve       = solve_read;
    assign grant_write       = !grant_solve && write_pending;
    assign grant_host_read   = !grant_solve && !write_pending && host_read_pending;
    assign grant_scrub_write = !grant_solve && !write_pending && !host_read_pending && scrub_state == SCRUB_PENDING;
    assign grant_scrub_read  = !grant_solve && !write_pending && !host_read_pending && scrub_state == SCRUB_READY;

    // one encoder serves register writes and scrub write-backs
    logic [63:0] encode_data;
    logic [7:0]  encode_check;

    assign encode_data = grant_write ? write_data : scrub_word;
    assign encode_check = check_bits(encode_data);

    always_comb begin
        port_address = scrub_address;
        port_write = 1'b0;
        port_write_word = {encode_check, encode_data};
        if (grant_solve)
            port_address = solve_address;
        else if (grant_write) begin
            port_address = write_address;
            port_write = 1'b1;
            port_write_word = {write_raw ? write_check : encode_check, encode_data};
        end else if (grant_host_read)
            port_address = host_address;
        else if (grant_scrub_write)
            port_write = !scrub_cancel;
    end

    // the granted access is registered before the EBR, which spreads over 48 blocks
    always_ff @(posedge clock or posedge reset)
        if (reset)
            port_write_q <= 1'b0;
        else
            port_write_q <= port_write;

    always_ff @(posedge clock) begin
        port_address_q <= port_address;
        port_write_word_q <= port_write_word;
    end

    // the EBR come out of configuration cleared, and a cleared word is a valid
    // codeword; four-state testbenches clear the array themselves
    always_ff @(posedge clock) begin
        if (port_write_q)
            memory[port_address_q] <= port_write_word_q;
        read_word <= memory[port_address_q];
    end

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            source_port <= SOURCE_NONE;
            source_read <= SOURCE_NONE;
            source_register <= SOURCE_NONE;
            source_syndrome <= SOURCE_NONE;
            source_decode <= SOURCE_NONE;
        end else begin
            if (grant_solve)
                source_port <= SOURCE_SOLVE;
            else if (grant_host_read)
                source_port <= SOURCE_HOST;
            else if (grant_scrub_read)
                source_port <= SOURCE_SCRUB;
            else
                source_port <= SOURCE_NONE;
            source_read <= source_port;
            source_register <= source_read;
            source_syndrome <= source_register;
            source_decode <= source_syndrome;
        end

    // decode in three register stages after the EBR, so the bank multiplexer and
    // the XOR trees each get a cycle; data reach the solve five cycles after its request
    logic [71:0] word_register;
    logic [71:0] word_syndrome;
    logic [7:0]  syndrome;
    logic [63:0] flip;
    logic [1:0]  decoded_status;
    logic [7:0]  decoded_syndrome, decoded_check;

    always_ff @(posedge clock) begin
        word_register <= read_word;
        word_syndrome <= word_register;
        syndrome <= check_bits(word_register[63:0]) ^ word_register[71:64];
    end

    assign flip = flip_mask(syndrome);

    always_ff @(posedge clock) begin
        solve_data <= word_syndrome[63:0] ^ flip;
        decoded_status <= outcome(syndrome, flip);
        decoded_syndrome <= syndrome;
        decoded_check <= word_syndrome[71:64];
    end

    assign solve_uncorrectable = decoded_status == UNCORRECTABLE;

    // register access
    logic reg_take, commit_host, commit_load, start_read;

    assign reg_hit = reg_address[15:4] == 12'h224 || reg_address == SCRUB_CANCELLED;
    assign commit_host = reg_write && reg_address == HOST_DATA_LOW;
    assign commit_load = reg_write && reg_address == LOAD_DATA_LOW;
    assign start_read  = reg_write && reg_address == HOST_READ;
    assign reg_ready = !reg_valid || !(((commit_host || commit_load) && write_pending)
                                       || (start_read && host_read_pending));
    assign reg_take = reg_valid && reg_ready;

    always_comb begin
        reg_read_data = '0;
        case (reg_address)
            CAL_CONTROL:     reg_read_data = {30'd0, calibrated, scrub_enable};
            CAL_STATUS:      reg_read_data = {2'd0, scrub_address, 14'd0, scrub_state == SCRUB_PENDING, write_pending};
            HOST_ADDRESS:    reg_read_data = {18'd0, host_address};
            HOST_DATA_HIGH:  reg_read_data = host_data_high;
            READ_HIGH:       reg_read_data = read_result[63:32];
            READ_LOW:        reg_read_data = read_result[31:0];
            READ_CHECK:      reg_read_data = {read_valid, 13'd0, read_check};
            HOST_CHECK:      reg_read_data = {23'd0, host_check};
            LOAD_ADDRESS:    reg_read_data = {18'd0, load_address};
            LOAD_DATA_HIGH:  reg_read_data = load_data_high;
            SCRUB_INTERVAL:  reg_read_data = {16'd0, scrub_interval};
            SOLVE_ECC:       reg_read_data = {solve_failed, solve_corrected};
            SCRUB_ECC:       reg_read_data = {scrub_failed, scrub_corrected};
            SCRUB_CANCELLED: reg_read_data = {16'd0, scrub_cancelled};
            default:         reg_read_data = '0;
        endcase
    end

    // ECC counters
    // a write clears a pair and wins over a count in the same cycle, and a count stops at
    // 0xFFFF. The clears go through the flip-flops' synchronous reset, so the reset of the
    // store reaches them as a registered copy, which stays high a cycle after the release.
    logic [4:0] count_step, count_clear;
    logic       reset_seen;

    always_ff @(posedge clock or posedge reset)
        if (reset)
            reset_seen <= 1'b1;
        else
            reset_seen <= 1'b0;

    assign count_step = {grant_scrub_write && scrub_cancel,
                         source_decode == SOURCE_SCRUB && decoded_status == UNCORRECTABLE,
                         source_decode == SOURCE_SCRUB && decoded_status == CORRECTED,
                         source_decode == SOURCE_SOLVE && decoded_status == UNCORRECTABLE,
                         source_decode == SOURCE_SOLVE && decoded_status == CORRECTED};
    assign count_clear = {reg_take && reg_write && reg_address == SCRUB_CANCELLED,
                          {2{reg_take && reg_write && reg_address == SCRUB_ECC}},
                          {2{reg_take && reg_write && reg_address == SOLVE_ECC}}};

    for (genvar k = 0; k < 5; k++) begin : counters
        logic [15:0] value;
        logic [16:0] incremented;

        assign incremented = 17'(value) + 17'd1;

        always_ff @(posedge clock)
            if (reset_seen || count_clear[k])
                value <= '0;
            else if (count_step[k] && !incremented[16])
                value <= incremented[15:0];
    end

    // uncorrectable reads by the solve or the scrubber, for the STATUS bit of block 2
    always_ff @(posedge clock or posedge reset)
        if (reset)
            uncorrectable_event <= 1'b0;
        else
            uncorrectable_event <= count_step[1] || count_step[3];

    assign solve_corrected = counters[0].value;
    assign solve_failed    = counters[1].value;
    assign scrub_corrected = counters[2].value;
    assign scrub_failed    = counters[3].value;
    assign scrub_cancelled = counters[4].value;

    function automatic logic [13:0] next_address(input logic [13:0] address);
        return address == LAST_ADDRESS ? 14'd0 : address + 1'b1;
    endfunction

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            scrub_enable <= 1'b1;
            calibrated <= 1'b0;
            host_address <= '0;
            load_address <= '0;
            host_data_high <= '0;
            load_data_high <= '0;
            host_check <= '0;
            scrub_interval <= 16'd256;
            read_result <= '0;
            read_check <= '0;
            read_valid <= 1'b0;
            write_pending <= 1'b0;
            write_address <= '0;
            write_data <= '0;
            write_check <= '0;
            write_raw <= 1'b0;
            host_read_pending <= 1'b0;
            scrub_state <= SCRUB_WAIT;
            scrub_address <= '0;
            scrub_timer <= 16'd256;
            scrub_cancel <= 1'b0;
            scrub_word <= '0;
        end else begin
            // register writes and commits
            if (reg_take && reg_write)
                case (reg_address)
                    CAL_CONTROL: begin
                        scrub_enable <= reg_write_data[0];
                        calibrated <= reg_write_data[1];
                    end
                    HOST_ADDRESS:    host_address <= reg_write_data[13:0];
                    HOST_DATA_HIGH:  host_data_high <= reg_write_data;
                    HOST_CHECK:      host_check <= reg_write_data[8:0];
                    LOAD_ADDRESS:    load_address <= reg_write_data[13:0];
                    LOAD_DATA_HIGH:  load_data_high <= reg_write_data;
                    SCRUB_INTERVAL:  scrub_interval <= reg_write_data[15:0] < 16'd4 ? 16'd4 : reg_write_data[15:0];
                    default: ;
                endcase

            if (grant_write)
                write_pending <= 1'b0;
            if (reg_take && commit_host) begin
                write_pending <= 1'b1;
                write_address <= host_address;
                write_data <= {host_data_high, reg_write_data};
                write_check <= host_check[7:0];
                write_raw <= host_check[8];
                host_check[8] <= 1'b0;
                host_address <= next_address(host_address);
            end
            if (reg_take && commit_load) begin
                write_pending <= 1'b1;
                write_address <= load_address;
                write_data <= {load_data_high, reg_write_data};
                write_raw <= 1'b0;
                load_address <= next_address(load_address);
            end
            if (reg_take && start_read) begin
                host_read_pending <= 1'b1;
                read_valid <= 1'b0;
            end
            if (grant_host_read)
                host_read_pending <= 1'b0;

            if (source_decode == SOURCE_HOST) begin
                read_result <= solve_data;
                read_check <= {decoded_status, decoded_syndrome, decoded_check};
                read_valid <= 1'b1;
            end

            // scrubber
            if (grant_write && write_address == scrub_address
                && (scrub_state == SCRUB_READING || scrub_state == SCRUB_PENDING))
                scrub_cancel <= 1'b1;
            case (scrub_state)
                SCRUB_WAIT:
                    if (scrub_enable) begin
                        if (scrub_timer <= 16'd1)
                            scrub_state <= SCRUB_READY;
                        else
                            scrub_timer <= scrub_timer - 1'b1;
                    end
                SCRUB_READY:
                    if (grant_scrub_read) begin
                        scrub_state <= SCRUB_READING;
                        scrub_cancel <= 1'b0;
                    end
                SCRUB_READING:
                    if (source_decode != SOURCE_SCRUB)
                        scrub_state <= SCRUB_READING;
                    else if (decoded_status == CORRECTED) begin
                        scrub_word <= solve_data;
                        scrub_state <= SCRUB_PENDING;
                    end else begin
                        scrub_address <= next_address(scrub_address);
                        scrub_timer <= scrub_interval;
                        scrub_state <= SCRUB_WAIT;
                    end
                SCRUB_PENDING:
                    if (grant_scrub_write) begin
                        scrub_address <= next_address(scrub_address);
                        scrub_timer <= scrub_interval;
                        scrub_state <= SCRUB_WAIT;
                    end
                default:
                    scrub_state <= SCRUB_WAIT;
            endcase
        end

endmodule
