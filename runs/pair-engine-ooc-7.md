# pair-engine-ooc-7

Two out-of-context runs of `pair_engine` with BEAMS = 2 after 72dd756, by `syn/pair_engine/ooc.sh` on
copies of the engine and the package (Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11,
LFE5U-85F CABGA554 speed 8, 120 MHz, seeds 1 and 2 side by side). The first failed the clock and
was not committed. The second is the engine of commit 7be1ee9, and `make pair-engine-sim` and
`make pair-engine-sim-full` pass on it, and `make pair-sim` and `make system-ci` on a copy of the
committed tree at ed14aa0 with this engine.

## Result

| Whole engine, BEAMS = 2 | 72dd756 (run 6) | first run | 7be1ee9 |
|---|---|---|---|
| LUT4 | 2,224 | 2,167 | 2,201 |
| CCU2C | 510 | 502 | 502 |
| TRELLIS_DPR16X4 | 72 | 72 | 72 |
| LUT4 equivalent | 3,676 | 3,603 | 3,637 |
| TRELLIS_FF | 2,260 | 2,248 | 2,289 |
| DP16KD | 10 | 10 | 10 |
| Fmax seed 1, seed 2 | 121.21, 123.87 MHz | 116.28, 112.42 MHz | 121.24, 123.53 MHz |
| Worst cycles BEAMS = 2, BEAMS = 1 | 438, 289 | 438, 289 | 438, 289 |

| Part (shared logic split by `area.py`) | 72dd756 | 7be1ee9 |
|---|---|---|
| costing pipeline | 1,263 | 1,300 |
| window tests | 680 | 610 |
| walk, takes and recovery | 417 | 423 |
| picks | 352 | 350 |
| cost, fold and cell tables | 343 | 344 |
| rank order | 315 | 318 |
| joint check | 229 | 212 |
| sequencing, output and other | 77 | 80 |

## What changed

A slot is held in the window testers as the low edge of its window, formed as it is loaded from the
history RAM, and a peak is inside when its distance above that edge is 0 to twice the window: one
16-bit difference with its upper five bits clear and one 11-bit compare, where two 15-bit compares
against the peak's bounds were needed before. The joint check forms the cost of the visited entry
less that of the across entry once for both gains.

## Causes and fixes

The first run failed on two paths of about nine LUT levels each:

```
seed 1  row_address -> tables[1].row_bank -> pair_cost[0]      8.60 ns (2.19 ns logic, 6.41 ns routing)
seed 2  s1_common -> second_lowest -> second_positions.ADB5    8.90 ns (2.19 ns logic, 6.71 ns routing)
```

The encoder of the two lowest slots now finds the groups of four and the first two groups in use a
stage ahead, so only one-hot selections lie between its register and the history RAM addresses. The
picker registers the free or shared options, the costs and the compares of neighbouring entries as
the table is read, and chooses the better entry of each pair behind the register, so the table read
no longer runs into the pair choice in one cycle. This costs 34 LUT4 equivalents against the first
run and 41 flip-flops.

In the second run seed 1 ends in the spread of the joint check (`walk_state -> second_keep_spread`,
8.25 ns, 5.30 ns of it routing) and seed 2 in the link loop of the rank sequencer
(`link.0.0.DOB6 -> link.0.0.ADB8`, 8.10 ns).

## Not checked

Only seeds 1 and 2 were placed. BEAMS = 1 synthesizes at 7be1ee9 to 2,003 LUT4, 501 CCU2C, 68
TRELLIS_DPR16X4, 2,240 FF and 10 DP16KD (3,413 LUT4 equivalents) and was not placed.
