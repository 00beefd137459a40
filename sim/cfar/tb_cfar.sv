`timescale 1ns / 1ps

module tb_cfar;

  localparam int BUDGET = 640;
  localparam int DRAIN_LIMIT = 20000;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        spectrum_valid = 1'b0;
  logic        spectrum_last = 1'b0;
  logic [7:0]  spectrum_bin = '0;
  logic [35:0] spectrum_power_low = '0;
  logic [35:0] spectrum_power_high = '0;
  logic [19:0] spectrum_tag = '0;
  logic [4:0]  ref_cells = 5'd16;
  logic [2:0]  guard_cells = 3'd2;
  logic [1:0]  alpha_mantissa = 2'd1;
  logic [2:0]  alpha_exponent = 3'd4;
  logic [1:0]  low_alpha_mantissa = 2'd1;
  logic [2:0]  low_alpha_exponent = 3'd4;
  logic [8:0]  search_first = 9'd6;
  logic [8:0]  search_last = 9'd500;
  logic [8:0]  low_last = 9'd5;
  logic        candidate_valid;
  logic        candidate_ready = 1'b1;
  logic [43:0] candidate_word;
  logic [15:0] dropped_spectra, dropped_lists;

  cfar #(.BEAM(3'd5)) dut (.*);

`ifdef CFAR_REFERENCE
  // an earlier implementation beside the design, compared at every port in
  // every cycle after reset
  logic        reference_valid;
  logic [43:0] reference_word;
  logic [15:0] reference_spectra, reference_lists;
  longint      differences = 0;

  cfar_reference #(.BEAM(3'd5)) reference (
    .clk, .reset, .spectrum_valid, .spectrum_last, .spectrum_bin, .spectrum_power_low,
    .spectrum_power_high, .spectrum_tag, .ref_cells, .guard_cells, .alpha_mantissa, .alpha_exponent,
    .low_alpha_mantissa, .low_alpha_exponent, .search_first, .search_last, .low_last,
    .candidate_valid(reference_valid), .candidate_ready, .candidate_word(reference_word),
    .dropped_spectra(reference_spectra), .dropped_lists(reference_lists)
  );

  always @(negedge clk)
    if (!reset && (candidate_valid !== reference_valid || (candidate_valid && candidate_word !== reference_word)
                   || dropped_spectra !== reference_spectra || dropped_lists !== reference_lists)) begin
      if (differences < 10)
        $display("ERROR cycle %0d: ports differ from the reference, valid %b %b, word %011h %011h, drops %0d %0d %0d %0d",
                 cycle, candidate_valid, reference_valid, candidate_word, reference_word, dropped_spectra,
                 reference_spectra, dropped_lists, reference_lists);
      differences++;
      errors++;
    end
`endif

  always #4 clk = !clk;

  // expectations

  logic [43:0] expected [$];
  longint      end_time [$];
  bit          end_check [$];
  longint      end_fixed [$];
  longint      cycle = 0;
  int          errors = 0;
  int          words_checked = 0;
  int          lists_checked = 0;
  int          budget_lists = 0;
  int          exact_lists = 0;
  longint      ready_low_cycle = 0;
  longint      worst_latency = 0;
  int          ready_mode = 0;
  logic        end_produces = 1'b0;
  logic        end_budget = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset && ($isunknown(candidate_valid) || $isunknown(dropped_spectra) || $isunknown(dropped_lists))) begin
      $display("ERROR cycle %0d: unknown output after reset", cycle);
      errors++;
    end
    if (!candidate_ready)
      ready_low_cycle <= cycle;
    if (!reset && spectrum_valid && spectrum_last && end_produces) begin
      end_time.push_back(cycle);
      end_check.push_back(end_budget);
      // an end beat that finds the CFAR idle must see its list end after the
      // specified latency, plus the candidate count, when ready stays high
      if (end_time.size() == 1)
        end_fixed.push_back(spectrum_tag[2] ? 3 : longint'(search_last) + (ref_cells[4] ? 16 : 8)
                            + (guard_cells[1:0] == 2'd0 ? 4 : longint'(guard_cells[1:0])) + 17);
      else
        end_fixed.push_back(-1);
    end

    // a scan reads its page without read-during-write protection in the block
    // RAM, so no beat may be written into that page while it is read
    if (!reset && dut.beat_write && dut.reading && dut.write_page == dut.job_page) begin
      $display("ERROR cycle %0d: spectrum beat written into the page being scanned", cycle);
      errors++;
    end
    if (!reset && candidate_valid && candidate_ready) begin
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: unexpected word %011h", cycle, candidate_word);
        errors++;
      end else begin
        if (candidate_word !== expected[0]) begin
          $display("ERROR cycle %0d: word %011h, model %011h", cycle, candidate_word, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
        words_checked++;
      end
      if (candidate_word[43]) begin
        lists_checked++;
        if (end_time.size() == 0) begin
          $display("ERROR cycle %0d: list end without a chirp", cycle);
          errors++;
        end else begin
          if (end_fixed[0] >= 0 && ready_low_cycle < end_time[0]) begin
            exact_lists++;
            if (cycle - end_time[0] != end_fixed[0] + longint'(candidate_word[25:22])) begin
              $display("ERROR cycle %0d: list end %0d cycles after its end beat, specified %0d", cycle,
                       cycle - end_time[0], end_fixed[0] + longint'(candidate_word[25:22]));
              errors++;
            end
          end
          if (end_check[0]) begin
            budget_lists++;
            if (cycle - end_time[0] > worst_latency)
              worst_latency = cycle - end_time[0];
            if (cycle - end_time[0] > BUDGET) begin
              $display("ERROR cycle %0d: list end %0d cycles after its end beat", cycle, cycle - end_time[0]);
              errors++;
            end
          end
          void'(end_time.pop_front());
          void'(end_check.pop_front());
          void'(end_fixed.pop_front());
        end
      end
    end
  end

  // ready patterns

  always @(posedge clk) begin
    case (ready_mode)
      0: candidate_ready <= 1'b1;
      1: candidate_ready <= $urandom_range(1) == 1;
      2: candidate_ready <= $urandom_range(15) == 0;
      default: candidate_ready <= 1'b0;
    endcase
  end

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // beats and an end beat are offered during the reset, and no list may follow from them
  task automatic pulse_reset();
    reset <= 1'b1;
    spectrum_valid <= 1'b1;
    spectrum_last <= 1'b0;
    spectrum_bin <= 8'(cycle);
    spectrum_power_low <= 36'hF_FFFF_FFFF;
    spectrum_power_high <= 36'd1;
    idle(2);
    spectrum_last <= 1'b1;
    spectrum_tag <= 20'h12340;
    idle(1);
    spectrum_valid <= 1'b0;
    spectrum_last <= 1'b0;
    expected.delete();
    end_time.delete();
    end_check.delete();
    end_fixed.delete();
    reset <= 1'b0;
  endtask

  task automatic drain();
    int waited = 0;
    while ((expected.size() != 0 || candidate_valid) && waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() != 0) begin
      $display("ERROR cycle %0d: %0d words never came", cycle, expected.size());
      errors++;
      expected.delete();
    end
    idle(4);
  endtask

  // vector replay

  int     file, code, op;
  longint field [0:9];
  logic [7:0]  beat_bin   [0:255];
  logic [35:0] beat_low   [0:255];
  logic [35:0] beat_high  [0:255];
  int     chirps = 0;

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors=");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);

    idle(5);
    reset <= 1'b0;
    idle(2);

    forever begin
      code = $fscanf(file, "%h", op);
      if (code != 1)
        $fatal(1, "vector file ends without an end record");
      if (op == 0)
        break;

      case (op)
        1: begin
          for (int i = 0; i < 9; i++)
            code = $fscanf(file, "%h", field[i]);
          ref_cells <= 5'(field[0]);
          guard_cells <= 3'(field[1]);
          alpha_mantissa <= 2'(field[2]);
          alpha_exponent <= 3'(field[3]);
          low_alpha_mantissa <= 2'(field[4]);
          low_alpha_exponent <= 3'(field[5]);
          search_first <= 9'(field[6]);
          search_last <= 9'(field[7]);
          low_last <= 9'(field[8]);
          @(posedge clk);
        end

        2: begin
          longint tag, gap, beats, beat_gaps, mode, check, produces, reset_beats, reset_end, words;
          code = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h", tag, gap, beats, beat_gaps, mode, check,
                         produces, reset_beats, reset_end, words);
          for (int i = 0; i < beats; i++) begin
            code = $fscanf(file, "%h %h %h", op, field[0], field[1]);
            code = $fscanf(file, "%h", field[2]);
            if (op != 3)
              $fatal(1, "beat record expected");
            beat_bin[i] = 8'(field[0]);
            beat_low[i] = 36'(field[1]);
            beat_high[i] = 36'(field[2]);
          end

          ready_mode = int'(mode);
          idle(int'(gap));
          for (int i = 0; i < beats; i++) begin
            if (reset_beats != 0 && i == reset_beats)
              break;
            if (beat_gaps != 0 && $urandom_range(3) == 0) begin
              spectrum_valid <= 1'b0;
              idle($urandom_range(1, 3));
            end
            spectrum_valid <= 1'b1;
            spectrum_last <= 1'b0;
            spectrum_bin <= beat_bin[i];
            spectrum_power_low <= beat_low[i];
            spectrum_power_high <= beat_high[i];
            @(posedge clk);
          end

          if (reset_beats != 0) begin
            pulse_reset();
          end else begin
            spectrum_valid <= 1'b1;
            spectrum_last <= 1'b1;
            spectrum_tag <= 20'(tag);
            end_produces <= produces != 0;
            end_budget <= check != 0;
            @(posedge clk);
            spectrum_valid <= 1'b0;
            spectrum_last <= 1'b0;
          end
          chirps++;

          for (int i = 0; i < words; i++) begin
            code = $fscanf(file, "%h %h", op, field[0]);
            if (op != 4)
              $fatal(1, "expected-word record expected");
            expected.push_back(44'(field[0]));
          end

          if (reset_end != 0) begin
            idle(int'(reset_end) - 1);
            pulse_reset();
          end
        end

        5: begin
          code = $fscanf(file, "%h", field[0]);
          idle(int'(field[0]));
        end

        6: drain();

        7: begin
          code = $fscanf(file, "%h %h", field[0], field[1]);
          if (dropped_spectra != 16'(field[0]) || dropped_lists != 16'(field[1])) begin
            $display("ERROR cycle %0d: drop counters %0d %0d, expected %0d %0d", cycle,
                     dropped_spectra, dropped_lists, field[0], field[1]);
            errors++;
          end
        end

        default: $fatal(1, "unknown record %0h", op);
      endcase
    end

    ready_mode = 0;
    drain();
    $display("%0d chirps, %0d lists and %0d words compared, worst list-end latency %0d cycles over %0d lists (budget %0d), %0d lists at the specified latency",
             chirps, lists_checked, words_checked, worst_latency, budget_lists, BUDGET, exact_lists);
    if (errors == 0 && lists_checked > 0 && budget_lists > 0 && exact_lists > 0)
      $display("PASS");
    else
      $display("FAIL with %0d errors", errors);
    $finish;
  end

endmodule
