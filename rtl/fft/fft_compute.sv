module fft_compute
    import fft_pkg::*;
(
    input  logic        clk,
    input  logic        reset,

    input  logic        start,
    input  logic [9:0]  words,
    output logic        busy,

    output address_t    data_address [4],
    output logic        read_collected,
    input  logic [35:0] data_read [4],
    output address_t    table_address [3],
    input  logic [35:0] table_read [3],

    output logic [3:0]  write_enable,
    output address_t    write_address [4],
    output logic [35:0] write_data [4],

    output logic        beat_valid,
    output logic [7:0]  beat_bin,
    output logic [35:0] beat_power_low,
    output logic [35:0] beat_power_high,
    output logic        finished
);

    typedef struct packed {
        logic       valid;
        logic       split;
        logic       last;
        logic [2:0] pass;
        logic [7:0] count;
    } control_t;

    typedef logic signed [20:0] product_t;
    typedef logic signed [20:0] level1_t;
    typedef logic signed [21:0] level2_t;

    // sequencer, with one lead cycle before the split that reads B of beat 0
    logic       running, lead;
    logic [2:0] phase, phase_now;
    logic [7:0] step, step_now;
    logic [9:0] chirp_words;
    logic       issue;

    assign phase_now = start ? 3'd0 : phase;
    assign step_now  = start ? 8'd0 : step;
    assign issue     = start || (running && (phase == 3'(SPLIT_PHASE) || step < 8'd128));

    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            running     <= 1'b0;
            lead        <= 1'b0;
            phase       <= '0;
            step        <= '0;
            chirp_words <= '0;
        end else if (start) begin
            running     <= 1'b1;
            phase       <= '0;
            step        <= 8'd1;
            chirp_words <= words;
        end else if (running) begin
            lead <= 1'b0;
            if (phase == 3'(SPLIT_PHASE)) begin
                step <= step + 8'd1;
                if (step == 8'd255 && !lead)
                    running <= 1'b0;
            end else if (phase == 3'd4 && step == 8'(PASS_PERIOD - 2)) begin
                phase <= 3'(SPLIT_PHASE);
                step  <= 8'd255;
                lead  <= 1'b1;
            end else if (step == 8'(PASS_PERIOD - 1)) begin
                phase <= phase + 3'd1;
                step  <= '0;
            end else
                step <= step + 8'd1;
        end

    // slot 0 address one cycle ahead of the bank addresses, and in the split
    // A = Z[k] of this beat and B = Z[511 - k] of the next
    address_t first_address, mirror_address;
    control_t issued;

    always_ff @(posedge clk or posedge reset)
        if (reset)
            issued <= '0;
        else begin
            issued.valid <= issue && !lead;
            issued.split <= phase_now == 3'(SPLIT_PHASE);
            issued.last  <= phase_now == 3'(SPLIT_PHASE) && step_now == 8'd255 && !lead;
            issued.pass  <= phase_now;
            issued.count <= step_now;
        end

    always_ff @(posedge clk) begin
        first_address  <= phase_now == 3'(SPLIT_PHASE) ? {1'b0, step_now}
                                                      : slot_address(phase_now, step_now[6:0], 2'd0);
        mirror_address <= {1'b1, ~step_now};
    end

    // input 0 carries the rounding offset of all four outputs, 8 (x0 + 2) = 8 x0 + 16,
    // so the write stage only drops bits. Pass 3 adds 48 to its outputs below address
    // 256, which pass 4 reads as x0 and x1, so pass 4 finds its own +16 in place.
    logic [1:0] offset_pipe [1:5];

    always_ff @(posedge clk) begin
        case (issued.pass)
            3'd0, 3'd1, 3'd2: offset_pipe[1] <= 2'b01;
            3'd3:             offset_pipe[1] <= issued.count[6] ? 2'b01 : 2'b11;
            default:          offset_pipe[1] <= 2'b00;
        endcase
        for (int n = 2; n <= 5; n++)
            offset_pipe[n] <= offset_pipe[n-1];
    end

    logic [16:0] pipe_valid, pipe_last;
    logic [14:0] pipe_split;
    logic [2:0]  pipe_pass;
    logic [7:0]  pipe_count [0:1];
    logic [2:0]  late_pass;
    logic [7:0]  late_count;

    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            pipe_valid <= '0;
            pipe_split <= '0;
            pipe_last  <= '0;
        end else begin
            pipe_valid <= {pipe_valid[15:0], issued.valid};
            pipe_split <= {pipe_split[13:0], issued.split};
            pipe_last  <= {pipe_last[15:0], issued.last};
        end

    always_ff @(posedge clk) begin
        pipe_pass     <= issued.pass;
        pipe_count[0] <= issued.count;
        pipe_count[1] <= pipe_count[0];
    end

    // pass and count reach stage 9 and the bin beat through distributed RAM
    // written by the issued beat, in place of 120 pipeline registers
    logic [3:0] delay_address;
    (* ram_style = "distributed" *) logic [10:0] control_delay [16];
    (* ram_style = "distributed" *) logic [7:0]  bin_delay [16];

    always_ff @(posedge clk or posedge reset)
        if (reset)
            delay_address <= '0;
        else
            delay_address <= delay_address + 4'd1;

    always_ff @(posedge clk) begin
        control_delay[delay_address] <= {issued.pass, issued.count};
        bin_delay[delay_address]     <= issued.count;
        {late_pass, late_count}      <= control_delay[delay_address - 4'd9];
    end

    // a new chirp waits until the pipeline is empty, because the split and the
    // butterflies share the multipliers and their registers
    logic pipeline_busy;

    always_ff @(posedge clk or posedge reset)
        if (reset)
            pipeline_busy <= 1'b0;
        else begin
            pipeline_busy <= issued.valid || pipe_valid[15:0] != '0;
        end

    assign busy = running || issued.valid || pipeline_busy;

    // bank addresses, network selects, pass 0 mask
    logic [3:0] first_select [0:2], second_select [0:2];
    logic [3:0] keep [0:2];

    // slot s of pass 0 holds the packed index 128 s + r, so one compare of r with
    // the low bits of the word count masks all four slots
    logic [6:0] quarter_index;
    logic [3:0] quarters;

    assign quarter_index = {issued.count[1:0], issued.count[3:2], issued.count[5:4], issued.count[6]};
    assign quarters      = {1'b0, chirp_words[9:7]} - {3'b000, chirp_words[6:0] <= quarter_index};

    // slot s of every butterfly is in bank b ^ s, b the bank of slot 0, so two
    // levels of exchanges connect banks and slots. In the split, slot 0 draws on
    // elements 0 and 2 of the first level and slot 3 on elements 1 and 3, so each
    // reaches any bank.
    logic [1:0] base_bank, split_bank;
    logic [4:1] pass_flags;

    // digit of slot s in the word address, for passes 1 to 4
    function automatic logic [6:0] slot_digit(logic [4:1] flags, logic [1:0] s);
        return {flags[4] & s[1], {2{flags[3]}} & s, {2{flags[2]}} & s, {2{flags[1]}} & s};
    endfunction

    always_ff @(posedge clk)
        for (int p = 1; p <= 4; p++)
            pass_flags[p] <= phase_now == 3'(p);

    // pass 0 reads the collecting set, whose table words are then data, so its
    // twiddles are set to W^0 in the table word registers
    logic [5:3] collected_table;

    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            read_collected  <= 1'b0;
            collected_table <= '0;
        end else begin
            read_collected  <= issued.valid && issued.pass == 3'd0;
            collected_table <= {collected_table[4:3], read_collected};
        end

    assign base_bank  = bank_of(first_address);
    assign split_bank = bank_of(mirror_address);

    always_ff @(posedge clk) begin
        for (int s = 0; s < 4; s++)
            keep[0][s] <= issued.pass != 3'd0 || (!quarters[3] && quarters[2:0] >= 3'(s));
        if (issued.split) begin
            first_select[0]  <= {!split_bank[0], base_bank[0], !split_bank[0], base_bank[0]};
            second_select[0] <= {!split_bank[1], base_bank[1], base_bank[1], base_bank[1]};
        end else begin
            first_select[0]  <= {4{base_bank[0]}};
            second_select[0] <= {4{base_bank[1]}};
        end
        for (int k = 0; k < 4; k++) begin
            data_address[k] <= '0;
            for (int s = 0; s < 4; s++)
                if ((base_bank ^ 2'(s)) == 2'(k))
                    data_address[k] <= {2'b00, first_address[8:2] | slot_digit(pass_flags, 2'(s))};
            if (issued.split && split_bank == 2'(k))
                data_address[k] <= {2'b00, mirror_address[8:2]};
        end
        for (int n = 1; n <= 2; n++) begin
            first_select[n]  <= first_select[n-1];
            second_select[n] <= second_select[n-1];
            keep[n]          <= keep[n-1];
        end
    end

    // table reads, one cycle after the data reads and two in the split
    always_ff @(posedge clk)
        if (pipe_valid[1] && pipe_split[1]) begin
            table_address[0] <= {1'b1, pipe_count[1]};
            table_address[1] <= 9'd256;
            table_address[2] <= 9'd128;
        end else if (pipe_pass == 3'd4) begin
            table_address[0] <= 9'd256;
            table_address[1] <= {2'b10, pipe_count[0][6:0]};
            table_address[2] <= {2'b10, pipe_count[0][6:0]};
        end else begin
            table_address[0] <= {1'b1, twiddle_step(pipe_pass, pipe_count[0][5:0]), 2'b00};
            for (int j = 1; j < 3; j++)
                table_address[j] <= {3'b010, twiddle_step(pipe_pass, pipe_count[0][5:0])};
        end

    // read data, banks to slots
    logic [35:0] exchanged_read [4];
    logic [35:0] slot [4];

    always_comb
        for (int e = 0; e < 4; e++)
            exchanged_read[e] = first_select[2][e] ? data_read[e ^ 1] : data_read[e];

    always_ff @(posedge clk)
        for (int s = 0; s < 4; s++)
            slot[s] <= !keep[2][s] ? 36'd0 : second_select[2][s] ? exchanged_read[s ^ 2] : exchanged_read[s];

    // B of a split beat is read a cycle ahead of its A, because the two share a
    // bank in some beats, so B and its product 8 B are held a cycle
    logic [35:0] split_b;
    data_t       difference_real, difference_imag;

    always_ff @(posedge clk) begin
        split_b         <= slot[3];
        difference_real <= data_t'(data_t'(slot[0][17:0]) - data_t'(split_b[17:0]));
        difference_imag <= data_t'(data_t'(slot[0][35:18]) + data_t'(split_b[35:18]));
    end

    // multiplier operands, registered as words, with the pre-add and the twiddle
    // difference formed on the way into the multipliers' own input registers
    logic [35:0] operand_word [1:3], table_word [1:3];
    data_t operand_data [1:3][3];
    data_t twiddle [1:3][3];
    data_t low_real, low_imag, high_real, high_imag;
    data_t magnitude_operand [2];
    logic  split_at_operands, split_at_magnitude;

    assign split_at_operands  = pipe_valid[4] && pipe_split[4];
    assign split_at_magnitude = pipe_valid[10] && pipe_split[10];

    function automatic data_t pre_add(logic [35:0] word);
        return data_t'(data_t'(word[17:0]) + data_t'(word[35:18]));
    endfunction

    always_ff @(posedge clk) begin
        for (int g = 1; g <= 3; g++) begin
            operand_word[g] <= slot[g];
            table_word[g]   <= table_read[g-1];
        end
        if (split_at_operands)
            operand_word[1] <= {difference_imag, difference_real};

        // squares of X[512 - k] on parts 1 and 2 of multiplier 2
        if (split_at_magnitude) begin
            operand_word[2] <= {high_imag, high_real};
            table_word[2]   <= {high_real, high_imag};
        end
        if (collected_table[5])
            for (int g = 1; g <= 3; g++)
                table_word[g] <= 36'hC_0001_0000;
        magnitude_operand[0] <= low_real;
        magnitude_operand[1] <= low_imag;
    end

    always_comb
        for (int g = 1; g <= 3; g++) begin
            operand_data[g][0] = pre_add(operand_word[g]);
            operand_data[g][1] = data_t'(operand_word[g][35:18]);
            operand_data[g][2] = data_t'(operand_word[g][17:0]);
            twiddle[g][0]      = data_t'(($signed({table_word[g][17], table_word[g][17:0]})
                                         - $signed({table_word[g][35], table_word[g][35:18]})) >>> 1);
            twiddle[g][1]      = data_t'(table_word[g][17:0]);
            twiddle[g][2]      = data_t'(table_word[g][35:18]);
        end

    // products through the input, pipeline and output registers of each MULT18X18D
    logic [35:0] product [1:3][3];
    logic [35:0] square [2];

    for (genvar g = 1; g <= 3; g++) begin : complex
        for (genvar m = 0; m < 3; m++) begin : part
            fft_multiplier multiplier (
                .clk, .a(operand_data[g][m]), .b(twiddle[g][m]), .p(product[g][m])
            );
        end
    end

    for (genvar m = 0; m < 2; m++) begin : magnitude
        fft_multiplier multiplier (
            .clk, .a(magnitude_operand[m]), .b(magnitude_operand[m]), .p(square[m])
        );
    end

    // products combined and floored
    product_t combined_real [1:3], combined_imag [1:3];
    data_t    slot0_d [4:8][2];

    always_ff @(posedge clk) begin
        for (int g = 1; g <= 3; g++) begin
            logic signed [33:0] real_full, imag_full;
            real_full = 34'($signed(product[g][0])) - 34'($signed(product[g][1]));
            imag_full = 34'($signed(product[g][0])) + 34'($signed(product[g][2]));
            combined_real[g] <= product_t'(real_full >>> PRODUCT_SHIFT);
            combined_imag[g] <= product_t'(imag_full >>> PRODUCT_SHIFT);
        end
        slot0_d[4][0] <= data_t'(slot[0][17:0]);
        slot0_d[4][1] <= data_t'(slot[0][35:18]);
        for (int part = 0; part < 2; part++)
            slot0_d[5][part] <= slot0_d[4][part] + data_t'({offset_pipe[5], 1'b0});
        for (int n = 6; n <= 8; n++)
            for (int part = 0; part < 2; part++)
                slot0_d[n][part] <= slot0_d[n-1][part];
    end

    // split sums in cycle 10, with 8 B from the idle multiplier 3 times W^0
    logic signed [18:0] sum_real, sum_imag, imag_difference;
    product_t split_b_real, split_b_imag;
    data_t bin0_real, bin256_real, bin256_imag;

    always_ff @(posedge clk) begin
        logic signed [18:0] a_real, a_imag, b_real, b_imag;
        split_b_real <= combined_real[3];
        split_b_imag <= combined_imag[3];
        a_real = 19'(slot0_d[8][0]);
        a_imag = 19'(slot0_d[8][1]);
        b_real = 19'(split_b_real >>> 3);
        b_imag = 19'(split_b_imag >>> 3);
        sum_real         <= a_real + b_real + 19'sd1;
        sum_imag         <= a_imag - b_imag + 19'sd1;
        imag_difference  <= a_imag - b_imag;
        bin0_real        <= data_t'(a_real + a_imag);
        bin256_real      <= data_t'(b_real);
        bin256_imag      <= data_t'(b_imag);
    end

    // 4-point DFT
    level1_t u_real [4], u_imag [4];
    level2_t y_real [4], y_imag [4];
    data_t   rounded_real [4], rounded_imag [4];

    always_ff @(posedge clk) begin
        level1_t s0_real, s0_imag;
        s0_real = level1_t'(slot0_d[8][0]) <<< 3;
        s0_imag = level1_t'(slot0_d[8][1]) <<< 3;
        u_real[0] <= s0_real + level1_t'(combined_real[2]);
        u_imag[0] <= s0_imag + level1_t'(combined_imag[2]);
        u_real[1] <= s0_real - level1_t'(combined_real[2]);
        u_imag[1] <= s0_imag - level1_t'(combined_imag[2]);
        u_real[2] <= level1_t'(combined_real[1]) + level1_t'(combined_real[3]);
        u_imag[2] <= level1_t'(combined_imag[1]) + level1_t'(combined_imag[3]);
        u_real[3] <= level1_t'(combined_real[1]) - level1_t'(combined_real[3]);
        u_imag[3] <= level1_t'(combined_imag[1]) - level1_t'(combined_imag[3]);
    end

    // the radix-2 outputs are doubled so that every pass rounds with one shift
    always_ff @(posedge clk)
        if (late_pass == 3'd4) begin
            y_real[0] <= level2_t'(u_real[0]) <<< 1;
            y_imag[0] <= level2_t'(u_imag[0]) <<< 1;
            y_real[1] <= level2_t'(u_real[2]) <<< 1;
            y_imag[1] <= level2_t'(u_imag[2]) <<< 1;
            y_real[2] <= level2_t'(u_real[1]) <<< 1;
            y_imag[2] <= level2_t'(u_imag[1]) <<< 1;
            y_real[3] <= level2_t'(u_real[3]) <<< 1;
            y_imag[3] <= level2_t'(u_imag[3]) <<< 1;
        end else begin
            y_real[0] <= level2_t'(u_real[0]) + level2_t'(u_real[2]);
            y_imag[0] <= level2_t'(u_imag[0]) + level2_t'(u_imag[2]);
            y_real[1] <= level2_t'(u_real[1]) + level2_t'(u_imag[3]);
            y_imag[1] <= level2_t'(u_imag[1]) - level2_t'(u_real[3]);
            y_real[2] <= level2_t'(u_real[0]) - level2_t'(u_real[2]);
            y_imag[2] <= level2_t'(u_imag[0]) - level2_t'(u_imag[2]);
            y_real[3] <= level2_t'(u_real[1]) - level2_t'(u_imag[3]);
            y_imag[3] <= level2_t'(u_imag[1]) + level2_t'(u_real[3]);
        end

    always_comb
        for (int s = 0; s < 4; s++) begin
            rounded_real[s] = data_t'(y_real[s] >>> 5);
            rounded_imag[s] = data_t'(y_imag[s] >>> 5);
        end

    // slot s of a butterfly goes to bank b ^ s, two levels of exchanges
    logic [1:0]  write_bank;
    logic [6:0]  write_word [4];
    logic [35:0] exchanged [4];

    always_ff @(posedge clk) begin
        logic [1:0] bank_zero;
        bank_zero  = bank_of(slot_address(late_pass, late_count[6:0], 2'd0));
        write_bank <= bank_zero;
        for (int k = 0; k < 4; k++)
            write_word[k] <= 7'(slot_address(late_pass, late_count[6:0], 2'(k) ^ bank_zero) >> 2);
    end

    always_comb
        for (int t = 0; t < 4; t++)
            exchanged[t] = write_bank[0] ? {rounded_imag[t ^ 1], rounded_real[t ^ 1]}
                                         : {rounded_imag[t], rounded_real[t]};

    always_ff @(posedge clk or posedge reset)
        if (reset)
            write_enable <= '0;
        else
            for (int k = 0; k < 4; k++)
                write_enable[k] <= pipe_valid[10] && !pipe_split[10];

    always_ff @(posedge clk)
        for (int k = 0; k < 4; k++) begin
            write_address[k] <= {2'b00, write_word[k]};
            write_data[k]    <= write_bank[1] ? exchanged[k ^ 2] : exchanged[k];
        end

    // split outputs, bins 0 and 256 directly in beat 0
    // The imaginary parts of X[512 - k] and X[256] leave negated, which the power
    // does not see, because -floor((8 - 8 (Ai - Bi) - Qr) / 16) needs only Ai - Bi
    // as (Qr + 8 (Ai - Bi) + 7) >> 4.
    always_ff @(posedge clk) begin
        logic signed [21:0] scaled_real, scaled_imag, mirror_imag;
        logic signed [21:0] q_real, q_imag;
        scaled_real = 22'(sum_real) <<< 3;
        scaled_imag = 22'(sum_imag) <<< 3;
        mirror_imag = {imag_difference, 3'b111};
        q_real      = 22'(combined_real[1]);
        q_imag      = 22'(combined_imag[1]);
        if (late_count == 8'd0) begin
            low_real  <= bin0_real;
            low_imag  <= '0;
            high_real <= bin256_real;
            high_imag <= bin256_imag;
        end else begin
            low_real  <= data_t'((scaled_real + q_imag) >>> 4);
            low_imag  <= data_t'((scaled_imag - q_real) >>> 4);
            high_real <= data_t'((scaled_real - q_imag) >>> 4);
            high_imag <= data_t'((mirror_imag + q_real) >>> 4);
        end
    end

    // power
    always_ff @(posedge clk or posedge reset)
        if (reset)
            beat_valid <= 1'b0;
        else
            beat_valid <= pipe_valid[14] && pipe_split[14];

    always_ff @(posedge clk) begin
        beat_bin        <= bin_delay[delay_address - 4'd15];
        beat_power_low  <= square[0] + square[1];
        beat_power_high <= product[2][1] + product[2][2];
    end

    assign finished = pipe_valid[16] && pipe_last[16];

endmodule
