# System testbench, run 8: list intake order and dp_clk flush

Two faults of the pairing unit's list intake stopped the frames for good. In the first, a dp_clk reset took effect while `pair_top` held the pixel record of the last pixel before it in PIXEL_LISTS. The down lists of that pixel were dropped with the reset, nothing told pt_clk, and the up lists it still held matched the record in hand, so the first list end of the restarted numbering stopped its candidate FIFO. In the second, a side lost in the up chirp of pixel N + 1 gave the list ends of that pixel three cycles after their end beats, ahead of the last down lists of pixel N on other beams of the same side. The arbiter stopped the whole FIFO on the first of them because its page pair still held the list of the record in hand, and the lists behind it were the ones that record waited for.

The arbiter now lets such a list wait complete in its fill page and commits it once the kept list is released or stops matching the record, and only the words of that beam and direction stop behind it (4f84044). Every dual-clock FIFO shows its reader `read_in_reset`, and `pair_top` takes the level of its three FIFOs through two flops as a flush. During the flush no FIFO is read and no record is taken, the arbiters drop every list but those of a run already started, and a record whose run has not started is dropped (2277098). The pairing unit README gives the rules and the worst list order.

## Runs

The full runs used the testbench built from the tree of 2277098 before it was committed (one comment in `pair_arbiter.sv` differs). The CI targets ran again on the commit itself.

```
make -k -j 4 system-full system-faults-full        # 4 min 42 s, 24 runs passed
make pair-lint pair-tables pair-sim rtl-lint common-fifo capture-sim top-smoke system-ci
make pack                                            # 16 min 42 s, fits
make pair-sim-full floorplan-check                   # 45 s and 17 min 43 s, pass
```

| Run | Frames compared | Points | Mismatches | Frames missing | Lost (left, right) | Arbiter max (cycles) |
|---|---|---|---|---|---|---|
| full, ten scenes | 527 | 8,052 | 0 | 0 | 0, 0 | 446 (max_load) |
| scenario_adc_loss_left / right | 17 / 17 | 864 / 864 | 0 | 0 | 7, 0 / 0, 7 | 446 |
| scenario_capture_reset_left | 17 | 864 | 0 | 0 | 7, 0 | 446 |
| scenario_fco_break_left | 17 | 896 | 0 | 0 | 6, 0 | 446 |
| scenario_dp_reset / pt_reset | 15 / 15 | 960 / 960 | 0 | 2 / 2 | 0, 0 | 446 |
| scenario_mac_reset / mac_pause | 14 / 16 | 896 / 1,024 | 0 | 3 / 1 | 0, 0 | 446 |
| scenario_ctl_reset | 17 | 1,088 | 0 | 0 | 0, 0 | 446 |
| release_40 / 60 / 80 | 7 / 8 / 8 | 448 / 448 / 512 | 0 | 3 / 2 / 2 | 0, 0 / 1, 1 / 0, 0 | 446 |
| ecc_single, sweep_max_load | 4, 5 | 76, 320 | 0 | 0 | 0, 0 | 405, 446 |

Every figure equals run 3. The latency stays at 29.09 us at most and the engine at 996 cycles. After the testbench of run 4 was merged (0d78830), `system-ci` (22 checker tests, the short and the fault runs), `system-full` and `system-faults-full` passed again with the same figures, in 6 min 45 s together. The pairing unit testbench gives 123 pixels and 3,706 records equal to the model, worst 501 cycles, as before, and its full run every pixel of every scene (632 pixels, 11,248 records, worst 501 cycles).

## The intake runs of run 4

The testbench of run 4 (`make system-intake`, merged at 0d78830) was run against the mend, and all five runs pass:

| Run | Frames compared | Points | Mismatches | Frames missing | Lost (left, right) | Arbiter max (cycles) |
|---|---|---|---|---|---|---|
| intake_dp_reset | 17 | 1,088 | 0 | 15, inside the windows of the resets | 0, 0 | 446 |
| intake_loss_left | 35 | 288 | 0 | 0 | 15, 0 | 407 |
| intake_loss_right | 35 | 288 | 0 | 0 | 0, 15 | 407 |
| intake_short_right | 13 | 90 | 0 | 0 | 0, 3 | 407 |
| intake_clock_left | 25 | 188 | 0 | 0 | 12, 0 | 407 |

In intake_dp_reset three of the seven resets met a pixel record in hand, and the unit ends in PIXEL_IDLE. FRAMES_BUILT reads 18 and FRAMES_STALE 1. The target took 2 min 54 s.

## Before and after

The fault cases were run as scratch variants of the stimulus (the fault offset from the strobe and the FCO burst position made settable) and of the pairing unit testbench (a dp_clk reset event), and none of them is committed. The system cases use max_load with `--pixels 10 --scenario dp_reset --at 4`, and the FCO burst of 0.5 us (40 words) at sample 586 of pixel 3 with `--pixels 12 --scenario fco_break_left --at 3`.

| Case | 70d693f | 2277098 |
|---|---|---|
| dp_clk reset 0.7 to 12.7 us after the strobe of pixel 5 (record 4 in hand), 11 pixels | 4 frames and FRAMES_BUILT 4, fails (at 0.7 us record 4 was paired with the lists of the new pixel 4, and its frame was dropped as stale) | 9 frames, passes |
| FCO burst, multi_return, crosstalk, near_fold_approaching, 13 pixels | 2 frames, FRAMES_BUILT 2, fails | 13 frames, 5 pixels flagged lost on the left, passes |
| FCO burst, weak_one_chirp | 13 frames, passes | 13 frames, passes |
| pairing testbench, next pixel's lost list ends of one or two beams ahead of the down list ends of beams 0 and 1, either side lost (32 pixels) | time-out at the third pixel | 672 records equal |
| pairing testbench, dp_clk reset with the record in PIXEL_LISTS, in the `T_ego` products and during a run (19 pixels) | time-out at the third pixel | 456 records equal |

Two scratch sweeps placed the loss at pixel 3 of 13 on either side (`--pixels 12 --at 3`). The FCO sweep put a burst of 0.1 us (8 wrong words, under the limit of 16, so only that pixel is lost in band) or 0.5 us (40 words, side declared lost and realigned) at samples 100, 300, 586, 800, 1,100, 1,500 and 1,900 of the pixel on multi_return, crosstalk, near_fold_approaching, max_load and moving_pair. The clock sweep stopped the DCO for 20 us at samples 100, 400, 700, 1,000, 1,300 and 1,700 on the first four of those scenes.

| Sweep | Runs | 70d693f | 2277098 |
|---|---|---|---|
| FCO burst | 140 | 56 fail with 2 frames (every burst at samples 100 to 800 on all scenes but max_load) | 140 pass |
| DCO stop | 48 | 15 fail with 2 frames (samples 100 to 700) | 48 pass |

The 117 runs that pass before the mend send the same frame bytes after it. The largest pairing count in the sweeps is 452 cycles (max_load, left burst at sample 800), the same before and after.

In the multi_return burst the FIFO of the left side took the up list end of pixel 3, beam 1, ahead of the down lists of pixel 2 for beams 2 and 3, and its down list end ahead of that of beam 3.

## Cost

Synthesis of `pair_arbiter` alone (`SIDE` 0, `synth_ecp5 -nowidelut -noflatten`) puts the arbiter's own logic at 2,130 LUT4 and 1,636 TRELLIS_FF, against 1,909 and 1,468 at 70d693f. The waiting pages of 4f84044 take 170 LUT4 and all 168 flip-flops (128 of them the pixel numbers of the second pages) and the flush 51 LUT4. The whole design (`make pack`) grows from 70,882 to 71,347 LUT4 in synthesis and from 71,009 (84.9 %) to 71,474 (85.5 %) logic cells after packing, with 55,407 flip-flops against 55,061. Nothing was placed and routed.

## Not run or failing

A dp_clk reset that takes effect 14 to 20 us after a strobe, while the pixel before it is paired or just framed, fails the checker of 2277098 both before and after the mend. The run of that pixel started before the flush and finishes, but its frame reaches the MAC after the time base restarted and is dropped as stale (known issue 11), which the dp_reset scenario does not allow for in FRAMES_BUILT and FRAMES_STALE. The checker then cannot place the pixel record of that pixel, because `system_monitor.sv` writes its times in femtoseconds and `system_check.py` reads them as picoseconds, so its model leaves the pixel out and the next frames differ from it in their history. With the monitor times divided by 1,000 in a scratch copy of the checker, every frame of these seven runs equals the model and only the two counters fail. The checker merged from run 4 reads the monitor times in femtoseconds and gives the same result, and its intake scenario allows for the stale frame.

The pairing testbench does not drive a flush after its start. Word slips were not run against the intake, and the unit's timing after the change was not measured.
