# Pairing arbiter out of context, run 16

One arbiter (`TOP=pair_arbiter`, left side) was synthesized and placed with
`syn/pair/ooc.sh` after each step of the area work below, seeds 1 and 2 side
by side, router2, 120 MHz on pt_clk. Each step was run on a tree of its commit
(the first ones on the working files of that commit). The area figures exclude
the engines. The engine was 1e4ae46 at 255a11e, was being reworked in
between, was 2891403 from 7b9d3ef to a96c30a, 843d4cf from 0616785 to
7076e4d and 7be1ee9 at f05ba42. A final synthesis of `pair_top` at f05ba42
gives both sides.

| Commit | Change | Bank(s) | Explain units | Arbiter's own | Without engines | seed 1 | seed 2 |
|---|---|---|---|---|---|---|---|
| 255a11e | before (run 15 figures in brackets) | 5,668 | 682 | 5,594 | 11,944 (11,969) | 93.57 (93.14) MHz | 103.35 (105.69) MHz |
| 9baa61c | one bank for both late beams, 64 steps | 2,898 | 682 | 5,482 | 9,062 | 105.40 MHz | 97.37 MHz |
| 10069cc | claim copy in block RAM, two output lanes | 2,890 | 704 | 4,154 | 7,748 | 98.48 MHz (claim copy alone) | 92.34 MHz (claim copy alone) |
| 0b621c4 | one pair store per engine, one record store per lane | 2,901 | 704 | 3,464 | 7,069 | 89.84 MHz | 89.28 MHz |
| 7b9d3ef | registered store address, one set of totals, explain reach flag | 2,896 | 657 | 3,256 | 6,809 | 102.17 MHz | 98.52 MHz |
| 5ab8a5c | registered history_start, unused streams tied off | 2,888 | 657 | 3,247 | 6,792 | 94.98 MHz | 97.94 MHz |
| a96c30a | one steadier test per lane, registered late-beam select, explain stage | 2,903 | 672 | 3,189 | 6,764 | 104.70 MHz | 97.56 MHz |
| 8c1983b | history rewritten one engine after the other | 2,898 | 672 | 3,013 | 6,585 | 96.65 MHz | 102.22 MHz |
| 0616785 | registered peak test, unused signals removed | 2,898 | 661 | 3,005 | 6,564 | 103.62 MHz | 104.30 MHz |
| 7076e4d | early beams decided as their sums complete, one late-beam test | 2,898 | 661 | 2,927 | 6,486 | 103.43 MHz | 102.33 MHz |
| f05ba42 | totals and choices read at a count of their own | 2,898 | 661 | 2,909 | 6,468 | 112.11 MHz | 105.19 MHz |

LUT4 equivalents count LUT4 + 2 CCU2C + 6 TRELLIS_DPR16X4. At f05ba42 one
arbiter places in 15,037 TRELLIS_COMB, 8,989 TRELLIS_FF and 22 DP16KD (23,877,
10,005 and 16 at 255a11e). In `pair_top` at f05ba42 the left arbiter without
engines takes 6,480 and the right one 6,174 LUT4 equivalents, and the whole
unit 28,230 (45,800 in run 15) with 47 block RAMs, 40 of them in the engines.

## Cause and fix

The two banks of eight slot comparators were the largest part. One bank now
holds the pairs of both late beams and meets one neighbour per sub-pass of
eight steps, so a pass takes 32 steps instead of 16. The fold test follows
the copy pass at once because the claims follow the marks in every cycle,
and the order of the sub-passes makes every claim complete four cycles
before a fold step reads it. The output pass runs in two lanes of 16 steps
and starts with the result of fold step 51. After the engines the unit
spends 82 cycles instead of 55, and the worst-case bound becomes 525 cycles
(537 with late pixel records), measured worst 500 of 560.

The claim copy of each direction went into one block RAM, read one candidate
a cycle, so the explain unit reads a left candidate once and then every right
candidate against it (at most 371 cycles, beside the engines). The pair
stores were shared by the two beams of an engine and the record stores by
the two beams of a lane, once the sub-pass order and the lanes had been
chosen so that no pass reads two beams of one store in a cycle. The history
is rewritten one engine after the other (96 steps, outside the cycle budget),
so one reader serves both engines and the other arbiter. The full run of
`pair_tb` then took longer than its absolute cap of 4 ms, which rose to 8 ms.

Step 0b621c4 also fixed a fault of 10069cc: the output pass started while
fold steps 61 to 63 still read the pair stores, and its counter reset made
them read probes 0 to 2. None of the existing cases had pairs of index 5 to 7
near a neighbour's. The new case `fold_full` fails on 10069cc in all four
pixels (beam_decided 116 against 118), and `fold_last` fails in two pixels
when the output pass starts one cycle early, the one place without margin.

Timing moved with each step. At 0b621c4 the select of the store address ran
through the LUT RAM into the probe and the peak tests (89.84 and 89.28 MHz);
7b9d3ef registers the address from the counts of the next cycle. At 7b9d3ef
both seeds ended on `history_start`, decoded from the output stages and
driving the engines' history clear; 5ab8a5c makes it a register. At 5ab8a5c
seed 1 ended in the explain compares into the flag enables and seed 2 in the
late-beam select ahead of the bank's subtractors; a96c30a adds a stage to
each. At a96c30a both seeds ended on the list logic, which no step changed,
and at 8c1983b seed 1 on the pair store read into the peak test, which
0616785 registers. From 0616785 on both seeds end inside an engine.

```
a96c30a seed 1
     clk-to-q  0.40  0.40 Source word_TRELLIS_FF_Q_24.Q
        logic  0.18  3.33 Source blocking_LUT4_B.F
        setup  0.00  9.55 Source held_low[1]_TRELLIS_FF_Q_1.CE
0616785 seed 1
        logic  0.18  8.65 Source engines[1].unit.spread_now_LUT4_Z_1.F
        setup  0.00  9.65 Source engines[1].unit.second_keep_spread_TRELLIS_FF_Q_3.M
0616785 seed 2
        logic  0.18  7.82 Source engines[0].unit.first_address_LUT4_Z.F
        setup  0.17  9.59 Source engines[0].unit.first_positions.0.0.ADB5
```

## Whole unit

`pair_top` was placed at 6fdeb94 (engine 72dd756) and at f05ba42 (engine
7be1ee9), seeds 1 and 2 side by side, 120 MHz on pt_clk and 160 MHz on dp_clk.

| Commit | Seed | pt_clk | dp_clk | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|
| 32bf2f1 (run 15) | 1 | 78.93 MHz | 179.31 MHz | 50,109 | 21,345 | 33 |
| 32bf2f1 (run 15) | 2 | 72.71 MHz | 198.81 MHz | 50,109 | 21,345 | 33 |
| 6fdeb94 | 1 | 94.45 MHz | 190.73 MHz | 31,043 | 19,930 | 47 |
| 6fdeb94 | 2 | 93.01 MHz | 191.13 MHz | 31,043 | 19,930 | 47 |
| f05ba42 | 1 | 87.37 MHz | 193.05 MHz | 30,888 | 20,054 | 47 |
| f05ba42 | 2 | 84.70 MHz | 188.29 MHz | 30,888 | 20,054 | 47 |

Seed 2 at 6fdeb94 ended in the left-hand lane of the output pass, where the
shared output step ran 3.3 ns across the arbiter into the select of the
late-beam totals; f05ba42 gives that select a count of its own. At f05ba42
seed 1 ends on the right arbiter's list logic and seed 2 on the pixel
sequence of `pair_top`, both mostly wire:

```
f05ba42 seed 1
      routing  4.17 11.44 Net arbiters[1].arbiter.held[0]_TRELLIS_FF_Q_1_LSR_LUT4_Z_C_LUT4_D_Z[1] (32,7) -> (68,23)
        setup  0.00 11.44 Source arbiters[1].arbiter.held_count[1]_TRELLIS_FF_Q_7.CE
f05ba42 seed 2
      routing  8.96 11.10 Net ego_busy_LUT4_C_Z[1] (60,16) -> (115,14)
        setup  0.29 11.81 Source ego_step_TRELLIS_FF_Q_3.LSR
```

## Not met and not checked

The left arbiter without engines is 6,468 LUT4 equivalents alone (6,480 in
`pair_top`) against the 3,000 of its target, and 120 MHz is not reached on
either seed. Seed 1 at f05ba42 (112.11 MHz) is above seed 1 of run 15
(93.14 MHz) and seed 2 (105.19 MHz) is 0.5 MHz below its seed 2 (105.69
MHz). The steps moved the two seeds by up to 10 MHz in opposite directions,
so a single seed decides little. The whole unit misses the 90 MHz of pt_clk
on both seeds at f05ba42. Hold, seeds 3 and 4 and the right arbiter placed
alone were not run.
