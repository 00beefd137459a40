# System testbench, run 10: a lost side two pixels ahead with the offsets at 1,023

With LEFT_OFFSET and RIGHT_OFFSET at 1,023 a side that loses frame alignment or its clock stopped all point output after two frames. The lost side ends its lists at its strobes without a scan, while the good side's down lists of pixel n reach its FIFO up to 51.8 us after strobe n, after strobe n + 2. The lost side then held the lists of n + 1 in its fill pages and a list end of n + 2 in the word register. At the copy start of n the lists of n + 1 were committed, but the record of n stayed in hand through the copy, fold, output and history passes, so they matched no record, were not kept, and the list end of n + 2 replaced them. `pair_top` then waited in PIXEL_LISTS for the lists of n + 1, and the good side's CFARs dropped every later list.

The arbiter now keeps every committed list from `copy_start` until the cycle after the next record is taken, through one flip-flop (`keep_all`) that takes the place of `want_fresh` in the keep test (3137c5a). The commit, fill and wait decisions keep their inputs, so no LUT level was added in front of them. The pairing unit README derives the lead and the pages it needs (d178f99).

## Runs

The committed targets ran on the tree of 3137c5a:

```
make pair-lint rtl-lint                            # pass
make pair-sim pair-sim-full                        # pass, output.txt byte-identical to 55f49af (short and full)
make -j4 system-ci system-intake                   # 39 checker tests, 4 short, 8 fault and 5 intake runs pass
make -k -j4 system-full system-faults-full         # 24 runs pass, 10 min
```

`system-full` compared 527 frames and 8,137 points with no mismatch, the same as run 9, with the latency at 29.09 us at most, the engine at 996 cycles and the arbiter at 446. Every fault and intake run gives the frames, points and lost pixels of runs 8 and 9.

## Before and after

No committed target sets the offsets to 1,023, so the fault was run with a scratch copy of `system_stimulus.py` that writes 1,023 to both offset registers and AGE_OFFSET 4,605 and moves every strobe 1,010 samples earlier, so that the pixels start on the same samples as with the offset of 13. It is not committed. Each run places its loss at driven pixels 2, 12 and 22 (2 and 12 for the clock stop and on max_load, 2, 5 and 8 for the burst) at the times after the strobe given, with the scenarios of `system-intake` and `--ready-us 180`. The testbench of 55f49af is the one before the change.

| Case | Frames expected | 55f49af | 3137c5a |
|---|---|---|---|
| no loss, moving_pair | 17 | 17 frames, pass | 17 frames, the same bytes, pass |
| right FCO loss (40 words), 15 phases from 1.0 to 24.5 us in 5 runs, moving_pair | 35 each | 2 frames each | 35 frames each |
| left FCO loss, 12 phases from 1.0 to 24.5 us in 4 runs, moving_pair | 35 each | 2 frames each | 35 frames each |
| right and left FCO loss at 3.0 to 23.0 us, multi_return | 35 each | 2 frames each | 35 frames each |
| right FCO loss at 2.0 and 11.0 us, max_load | 29 | 2 frames | 29 frames |
| left clock stop (20 us) at 15.0 and 24.0 us, and at 4.0 and 19.0 us | 25 each | 2 frames each | 25 frames each |
| right FCO burst under the limit (10 words) at 1.0, 7.33 and 17.5 us | 13 | 13 frames | 13 frames, the same bytes |

After the change every frame equals the model. The arbiter's count stays at 407 cycles (446 on max_load) and the latency at 22.54 us at most (29.09 us on max_load). A burst under the limit loses one pixel only, so its side is never more than one pixel ahead, and it passed before the change too.

The checker of 55f49af still fails most of the runs after the change, for reasons of the scratch offsets only. It places the lost window from the pixel the loss is placed in, while at an offset of 1,023 a loss in the first half of a pixel period falls in the down chirp of the pixel before, which is then rightly reported lost (`expected pixel 1: side 1 reported lost`). On max_load its check that a loss sends a list ahead of the pixel before (`0 of 2 losses sent a lost list ahead`) also fails, because with these offsets the lost list ends come a pixel ahead instead.

## Lead

From the monitor's list ends and pairing states, a lost side was two pixels ahead of the record in hand in every run with a loss of more than one pixel, and never three. The copy start of pixel n came at most 3.67 us after the first list end of n + 2, so the lost side's FIFO waited at most that long (6.0 us by the bound in the pairing unit README), and the first list end of n + 3 came at least 21.86 us after that copy start (19.5 us by the bound).

## Not run

The pairing unit testbench sends no list two pixels ahead, and no committed target runs the offsets at 1,023. The order in which a side good for pixel n and lost for n + 1 and n + 2 sends a list end of n + 2 ahead of a down list of n on another of its beams was derived from the latency bounds and not run here (it is run and mended in pair-tb-2). The unit's timing after the change was not measured, and `make test` and every place and route were not run.
