# pair-engine-ooc-6

Out-of-context synthesis and placement of `pair_engine` with BEAMS = 2 at commit 72dd756, by
`syn/pair_engine/ooc.sh` on a copy of the engine and the package (Yosys 0.69 `synth_ecp5
-nowidelut`, nextpnr-ecp5 0.11, LFE5U-85F CABGA554 speed 8, 120 MHz, seeds 1 and 2 side by side).
`make pair-engine-sim` and `make pair-engine-sim-full` pass at this commit, and `make pair-sim` and
`make system-ci` pass on a copy of the committed tree at 695f3a9 with this engine.

## Result

| Whole engine, BEAMS = 2 | 843d4cf (run 5) | 72dd756 |
|---|---|---|
| LUT4 | 2,253 | 2,224 |
| CCU2C | 522 | 510 |
| TRELLIS_DPR16X4 | 72 | 72 |
| LUT4 equivalent | 3,729 | 3,676 |
| TRELLIS_FF | 2,274 | 2,260 |
| DP16KD | 10 | 10 |
| Fmax seed 1, seed 2 | 122.53, 121.62 MHz | 121.21, 123.87 MHz |
| Worst cycles BEAMS = 2, BEAMS = 1 | 438, 289 | 438, 289 |

| Part (shared logic split by `area.py`) | 843d4cf | 72dd756 |
|---|---|---|
| costing pipeline | 1,329 | 1,263 |
| window tests | 662 | 680 |
| walk, takes and recovery | 418 | 417 |
| picks | 350 | 352 |
| cost, fold and cell tables | 343 | 343 |
| rank order | 314 | 315 |
| joint check | 238 | 229 |
| sequencing, output and other | 76 | 75 |

## What changed

The two lowest slots of the common window mask come from groups of four slots in LUT logic, where
the mask less its lowest bit took a 24-bit borrow chain and a second priority encoder. The spread of
the joint check compares eleven bits against its cap and tests the upper bits for zero. The track
evidence is formed as the lead `Vd - Vf` against the two needs `(Vf >> shift) + margin` and
`(Vd >> shift) + margin`, one chain less than the two totals.

A need plus the lead reaches 5,117, so the direct test needs 14 bits. A first version summed them in
13 bits and passed the whole earlier suite, short and full. The new `track ends` cases (20 short, 200
full) put the track sums of the entries between 2,000 and 2,047 against margins of 900 to 1,023, and
that version gives ten pair writes unlike the model in them.

## Critical path

```
seed 1  s1_common -> second_positions.0.0.ADB6   8.25 ns (2.19 ns logic, 6.06 ns routing)
seed 2  link.0.0.DOB6 -> link.0.0.ADB3            8.07 ns (4.98 ns logic, 3.10 ns routing)
```

The two lowest slots address the history position RAMs in the same cycle, so the new encoder now
sets seed 1.

## Not checked

Only seeds 1 and 2 were placed, and BEAMS = 1 was not placed.
