module solve_pipe #(
    parameter SINE_FILE = "rtl/solve/sine_table.hex"
) (
    input  logic         clock,
    input  logic         reset,

    input  logic         pair_valid,
    output logic         pair_ready,
    input  logic         pair_last,
    input  logic [63:0]  pair_data,
    input  logic [191:0] pixel,

    output logic         point_valid,
    output logic         point_last,
    output logic [127:0] point_data,
    output logic [191:0] point_pixel,

    output logic         cal_read,
    output logic [13:0]  cal_address,
    input  logic [63:0]  cal_data,
    input  logic         cal_uncorrectable,
    input  logic         calibrated,

    input  logic         reg_valid,
    input  logic         reg_write,
    input  logic [15:0]  reg_address,
    input  logic [31:0]  reg_write_data,
    output logic         reg_ready,
    output logic [31:0]  reg_read_data,
    output logic         reg_hit
);

    localparam logic [15:0] SLOPE_ADDRESS = 16'h2250;
    localparam logic [15:0] SLOPE_DATA    = 16'h2251;
    localparam logic [15:0] SOLVE_POINTS  = 16'h2252;
    localparam int STAGES = 26;

    // the velocity gain 126976 is 2^17 - 2^12, so with the rounding half of 2^17 every term
    // divides by 2^12 and the velocity is (31 total + 32) >> 6
    localparam logic [17:0] RANGE_GAIN    = 18'd163727;

    function automatic logic signed [17:0] beam_elevation(input logic [2:0] beam);
        case (beam)
            3'd0: return -18'sd15292;
            3'd1: return -18'sd10923;
            3'd2: return -18'sd6554;
            3'd3: return -18'sd2185;
            3'd4: return 18'sd2185;
            3'd5: return 18'sd6554;
            3'd6: return 18'sd10923;
            default: return 18'sd15292;
        endcase
    endfunction


    // stage valid and end flags
    logic [STAGES:1] valid;
    logic [STAGES:1] last;
    logic            took;
    logic            take;

    assign pair_ready = !reset && !took;
    assign take = pair_valid && pair_ready;

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            took <= 1'b0;
            valid <= '0;
            last <= '0;
        end else begin
            took <= take;
            valid <= {valid[STAGES-1:1], take};
            last <= {last[STAGES-1:1], take && pair_last};
        end

    // stage 1: reading, difference and sum, table addresses
    logic [63:0] pair_1;
    logic [15:0] angle_1;

    always_ff @(posedge clock) begin
        pair_1 <= pair_data;
        angle_1 <= pixel[95:80];
    end

    logic [2:0]  beam_1;
    logic [14:0] up_1, down_1;
    logic signed [17:0] difference_1, total_1;

    assign beam_1 = pair_1[63:61];
    assign up_1 = pair_1[52:38];
    assign down_1 = pair_1[37:23];

    always_comb
        case (pair_1[57:56])
            2'd1: begin
                difference_1 = $signed({3'd0, down_1}) - $signed({3'd0, up_1});
                total_1 = -($signed({3'd0, up_1}) + $signed({3'd0, down_1}));
            end
            2'd2: begin
                difference_1 = $signed({3'd0, up_1}) - $signed({3'd0, down_1});
                total_1 = $signed({3'd0, up_1}) + $signed({3'd0, down_1});
            end
            default: begin
                difference_1 = $signed({3'd0, up_1}) + $signed({3'd0, down_1});
                total_1 = $signed({3'd0, up_1}) - $signed({3'd0, down_1});
            end
        endcase

    logic [63:0]        pair_2;
    logic [15:0]        angle_2;
    logic [15:0]        difference_2;
    logic signed [17:0] total_2;
    logic [10:0]        angle_bin_2;

    always_ff @(posedge clock) begin
        pair_2 <= pair_1;
        angle_2 <= angle_1;
        difference_2 <= difference_1 < 0 ? 16'd0 : difference_1[15:0];
        total_2 <= total_1;
        angle_bin_2 <= 11'(({2'd0, angle_1} + {1'b0, angle_1, 1'b0}) >> 7);
    end

    // the store registers the request and answers five cycles later, in stage 6
    assign cal_read = valid[1] && !last[1];
    assign cal_address = {beam_1, 10'd0} + {1'b0, beam_1, 9'd0}
                       + {3'd0, 11'(({2'd0, angle_1} + {1'b0, angle_1, 1'b0}) >> 7)};

    // stage 2: slope read, range and velocity products

    logic [17:0] slope_table [2048];
    logic [10:0] slope_write_address;
    logic [17:0] slope_write_data;
    logic        slope_write_pending;
    logic        slope_write_grant;
    logic signed [17:0] slope_3, slope_4;

    assign slope_write_grant = slope_write_pending && !(valid[2] && !last[2]);

    initial
        for (int i = 0; i < 2048; i++)
            slope_table[i] = '0;

    always_ff @(posedge clock) begin
        if (slope_write_grant)
            slope_table[slope_write_address] <= slope_write_data;
        slope_3 <= slope_table[slope_write_grant ? slope_write_address : angle_bin_2];
        slope_4 <= slope_3;
    end

    logic [33:0]        range_coarse [3:5];
    logic signed [23:0] velocity_3;
    logic [15:0]        difference_d [3:4];
    logic signed [17:0] total_d [3:7];
    logic [63:0]        pair_d [3:6];
    logic [15:0]        angle_d [3:6];

    always_ff @(posedge clock) begin
        range_coarse[3] <= 34'(difference_2 * RANGE_GAIN);
        range_coarse[4] <= range_coarse[3];
        range_coarse[5] <= range_coarse[4];
        velocity_3 <= (24'(total_2) <<< 5) - 24'(total_2);
        difference_d[3] <= difference_2;
        difference_d[4] <= difference_d[3];
        total_d[3] <= total_2;
        pair_d[3] <= pair_2;
        angle_d[3] <= angle_2;
        for (int stage = 4; stage <= 7; stage++)
            total_d[stage] <= total_d[stage - 1];
        for (int stage = 4; stage <= 6; stage++) begin
            pair_d[stage] <= pair_d[stage - 1];
            angle_d[stage] <= angle_d[stage - 1];
        end
    end

    // stage 4: slope product; stage 5: range at the turn
    logic signed [35:0] range_slope_5;
    logic signed [15:0] velocity_4;

    always_ff @(posedge clock) begin
        range_slope_5 <= $signed({2'd0, difference_d[4]}) * slope_4;
        velocity_4 <= 16'((velocity_3 + 24'sd32) >>> 6);
    end

    logic signed [39:0] range_fine [6:10];

    always_ff @(posedge clock) begin
        range_fine[6] <= $signed({1'b0, range_coarse[5], 5'd0}) + 40'(range_slope_5);
        for (int stage = 7; stage <= 10; stage++)
            range_fine[stage] <= range_fine[stage - 1];
    end

    // stage 6: calibration word, angles, intensity, coupling operand
    logic signed [15:0] offset_6, azimuth_6, elevation_6, gain_6;
    logic               use_word_6;
    logic signed [16:0] intensity_sum_6;

    assign use_word_6 = calibrated && !cal_uncorrectable;
    assign offset_6 = use_word_6 ? $signed(cal_data[63:48]) : 16'sd0;
    assign azimuth_6 = use_word_6 ? $signed(cal_data[47:32]) : 16'sd0;
    assign elevation_6 = use_word_6 ? $signed(cal_data[31:16]) : 16'sd0;
    assign gain_6 = use_word_6 ? $signed(cal_data[15:0]) : 16'sd0;
    assign intensity_sum_6 = $signed({3'd0, 11'(pair_d[6][22:13]) + 11'(pair_d[6][12:3]), 3'd0}) + 17'(gain_6);

    logic signed [15:0] offset_d [7:10];
    logic signed [18:0] azimuth_7, elevation_7, azimuth_8;
    logic [16:0]        coupling_range_7;
    logic [15:0]        velocity_d [5:26];
    logic [15:0]        intensity_d [7:26];
    logic [15:0]        flags_d [7:26];
    logic [7:0]         head_d [7:26];

    always_ff @(posedge clock) begin
        offset_d[7] <= offset_6;
        for (int stage = 8; stage <= 10; stage++)
            offset_d[stage] <= offset_d[stage - 1];
        azimuth_7 <= $signed({1'b0, angle_d[6], 2'd0}) - 19'sd131072 + 19'(azimuth_6);
        elevation_7 <= 19'(beam_elevation(pair_d[6][63:61])) + 19'(elevation_6);
        azimuth_8 <= azimuth_7;
        coupling_range_7 <= range_fine[6][39:21] > 19'd131071 ? 17'd131071 : range_fine[6][37:21];
        intensity_d[7] <= intensity_sum_6 < 0 ? 16'd0 : intensity_sum_6[15:0];
        flags_d[7] <= {8'd0, pair_d[6][2], pair_d[6][1], pair_d[6][0], calibrated && cal_uncorrectable, !calibrated,
                       pair_d[6][53], pair_d[6][54], pair_d[6][55]};
        head_d[7] <= {pair_d[6][63:61], pair_d[6][60:58], pair_d[6][57:56]};
        velocity_d[5] <= velocity_4;
        for (int stage = 6; stage <= 26; stage++)
            velocity_d[stage] <= velocity_d[stage - 1];
        for (int stage = 8; stage <= 26; stage++) begin
            intensity_d[stage] <= intensity_d[stage - 1];
            flags_d[stage] <= flags_d[stage - 1];
            head_d[stage] <= head_d[stage - 1];
        end
    end

    // stage 7: coupling product; the sine table takes the elevation now and the azimuth next cycle
    logic signed [34:0] coupling_8;

    always_ff @(posedge clock)
        coupling_8 <= 35'($signed({1'b0, coupling_range_7}) * total_d[7]);

    logic [25:0] trig_sine, trig_versine;
    logic        trig_negative;

    solve_trig #(.SINE_FILE(SINE_FILE)) trig (
        .clock,
        .angle(valid[7] ? elevation_7 : azimuth_8),
        .sine(trig_sine),
        .versine(trig_versine),
        .negative(trig_negative)
    );

    // stages 8 to 11: coupling term x 83 / 2^23, offset, range in 2^-14 m
    logic signed [41:0] coupling_high_9, coupling_low_9;
    logic signed [18:0] coupling_10;
    logic signed [40:0] range_total_11;
    logic [21:0]        range_d [12:14];

    always_ff @(posedge clock) begin
        coupling_high_9 <= (42'(coupling_8) <<< 6) + (42'(coupling_8) <<< 4);
        coupling_low_9 <= (42'(coupling_8) <<< 1) + 42'(coupling_8);
        coupling_10 <= 19'((coupling_high_9 + coupling_low_9) >>> 23);
        range_total_11 <= 41'(range_fine[10]) + 41'(coupling_10) + ((41'(offset_d[10]) <<< 18) | 41'sd32768);
    end

    // the rounding half rides in the clear low bits of the offset term
    logic signed [24:0] range_rounded_11;

    assign range_rounded_11 = 25'(range_total_11 >>> 16);

    always_ff @(posedge clock) begin
        range_d[12] <= range_rounded_11 < 0 ? 22'd0
                     : (range_rounded_11 > 25'sd4194303 ? 22'h3FFFFF : range_rounded_11[21:0]);
        range_d[13] <= range_d[12];
        range_d[14] <= range_d[13];
    end

    // stages 14 and 15: one product unit takes the elevation versine, then the sine
    logic [36:0] elevation_product;
    logic [25:0] elevation_sine_15;
    logic [21:0] range_d2 [15:18];
    logic        elevation_negative [15:20];

    solve_product elevation_products (
        .clock,
        .length(valid[14] ? range_d[14] : range_d2[15]),
        .ratio(valid[14] ? trig_versine : elevation_sine_15),
        .product(elevation_product)
    );

    // stage 15: azimuth trig arrives and waits for the horizontal range
    logic [25:0] azimuth_sine_d [16:20];
    logic [25:0] azimuth_versine_d [16:19];
    logic        azimuth_negative_d [16:25];

    always_ff @(posedge clock) begin
        elevation_sine_15 <= trig_sine;
        range_d2[15] <= range_d[14];
        elevation_negative[15] <= trig_negative;
        for (int stage = 16; stage <= 18; stage++)
            range_d2[stage] <= range_d2[stage - 1];
        for (int stage = 16; stage <= 20; stage++)
            elevation_negative[stage] <= elevation_negative[stage - 1];
        azimuth_sine_d[16] <= trig_sine;
        azimuth_versine_d[16] <= trig_versine;
        azimuth_negative_d[16] <= trig_negative;
        for (int stage = 17; stage <= 20; stage++)
            azimuth_sine_d[stage] <= azimuth_sine_d[stage - 1];
        for (int stage = 17; stage <= 19; stage++)
            azimuth_versine_d[stage] <= azimuth_versine_d[stage - 1];
        for (int stage = 17; stage <= 25; stage++)
            azimuth_negative_d[stage] <= azimuth_negative_d[stage - 1];
    end

    // stage 18: horizontal range; stage 19: Z magnitude; stage 20: Z sign
    logic [21:0] horizontal_19;
    logic [21:0] z_magnitude_20;
    logic signed [23:0] z_d [21:26];

    always_ff @(posedge clock) begin
        if (valid[18])
            horizontal_19 <= range_d2[18] - 22'((elevation_product + 37'd8192) >> 14);
        z_magnitude_20 <= 22'((elevation_product + 37'd32768) >> 16);
        z_d[21] <= elevation_negative[20] ? -$signed({2'd0, z_magnitude_20}) : $signed({2'd0, z_magnitude_20});
        for (int stage = 22; stage <= 26; stage++)
            z_d[stage] <= z_d[stage - 1];
    end

    // stages 19 and 20: the second product unit takes the azimuth versine, then the sine
    logic [36:0] azimuth_product;
    logic [21:0] horizontal_d [20:23];

    solve_product azimuth_products (
        .clock,
        .length(valid[19] ? horizontal_19 : horizontal_d[20]),
        .ratio(valid[19] ? azimuth_versine_d[19] : azimuth_sine_d[20]),
        .product(azimuth_product)
    );

    always_ff @(posedge clock) begin
        horizontal_d[20] <= horizontal_19;
        for (int stage = 21; stage <= 23; stage++)
            horizontal_d[stage] <= horizontal_d[stage - 1];
    end

    // stage 23: X sum; stage 24: Y magnitude; stages 25 and 26: X and Y
    logic signed [37:0] x_sum_24;
    logic [21:0]        y_magnitude_25;
    logic signed [23:0] x_25, x_26, y_26;

    always_ff @(posedge clock) begin
        if (valid[23])
            x_sum_24 <= $signed({2'd0, horizontal_d[23], 14'd0}) - $signed({1'b0, azimuth_product}) + 38'sd32768;
        y_magnitude_25 <= 22'((azimuth_product + 37'd32768) >> 16);
        x_25 <= 24'(x_sum_24 >>> 16);
        x_26 <= x_25;
        y_26 <= azimuth_negative_d[25] ? -$signed({2'd0, y_magnitude_25}) : $signed({2'd0, y_magnitude_25});
    end

    // output
    assign point_valid = valid[STAGES];
    assign point_last = last[STAGES];
    assign point_data = {x_26, y_26, z_d[26], velocity_d[26], intensity_d[26], head_d[26], flags_d[26]};

    // the pixel record of an end beat waits beside the pipeline. End beats come at least 26
    // cycles apart, so it stays until its end beat has left.
    logic [191:0] end_pixel;

    always_ff @(posedge clock)
        if (take && pair_last)
            end_pixel <= pixel;

    assign point_pixel = end_pixel;

    // registers
    logic [31:0] points_solved;

    assign reg_hit = reg_address == SLOPE_ADDRESS || reg_address == SLOPE_DATA || reg_address == SOLVE_POINTS;
    assign reg_ready = !(reg_valid && reg_write && reg_address == SLOPE_DATA && slope_write_pending);

    always_comb
        case (reg_address)
            SLOPE_ADDRESS: reg_read_data = {21'd0, slope_write_address};
            SOLVE_POINTS:  reg_read_data = points_solved;
            default:       reg_read_data = '0;
        endcase

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            slope_write_address <= '0;
            slope_write_data <= '0;
            slope_write_pending <= 1'b0;
        end else begin
            if (slope_write_grant) begin
                slope_write_pending <= 1'b0;
                slope_write_address <= slope_write_address + 1'b1;
            end
            if (reg_valid && reg_ready && reg_write)
                case (reg_address)
                    SLOPE_ADDRESS: slope_write_address <= reg_write_data[10:0];
                    SLOPE_DATA: begin
                        slope_write_data <= reg_write_data[17:0];
                        slope_write_pending <= 1'b1;
                    end
                    default: ;
                endcase
        end

    // points counter
    // the clear goes through the flip-flops' synchronous reset, so the reset reaches it as a
    // registered copy, which stays high a cycle after the release. A count stops at the carry.
    logic        reset_seen;
    logic [32:0] points_next;

    always_ff @(posedge clock or posedge reset)
        if (reset)
            reset_seen <= 1'b1;
        else
            reset_seen <= 1'b0;

    assign points_next = 33'(points_solved) + 33'd1;

    always_ff @(posedge clock)
        if (reset_seen || (reg_valid && reg_ready && reg_write && reg_address == SOLVE_POINTS))
            points_solved <= '0;
        else if (point_valid && !point_last && !points_next[32])
            points_solved <= points_next[31:0];

endmodule
