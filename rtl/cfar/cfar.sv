module cfar #(
  parameter logic [2:0] BEAM = 3'd0
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        spectrum_valid,
  input  logic        spectrum_last,
  input  logic [7:0]  spectrum_bin,
  input  logic [35:0] spectrum_power_low,
  input  logic [35:0] spectrum_power_high,
  input  logic [19:0] spectrum_tag,

  // only bit 4 of ref_cells and bits 1:0 of guard_cells are decoded, because
  // the supported values are 8 or 16 and 1 to 4
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]  ref_cells,
  input  logic [2:0]  guard_cells,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]  alpha_mantissa,
  input  logic [2:0]  alpha_exponent,
  input  logic [1:0]  low_alpha_mantissa,
  input  logic [2:0]  low_alpha_exponent,
  input  logic [8:0]  search_first,
  input  logic [8:0]  search_last,
  input  logic [8:0]  low_last,

  output logic        candidate_valid,
  input  logic        candidate_ready,
  output logic [43:0] candidate_word,

  output logic [15:0] dropped_spectra,
  output logic [15:0] dropped_lists
);

  `include "cfar_tables.svh"

  typedef enum logic [1:0] {IDLE, SCAN, EMIT} state_t;

  state_t state;
  logic   scan_start;
  logic   scan_done;

  // spectrum buffer, two halves of two pages
  // a scan never reads the page that is being written, so the block RAMs need
  // no read-during-write rule, and the testbench checks it on every beat

  logic [35:0] low_data, high_data;
  logic [8:0]  read_address;
  logic        write_page;
  logic [1:0]  page_busy;
  logic        drop_pending;
  logic        beat_write;

  assign beat_write = spectrum_valid && !spectrum_last && !page_busy[write_page] && !reset;

  ebr_512x36 low_half (
    .clk, .write_enable(beat_write), .write_address({write_page, spectrum_bin}),
    .write_data(spectrum_power_low), .read_address, .read_data(low_data)
  );

  ebr_512x36 high_half (
    .clk, .write_enable(beat_write), .write_address({write_page, 8'd0 - spectrum_bin}),
    .write_data(spectrum_power_high), .read_address, .read_data(high_data)
  );

  // job queue
  // four entries use eight slots, so the slot of the job in hand is not
  // written again before its list end, because at most five pushes follow its
  // pop
  // one read port serves the head while idle and the job in hand otherwise

  logic [21:0] queue_entry [0:7];
  logic [2:0]  queue_head, queue_tail, job_slot;
  logic [2:0]  queue_count;
  logic        queue_push, queue_pop;
  logic        end_beat, end_dropped, end_good;
  logic [21:0] job_entry;

  assign end_beat    = spectrum_valid && spectrum_last;
  assign end_dropped = drop_pending || page_busy[write_page];
  assign queue_push  = end_beat && queue_count != 3'd4;
  assign end_good    = queue_push && !spectrum_tag[2] && !end_dropped;
  assign queue_pop   = state == IDLE && queue_count != 3'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] job_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        job_lost;
  logic        job_page;

  assign job_entry = queue_entry[state == IDLE ? queue_head : job_slot];
  assign job_tag   = job_entry[19:0];
  assign job_lost  = job_entry[2] || job_entry[21];
  assign job_page  = job_entry[20];

  always_ff @(posedge clk) begin
    if (queue_push)
      queue_entry[queue_tail] <= {end_dropped, write_page, spectrum_tag};
    if (queue_pop)
      job_slot <= queue_head;
  end

  // the carry out of the increment stops a counter at 0xFFFF
  logic [16:0] spectra_next, lists_next;

  assign spectra_next = {1'b0, dropped_spectra} + 17'd1;
  assign lists_next   = {1'b0, dropped_lists} + 17'd1;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      write_page <= 1'b0;
      page_busy <= '0;
      drop_pending <= 1'b0;
      dropped_spectra <= '0;
      dropped_lists <= '0;
    end else begin
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      if (queue_push)
        queue_tail <= queue_tail + 3'd1;
      if (queue_pop)
        queue_head <= queue_head + 3'd1;

      if (spectrum_valid && !spectrum_last && page_busy[write_page])
        drop_pending <= 1'b1;
      else if (end_beat)
        drop_pending <= 1'b0;

      if (scan_done)
        page_busy[job_page] <= 1'b0;
      if (end_good) begin
        page_busy[write_page] <= 1'b1;
        write_page <= !write_page;
      end

      if (queue_push && !spectrum_tag[2] && end_dropped && !spectra_next[16])
        dropped_spectra <= spectra_next[15:0];
      if (end_beat && !queue_push && !lists_next[16])
        dropped_lists <= lists_next[15:0];
    end
  end

  // setting copies
  // each CFAR holds its own copy, marked keep so that yosys does not merge the
  // eight copies and their bound logic into one that spans the die. A write
  // reaches the scan one cycle later.

  logic       ref16_copy;
  logic [1:0] guard_copy;
  logic [8:0] first_copy, last_copy, low_last_copy;

  (* keep *)
  always_ff @(posedge clk) begin
    ref16_copy <= ref_cells[4];
    guard_copy <= guard_cells[1:0];
    first_copy <= search_first;
    last_copy <= search_last;
    low_last_copy <= low_last;
  end

  // settings, sampled at scan start

  logic       ref16;
  logic [1:0] guard;
  logic [1:0] main_mantissa, low_mantissa;
  logic [2:0] main_exponent, low_exponent;
  logic [8:0] band_first, band_last, low_band_last;
  logic [4:0] ref_value, guard_value;
  logic [9:0] bin_start;
  logic [4:0] left_first;

  assign ref_value   = ref16 ? 5'd16 : 5'd8;
  assign guard_value = {2'd0, guard == 2'd0, guard};

  // -(N + G + 4) and N + G as bit fields, because G is 1 to 4 and never carries
  assign bin_start  = {5'b11111, ref16_copy ? 3'b010 : 3'b100, 2'd0 - guard_copy};
  assign left_first = {ref16, !ref16, guard_value[2:0]};

  always_ff @(posedge clk) begin
    if (scan_start) begin
      ref16 <= ref16_copy;
      guard <= guard_copy;
      main_mantissa <= alpha_mantissa;
      main_exponent <= alpha_exponent;
      low_mantissa <= low_alpha_mantissa;
      low_exponent <= low_alpha_exponent;
      band_first <= first_copy;
      band_last <= last_copy;
      low_band_last <= low_last_copy;
    end
  end

  // read sequence

  logic [9:0] read_index;
  logic       reading;
  logic       read_valid_1, read_high_1, read_zero_1;
  logic       read_valid_2, read_high_2, read_zero_2;

  assign read_address = {job_page, read_index[7:0]};

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      reading <= 1'b0;
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
    end else begin
      if (scan_start)
        reading <= 1'b1;
      else if (scan_done)
        reading <= 1'b0;
      read_valid_1 <= reading && !scan_start;
      read_valid_2 <= read_valid_1 && !scan_start;
    end
  end

  // read_index is not cleared by reset, since nothing reads it before a scan
  // starts
  always_ff @(posedge clk)
    if (scan_start)
      read_index <= '0;
    else if (reading && !scan_done && !read_index[9])
      read_index <= read_index + 10'd1;

  always_ff @(posedge clk) begin
    read_high_1 <= read_index[8];
    read_zero_1 <= read_index[9];
    read_high_2 <= read_high_1;
    read_zero_2 <= read_zero_1;
  end

  // bin j of the scan is at the front 3 + j cycles after scan_start, and bins
  // past 511 enter as zero

  logic [35:0] front;

  assign front = read_valid_2 && !read_zero_2 ? (read_high_2 ? high_data : low_data) : 36'd0;

  // delay lines in distributed RAM, all written every cycle
  // the read addresses are registered a cycle ahead, so they use the settings
  // of the previous scan for one cycle after scan_start, when no read is used

  logic [3:0]  window_write;
  logic [3:0]  leave_read, power_read, log_read, history_read, history_tail;

  assign history_tail = window_write ^ 4'd8;

  always_ff @(posedge clk or posedge reset)
    if (reset)
      window_write <= '0;
    else
      window_write <= window_write + 4'd1;

  always_ff @(posedge clk) begin
    leave_read   <= window_write + 4'd1 - 4'(ref_value - 5'd1);
    power_read   <= window_write + 4'd1 - 4'(guard_value + 5'd6);
    log_read     <= window_write + 4'd1 - 4'(guard_value + 5'd2);
    history_read <= window_write + 4'd1 - 4'(ref_value + {guard_value[3:0], 1'b0} - 5'd8);
  end

  // bin leaving the right window, N cycles behind the front
  // entries written before the scan are masked until N + 1 bins have been read

  logic [35:0] leave_mem [0:15];
  logic [35:0] leave;
  logic        leave_on, leave_ok;

  assign leave_ok = leave_on && !scan_start;

  always_ff @(posedge clk)
    if (scan_start)
      leave_on <= 1'b0;
    else if (read_index == 10'(ref_value))
      leave_on <= 1'b1;

  always_ff @(posedge clk) begin
    leave_mem[window_write] <= front;
    leave <= leave_ok ? leave_mem[leave_read] : 36'd0;
  end

  // right window sum
  // the sum is held at zero once the window reaches past bin 511, which is
  // where the right window stops being used

  logic signed [36:0] delta_right;
  logic [39:0] sum_right;
  logic        front_end;

  always_ff @(posedge clk) begin
    front_end <= read_zero_2;
    if (scan_start)
      delta_right <= '0;
    else
      delta_right <= $signed({1'b0, front}) - $signed({1'b0, leave});
    if (scan_start || front_end)
      sum_right <= '0;
    else
      sum_right <= sum_right + 40'($signed(delta_right));
  end

  // bin counter and band flags
  // bin_count is k when sum_right holds the right sum of bin k

  logic [9:0] bin_count;
  logic       scanning;
  logic       at_left, at_low_first, at_low_last, at_first, at_last;
  logic       left_inside, low_inside, main_inside;
  logic       left_next, in_low, in_main;

  assign scanning     = state == SCAN && !scan_start;
  assign at_left      = bin_count == 10'(left_first);
  assign at_low_first = bin_count == 10'd1;
  assign at_low_last  = bin_count == 10'(low_band_last);
  assign at_first     = bin_count == 10'(band_first);
  assign at_last      = bin_count == 10'(band_last);
  assign left_next    = at_left || left_inside;
  assign in_low       = scanning && (at_low_first || low_inside);
  assign in_main      = scanning && (at_first || main_inside);

  always_ff @(posedge clk) begin
    if (scan_start) begin
      bin_count <= bin_start;
      left_inside <= 1'b0;
      low_inside <= 1'b0;
      main_inside <= 1'b0;
    end else if (state == SCAN) begin
      bin_count <= bin_count + 10'd1;
      left_inside <= left_next;
      low_inside <= in_low && !at_low_last;
      main_inside <= in_main && !at_last;
    end
  end

  // left window sum, the right sum of bin k - N - 2G - 1
  // the delay of up to 24 cycles runs through two 16-word RAMs in series, the
  // first reads asynchronously into the second, so no bank multiplexer is needed
  // words from before the scan are read only while the left window is unused

  logic [39:0] history_early [0:15];
  logic [39:0] history_late  [0:15];
  logic [39:0] sum_left;
  logic        left_ok, right_ok;

  always_ff @(posedge clk) begin
    history_early[window_write] <= sum_right;
    history_late[window_write] <= history_early[history_read];
    sum_left <= left_next ? history_late[history_tail] : 40'd0;
    left_ok <= left_next;
    right_ok <= !front_end;
  end

  // band flags follow bin k to the list

  logic [8:1] main_delay, low_delay;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      main_delay <= '0;
      low_delay <= '0;
    end else begin
      main_delay <= {main_delay[7:1], in_main};
      low_delay <= {low_delay[7:1], in_low};
    end

  // threshold
  // 4 M P > (4 + m) 2^e S holds exactly when P > floor(S K / 128), with
  // K = (4 + m) 2^(8 - A) and A = 3 + log2(N) + t - e in 0 to 7. Three
  // MULT18X18D form S K from 17-bit slices of S, so the mantissa and the
  // shift need no adder or shifter in the fabric. The result is ready five
  // stages after the sums, three ahead of the detection.

  logic [40:0] sum_both;
  logic [1:0]  mantissa_1;
  logic [2:0]  shift_1;
  logic [10:0] factor;
  logic [16:0] sum_slice [3];
  logic [35:0] slice_product [3];
  logic [35:0] limit_4;
  logic [8:5]  pass_delay;
  logic [35:0] power_mem [0:15];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [36:0] margin;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    sum_both <= 41'(sum_left) + 41'(sum_right);
    mantissa_1 <= in_low ? low_mantissa : main_mantissa;
    shift_1 <= 3'(3'd6 + 3'(ref16) + 3'(left_ok && right_ok) - (in_low ? low_exponent : main_exponent));
  end

  assign factor       = 11'({1'b1, mantissa_1, 8'd0} >> shift_1);
  assign sum_slice[0] = sum_both[16:0];
  assign sum_slice[1] = sum_both[33:17];
  assign sum_slice[2] = 17'(sum_both[40:34]);

  // S and K in the input registers, S K in the output registers
  for (genvar i = 0; i < 3; i++) begin : slices
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] product;
    /* verilator lint_on UNUSEDSIGNAL */

    fft_multiplier #(.PIPELINE_REGISTER(1'b0)) multiplier (
      .clk,
      .a({1'b0, sum_slice[i]}),
      .b({7'd0, factor}),
      .p(product)
    );

    assign slice_product[i] = product;
  end

  // the sign of a difference maps to the carry chain alone, where yosys builds
  // a comparison with an extra LUT per bit
  assign margin = {1'b0, limit_4} - {1'b0, power_mem[power_read]};

  always_ff @(posedge clk) begin
    logic [35:0] upper;

    power_mem[window_write] <= leave;

    // S K = upper 2^17 + slice 0, and a limit of 2^36 or more is held at all
    // ones, which no power exceeds
    upper = 36'(slice_product[1][27:0]) + 36'({slice_product[2][17:0], 6'd0, slice_product[0][27:17]});
    limit_4 <= upper[35:26] != '0 ? '1 : {upper[25:0], slice_product[0][16:7]};

    pass_delay <= {pass_delay[7:5], margin[36]};
  end

  // log of the leaving bin in four stages
  // a zero power takes every normalizing shift, 47 bits in all, which wraps
  // the exponent to 52, so an exponent of 48 or more stands for a zero power

  logic [21:0] log_wide;
  logic [9:0]  log_narrow;
  logic [1:0]  log_zeros_a;
  logic [3:0]  log_zeros_b;
  logic [5:0]  log_mantissa, log_exponent;
  logic [9:0]  log_out;

  logic [4:0]  log_step;

  assign log_step = log_table(log_mantissa);

  always_ff @(posedge clk) begin
    logic [21:0] by16;
    logic [13:0] by8;
    logic [9:0]  by4;
    logic [7:0]  by2;
    logic        zero32, zero16, zero8, zero4, zero2, zero1;

    zero32 = leave[35:4] == '0;
    zero16 = leave[35:20] == '0;
    if (zero32)
      by16 = {leave[3:0], 18'd0};
    else if (zero16)
      by16 = {leave[19:0], 2'd0};
    else
      by16 = leave[35:14];
    log_wide <= by16;
    log_zeros_a <= {zero32, zero16 && !zero32};

    zero8 = log_wide[21:14] == '0;
    by8 = zero8 ? log_wide[13:0] : log_wide[21:8];
    zero4 = by8[13:10] == '0;
    by4 = zero4 ? by8[9:0] : by8[13:4];
    log_narrow <= by4;
    log_zeros_b <= {log_zeros_a, zero8, zero4};

    zero2 = log_narrow[9:8] == '0;
    by2 = zero2 ? log_narrow[7:0] : log_narrow[9:2];
    zero1 = !by2[7];
    log_mantissa <= zero1 ? by2[5:0] : by2[6:1];
    log_exponent <= 6'd35 - {log_zeros_b, zero2, zero1};

    log_out <= log_exponent[5:4] == 2'b11 ? 10'd0 : {log_exponent + 6'(log_step[4]), log_step[3:0]};
  end

  // local maximum and interpolation
  // log_next, log_centre and log_below hold L[k+1], L[k] and L[k-1] five
  // cycles after the right sum of bin k, and rising_6 holds L[k] > L[k-1]

  logic [9:0]  log_mem [0:15];
  logic [9:0]  log_next, log_centre, log_below, magnitude_7, magnitude_8;
  logic [10:0] rise;
  logic [9:0]  fall;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] centre_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        rising_6;
  logic [9:0]  distance_6;
  logic [5:0]  step_7;
  logic [14:0] position_8;
  logic        peak_6, peak_7, peak_8, negative_6, negative_7;

  assign log_next = log_mem[log_read];
  assign rise = {1'b0, log_next} - {1'b0, log_below};
  assign fall = log_below - log_next;
  assign centre_next = {1'b0, log_centre} - {1'b0, log_next};

  always_ff @(posedge clk) begin
    log_mem[window_write] <= log_out;
    log_centre <= log_next;
    log_below <= log_centre;

    // L[k] > L[k-1] is the rising test of the cycle before
    rising_6 <= centre_next[10];
    peak_6 <= rising_6 && !centre_next[10];
    negative_6 <= rise[10];
    distance_6 <= rise[10] ? fall : rise[9:0];

    step_7 <= distance_6[9:7] != '0 ? 6'd32 : interp_table(distance_6[6:0]);
    negative_7 <= negative_6;
    peak_7 <= peak_6;
    magnitude_7 <= log_below;

    // bin_count runs seven bins ahead here
    position_8[14:6] <= bin_count[8:0] - (negative_7 && step_7 != '0 ? 9'd8 : 9'd7);
    position_8[5:0] <= negative_7 ? 6'd0 - step_7 : (step_7 == 6'd32 ? 6'd31 : step_7);
    peak_8 <= peak_7;
    magnitude_8 <= magnitude_7;
  end

  // sorted list of the eight strongest
  // each candidate stays in its slot of the magnitude registers and of the
  // word RAM, and only the slot numbers are kept in rank order

  logic        detect_main, detect_low, insert;
  logic        low_valid, low_pass, low_better;
  logic [9:0]  entry_magnitude [0:7];
  logic [2:0]  entry_slot [0:7];
  logic [24:0] entry_store [0:15];
  logic [7:0]  stronger;
  logic [2:0]  new_slot;
  logic [3:0]  rank;
  logic [3:0]  list_count;
  logic [7:0]  overflow;
  logic [8:0]  overflow_next;
  logic        list_full;

  assign detect_main = state == SCAN && main_delay[8] && peak_8 && pass_delay[8];
  assign detect_low  = state == SCAN && low_delay[8] && peak_8;
  assign list_full   = list_count[3];
  assign overflow_next = {1'b0, overflow} + 9'd1;
  assign new_slot    = list_full ? entry_slot[7] : list_count[2:0];
  assign insert      = detect_main && rank != 4'd8;

  always_comb begin
    rank = '0;
    for (int i = 0; i < 8; i++)
      rank = rank + 4'(stronger[i]);
  end

  // the comparison runs a stage early against the list as it stands, which
  // cannot miss an insertion because two neighbouring bins are never both peaks
  // slot 0 holds the low-band peak until the main band starts, so its
  // comparison also serves the low band
  always_ff @(posedge clk)
    for (int i = 0; i < 8; i++)
      stronger[i] <= (list_count > 4'(i) || (i == 0 && low_delay[7] && low_valid))
                     && entry_magnitude[i] >= magnitude_7;

  always_ff @(posedge clk) begin
    if (insert || low_better)
      entry_magnitude[new_slot] <= magnitude_8;
    if (insert) begin
      for (int i = 0; i < 8; i++)
        if (4'(i) > rank)
          entry_slot[i] <= entry_slot[i == 0 ? 0 : i - 1];
        else if (4'(i) == rank)
          entry_slot[i] <= new_slot;
    end
  end

  // strongest low-band peak

  assign low_better = detect_low && !stronger[0];

  // the list is empty during the low band, so new_slot is 0 there
  always_ff @(posedge clk)
    if (insert || low_better)
      entry_store[{low_better, new_slot}] <= {position_8, magnitude_8};

  // cleared when a job is taken, so a lost job finds an empty list
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      list_count <= '0;
      overflow <= '0;
      low_valid <= 1'b0;
      low_pass <= 1'b0;
    end else begin
      if (detect_main) begin
        if (list_full) begin
          if (!overflow_next[8])
            overflow <= overflow_next[7:0];
        end else begin
          list_count <= list_count + 4'd1;
        end
      end
      if (low_better) begin
        low_valid <= 1'b1;
        low_pass <= pass_delay[8];
      end
    end
  end

  // control

  logic [3:0] emit_index;
  logic       emit_load;
  logic       emit_end;
  logic       emit_low;
  logic       low_report;
  logic [3:0] word_count;
  logic [24:0] word_entry;
  logic [43:0] next_word;

  always_ff @(posedge clk or posedge reset)
    if (reset)
      scan_start <= 1'b0;
    else
      scan_start <= queue_pop && !job_lost;
  assign scan_done  = state == SCAN && main_delay[8] && !main_delay[7];
  assign emit_load  = state == EMIT && (!candidate_valid || candidate_ready);
  assign low_report = low_valid && low_pass;
  assign word_count = list_count + 4'(low_report);
  assign emit_end   = emit_index == word_count;
  assign emit_low   = emit_index == list_count;
  assign word_entry = entry_store[emit_low ? 4'd8 : {1'b0, entry_slot[emit_index[2:0]]}];

  always_comb begin
    if (emit_end)
      next_word = {1'b1, job_tag[19:4], job_lost, word_count, job_tag[1], job_tag[0], 3'b000,
                   job_tag[3], BEAM, overflow, 5'd0};
    else
      next_word = {1'b0, word_entry, emit_low, job_tag[3], BEAM, 13'd0};
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state <= IDLE;
      emit_index <= '0;
      candidate_valid <= 1'b0;
      candidate_word <= '0;
    end else begin
      case (state)
        IDLE:
          if (queue_pop) begin
            if (job_lost)
              state <= EMIT;
            else
              state <= SCAN;
            emit_index <= '0;
          end
        SCAN:
          if (scan_done)
            state <= EMIT;
        default:
          if (emit_load) begin
            emit_index <= emit_index + 4'd1;
            if (emit_end)
              state <= IDLE;
          end
      endcase

      if (emit_load) begin
        candidate_valid <= 1'b1;
        candidate_word <= next_word;
      end else if (candidate_ready) begin
        candidate_valid <= 1'b0;
      end
    end
  end

endmodule
