# pair-engine-ooc-5

Out-of-context synthesis and placement of `pair_engine` with BEAMS = 2 at commit 843d4cf, by
`make BUILD=build/engine pair-engine-ooc` (Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11,
LFE5U-85F CABGA554 speed 8, 120 MHz, seeds 1 and 2 side by side). At this commit
`make pair-engine-sim`, `make pair-engine-sim-full`, `make pair-sim` and `make system-ci` pass, the
last two on a copy of the committed tree at 361d61d, which holds this engine and the arbiter of
a96c30a.

## Result

The engine meets the area bound of 3,800 LUT4 equivalents, 120 MHz on both seeds, its flip-flop
target and its cycle limits. It takes two more DP16KD than at 1e4ae46, so the four engines of the
pairing unit take eight more.

| Whole engine, BEAMS = 2 | 1e4ae46 (run 2) | 843d4cf |
|---|---|---|
| LUT4 | 2,922 | 2,253 |
| CCU2C | 667 | 522 |
| TRELLIS_DPR16X4 | 105 | 72 |
| LUT4 equivalent (LUT4 + 2 CCU2C + 6 DPR16X4) | 4,886 | 3,729 |
| TRELLIS_FF | 2,153 | 2,274 |
| DP16KD | 8 | 10 |
| TRELLIS_COMB after packing | | 4,063 |
| Fmax seed 1, seed 2 | 122.70, 133.87 MHz | 122.53, 121.62 MHz |
| Worst cycles BEAMS = 2, BEAMS = 1 (limits 440, 300) | 434, 287 | 438, 289 |

The LUT4 equivalents by part come from `syn/pair_engine/area.py`, which shares each logic cell
among the registers and RAMs that it reaches, so the split is approximate.

| Part | 1e4ae46 | 843d4cf |
|---|---|---|
| costing pipeline, stages 1 to 11 and their shift registers | 1,787 | 1,329 |
| window tests, slot loads and bounds | 741 | 662 |
| rank order (used flags, heads, links, sequencer) | 560 | 314 |
| walk, takes, near-fold and shared recovery | 490 | 418 |
| picks of the joint check and the shared recovery | 475 | 350 |
| joint check (entries, spreads, gains) | 400 | 238 |
| cost, fold and cell tables | 346 | 343 |
| sequencing and output | 63 | 63 |
| other | 24 | 13 |
| total | 4,886 | 3,729 |

The run records pair-engine-ooc-3 and -4 describe the steps up to 2891403 and the failed placements
that led to this one. The largest single gains are the history distances as maxima of two parts
(382), the bucket links in block RAM (168), one set of bucket used flags (125), the entries of the
joint check from a cell table (132) and the two-level picker (105).

## Critical path

Both seeds end in the link loop of the rank sequencer: the link of the current entry leaves the
block RAM, selects the next entry or the head of the next bucket, and addresses the block RAM
again.

```
clk-to-q  4.26  4.26 Source link.0.0.DOB6
   logic  0.18  6.74 Source sequence_next_LUT4_Z_B_LUT4_D_Z_LUT4_Z_1.F
   setup  0.17  8.22 Source link.0.0.ADB8
4.98 ns logic, 3.24 ns routing
```

The margin is small (1.4 % on seed 2). The path from a row or column table read through the
options into the first picker level reached 8.2 to 8.5 ns in earlier placements of nearly the same
netlist (pair-engine-ooc-4, runs f to h) and is the next one to expect.

## Cycles

A near-fold pass that scans a lone peak takes one cycle more than before, because each entry is
compared a cycle after it leaves the block RAM. The longest walk (eight up and eight down peaks,
both low-band peaks, 63 entries visited, seven takes after a full joint check, one lone peak of
each chirp in both recovery passes) grows from 434 to 438 cycles, and BEAMS = 1 from 287 to 289.
The full suite finds no longer run. In the arbiter's budget the engine keeps its bound of 440
cycles.

## Not checked

Only seeds 1 and 2 were placed, and BEAMS = 1 was not placed. No netlist simulation was run. The
worst case is argued and measured, not proven. Synthesis of the same logic moved the total by up
to 30 LUT4 equivalents through ABC between near-identical versions, so the margin of 71 to the
bound may shrink inside `pair_top`.
