# pair-engine-ooc-3

Out-of-context synthesis and placement of `pair_engine` with BEAMS = 2 at commit 3ced587, by
`syn/pair_engine/ooc.sh` (`make pair-engine-ooc`; Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5
0.11, LFE5U-85F CABGA554 speed 8, 120 MHz, seeds 1 and 2 side by side). The run was made on a copy
of the commit, so that the working tree could move on.

## Result

Both seeds meet 120 MHz with the bucket links in block RAM, so the link read can close the walk's
sequencer loop from the block RAM output.

| Whole engine, BEAMS = 2 | 1e4ae46 (run 2) | 4268b97 (synthesis only) | 3ced587 |
|---|---|---|---|
| LUT4 | 2,922 | 2,792 | 2,720 |
| CCU2C | 667 | 541 | 541 |
| TRELLIS_DPR16X4 | 105 | 105 | 89 |
| LUT4 equivalent (LUT4 + 2 CCU2C + 6 DPR16X4) | 4,886 | 4,504 | 4,336 |
| TRELLIS_FF | 2,153 | 2,134 | 2,134 |
| DP16KD | 8 | 8 | 9 |
| Fmax seed 1, seed 2 | 122.70, 133.87 MHz | not placed | 123.78, 128.50 MHz |
| Worst cycles BEAMS = 2, BEAMS = 1 | 434, 287 | 434, 287 | 434, 287 |

## What changed

At 4268b97 the history distances are no longer formed from the entry sums. With `du` and `dd` the
steps from the entry to the pair, a reading of the pair lies `2 max(|du|, |dd|)` from the same
reading of the entry. Against a different reading the distance is `2 max(A, |dd|)`,
`2 max(B, |du|)` or `2 max(A, B)`, where `A` and `B` are the sums of the up and of the down
positions of pair and entry. Only distances below 512 give a history term under the cap, so each
part is kept as bits 7 to 4 and a flag for 256 and beyond, and the term is a four-bit maximum. The
entry sums and the four 18-bit differences with their sizes go away (about 380 LUT4 equivalents).
The testbench gained 40 short and 400 full runs near position 0, because the earlier cases never
brought `A` or `B` below 256. A copy of the engine that always sets the flag of `A` gives one pair
write unlike the model in them, and one that always sets the flag of `B` gives three.

At 3ced587 the 128 links go to a DP16KD, addressed with the next entry so that the output holds the
link of the current one exactly as the LUT RAM did. The walk of a beam reads its links only after
the result of entry (0, 0), so no link is read while it is written.

## Critical path

```
seed 1  chosen_total -> down_taken     8.08 ns (2.02 ns logic, 6.06 ns routing)
seed 2  mask_time -> mask_now          7.78 ns (2.90 ns logic, 4.89 ns routing)
```

The link loop itself (4.26 ns clock to data, the next-entry multiplexer, the address setup) was
not among the worst paths on either seed.

## Not checked

Commit 4268b97 was synthesized but not placed. BEAMS = 1 was not placed.
