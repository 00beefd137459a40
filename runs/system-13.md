# System testbench, run 13: pixel sequencer spacing and reset release

The pixel sequencer (rtl/ctl/ctl_scan.sv) was run in its unit testbench and in the system testbench on the RTL of commit d1fc582 and, for the runs that must fail, on the RTL of its parent 2677b18 with the testbench and stimulus of d1fc582. The strobe filter of the capture sides was changed in the same way at 7a37949 and run in the capture testbench (section Capture sides). Verilator 5.046. The rules under test (capture section, Pixel sequencer and marker matching): a strobe that comes at least 3,060 dp_clk cycles (2,550 at grade 7) after the last accepted one is accepted, and the first pixel after a dp_clk release is the first whose strobe is accepted after the release (clocks section, dp_clk row).

```
make ctl-scan                                  # tb_scan and tb_scan_grade7
make system-intake-offset-right-2040
make -k -j5 ctl-lint ctl-scan capture-sim system-ci system-intake system-intake-offset \
    system-release system-scenario-dp_reset     # d1fc582 only
python3 sim/ctl/run_mutants.py                  # the two new rows alone, through run()
```

## Unit testbench

Two cases were added to sim/ctl/tb_scan.sv, and `make ctl-scan` runs both on a build with the grade 8 spacing (3,060) and on one with the grade 7 spacing (2,550, `tb_scan_grade7`, the same testbench with `-GSPACING=2550`). The testbench keeps the dp_clk period of 8.333 ns for both, since only the cycle count of the spacing differs.

- `spacing`: strobes are placed so that each rise is sampled by a known rising edge, so their spacing in cycles is exact. Seven strobes alternate SPACING and 3,072 cycles apart, one comes SPACING - 1 cycles after the last accepted strobe and must be counted early, one comes SPACING + 40 cycles after the last accepted strobe, one SPACING / 2 after that (early) and one SPACING after the last accepted one, which must be taken although it is only SPACING / 2 after the refused strobe. Each record is checked for its number, angle and timestamp, and SEQ_EARLY must rise by 2 and SEQ_GLITCHES stay 0.
- `release`: one pixel, then a dp_clk reset during which the strobe rises (ANGLE changes 100 ns after the rise), the release 5.1 us after the rise while the strobe is still high, the fall 16.1 us after the rise, and two strobes 25.6 us and 51.2 us after that rise. The two later strobes must be pixels 0 and 1 with their own angles and timestamps, and SEQ_EARLY and SEQ_GLITCHES must read 0.

| RTL | Build | spacing | release |
|---|---|---|---|
| 2677b18 | grade 8 | 10 errors: pixels 1 to 4 take the strobes after the ones expected, SEQ_EARLY reads 6 for 2, 4 strobes without a record | 3 errors: pixel 0 has angle 8002 and timestamp 7 (the strobe high at the release), the next strobe is early, SEQ_EARLY reads 1 |
| 2677b18 | grade 7 | the same 10 errors | the same 3 errors |
| d1fc582 | grade 8 | pass, 9 records, 31 checks | pass, 3 records, 12 checks |
| d1fc582 | grade 7 | pass, 9 records, 31 checks | pass, 3 records, 12 checks |

The cases `strobes`, `sides` and `clears` pass unchanged at d1fc582. The mutant rows `spacing_late` (the compare back at SPACING - 1) and `release_high` (the filter counter reset to zero) were each built and run alone and are caught by the first record of the case that lists them.

## System testbench

The right-side run of `system-intake-offset` (`system-intake-offset-right-2040`, crossing, 54 pixels, both offsets at 1,023, five FCO losses of the right side) now spaces the strobes exactly 2,040 nominal samples apart (25.5 us, 3,060 dp_clk cycles; REF_CLK is exactly 25 MHz in the testbench). The right ADC of the crossing scene runs 3 ppm slow, so 25.5 us holds 2,039.994 of its samples and the side would count 2,039 samples once the strobe's place in its sample drifts across a sample instant. The new stimulus option `--strobe-lag-ns 5` places the strobes 5 ns later against the samples: the right strobe edges then lie 8.6 ns into a sample at the first strobe and 4.5 ns at the last, so the right side counts 2,040 samples between every pair. The left ADC, 5 ppm fast, counts 2,040 or 2,041. The stimulus now counts a strobe early when it comes less than 3,060 dp_clk cycles after the last accepted one, to within a thousandth of a cycle, so that exact spacings are not decided by floating-point rounding.

| RTL | Frames of 55 | SEQ_EARLY | LEFT_UNMATCHED | Result |
|---|---|---|---|---|
| 2677b18 | 28 | 27 | 27 | fails: no frame for pixels 1, 3, 5 and every other one after them, which the sequencer refused while both sides took the strobes |
| d1fc582 | 55 | 0 | 0 | passes, every frame bit exact |

The regression set listed above passed at d1fc582: the three `tb_scan` cases beside the new ones, the capture testbench (whose sequencer stand-in now also takes a strobe 3,060 cycles on), every run of `system-ci`, `system-intake`, `system-intake-offset` and `system-release`, and `system-scenario-dp_reset`.

## Capture sides

The strobe filter of each capture side (rtl/capture/capture_side.sv) had the same reset as the sequencer: its synchronizer left reset low and its filter counter at zero, so a strobe high across the release of a capture reset was counted from the release. A side is not good until it has realigned after its capture reset, and the framing drops marked samples while the side is not good, so such a mark is never framed; but a strobe that falls fewer than four sample instants after the words resume is counted as a glitch that never happened. 7a37949 gives the side's filter the same reset as the sequencer's.

The capture testbench (`make capture-sim`) gains a third run, `release`: stimulus option `--strobe-release 50` resets the capture domain for 2 us from 1,000 samples into pixel 24 of strobe_faults, with PIXEL_STROBE held high from the start of the reset until 50 ns after the testbench's release. The testbench now writes each release of the capture reset to its events, and the checker asks, for a run whose only faults are of this kind, that the side's glitch counter equals the glitch pulses of the scene after the last release.

| RTL of capture_side.sv | Held 30 ns after the release | 50 ns | 80 ns | `release` run |
|---|---|---|---|---|
| d1fc582 | 1 glitch counted | 1 | 0 | fails: `glitches counted after the release capture 1, stimulus 0` |
| 7a37949 | 0 | 0 | 0 | passes, 13 checks |

The 80 ns hold lets the filter reach its four samples before the strobe falls, so no glitch is counted on either RTL; the run uses 50 ns. After the change `make capture-sim rtl-lint` and `make -k -j6 system-ci system-intake system-intake-offset system-release system-scenario-dp_reset system-scenario-capture_reset_left system-scenario-adc_loss_left system-scenario-adc_loss_right system-scenario-fco_break_left` passed at 7a37949: the capture testbench runs and 28 system runs.

`make -k -j8 system-full system-faults-full` passed all 24 runs at 7a37949; the ten full scenes give 527 frames and 8,052 points equal to the model, as before.

## Not run

- No system run drives a strobe high across a dp_clk or capture release; the cases are run in the ctl unit testbench and in the capture testbench only.
