# pair_top out of context, top run 1

After the hand-over between pair_top and the arbiters was registered (689bc2b),
pair_top still ended at 71.19 and 72.58 MHz on pt_clk (pair-ooc-15). Both paths
left pair_top on long wires. On seed 1 the pixel state ran through `ego_start`
into the clock enable of the `expected` registers, which the placer had pulled
towards the arbiters, and on seed 2 a `settings` register fed the output pass of
the left arbiter from the far side of the die.

c95634e changes pair_top only:

- Each arbiter takes the settings, the eight `T_ego` values and the four phase
  pulses (`run_start`, `copy_start`, `output_start`, `history_clear`) from
  registers of its own. The settings and pulse copies carry `keep` on their
  processes, so that synthesis does not merge the two identical sets.
- The ego products are enabled by `ego_busy` alone. `ego_start` comes only in
  the idle state, where the products are never busy, so its priority over the
  products was never used and only put the record hand-over in front of the
  clock enables.

A settings write now reaches the arbiters one pt_clk cycle after it completes.
The pixel cycle counts of `make pair-sim` did not change (worst 473).

The flattened netlist of the run holds 314 flip-flops for the two settings
copies, none of them carrying the name of both copies, and two flip-flops each
for `run_start`, `copy_start` and `output_start`. `history_clear` has one
flip-flop of its own, and its second copy was merged with `clear_taken`, which
has the same input.

## Run

`syn/pair/ooc.sh` with `TOP=pair_top` on an export of c95634e, seeds 1 and 2
side by side, 120 MHz on pt_clk and 160 MHz on dp_clk. The arbiter is that of
689bc2b and the engine that of 1e4ae46.

| Commit | Seed | pt_clk | dp_clk | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|
| 689bc2b (pair-ooc-15) | 1 | 71.19 MHz | 186.25 MHz | 50,090 | 21,383 |
| 689bc2b (pair-ooc-15) | 2 | 72.58 MHz | 182.78 MHz | 50,090 | 21,383 |
| c95634e | 1 | 80.63 MHz | 133.60 MHz | 50,106 | 21,861 |
| c95634e | 2 | 83.79 MHz | 156.03 MHz | 50,106 | 21,861 |

pair_top's own logic grew from 1,720 to 1,739 LUT4 equivalents and from 1,335
to 1,813 flip-flops.

Neither the ego path nor a settings path is critical any more. pt_clk gained 9
and 11 MHz but stays below the 90 MHz of pt_clk. On seed 1 the path runs from
the right arbiter's copy of `copy_start` to a LUT of that arbiter's copy-end
logic at the other edge of the die and back into the clock enable of its
`kept` registers. On seed 2 it runs from the right arbiter's candidate word
through its list-end test and `candidate_read` into the read side of the
distributed RAM FIFO in pair_top and back into the arbiter's word register.

```
seed 1
     clk-to-q  0.40  0.40 Source copy_start_TRELLIS_FF_Q_1.Q
      routing  4.66  5.05 Net copy_start[1] (70,59) -> (8,25)
      routing  4.95  10.19 Net arbiters[1].arbiter.copy_end_LUT4_D_Z[1] (8,25) -> (68,48)
        setup  0.00  12.40 Source arbiters[1].arbiter.kept[0]_TRELLIS_FF_Q_6.CE
   0.75 ns logic, 11.65 ns routing
seed 2
      routing  3.01  8.57 Net candidate_read[1] (33,64) -> (8,27)
      routing  2.89  11.64 Net arbiters[1].arbiter.candidate_read_LUT4_D_Z[2] (8,27) -> (30,44)
   1.65 ns logic, 10.28 ns routing
```

dp_clk fell on both seeds, although its logic did not change. Its path runs
from the write-side reset synchronizer of the right FIFO through
`candidate_right_full` to the write enable of the FIFO's distributed RAM, and
the three ends were placed far apart ((31,19), (17,36) and (11,9) on seed 1).
d5f1454 replaces that FIFO with one in a block RAM.

Not checked: hold, seeds 3 and 4, and the whole design.

## Block RAM FIFOs and counters in distributed RAM, 02a4c9a and 41d8d1a

d5f1454 cuts pair_top's own logic. Each candidate FIFO moves into one block
RAM. The block RAM keeps bits 43:13 of a word and one bit for a nonzero
overflow field (bits 12:5), which is all that the arbiters read, and bits 4:0
come back as zero. The head word waits in the block RAM's output latch, and
the pointer returned to the writer counts taken words only, so the FIFO still
holds 64 words. Counters 0 to 8 move into distributed RAM with one adder that
steps through them after a pixel, while the arbiters hold their counts, and
the end beat waits until the step is done. Words not written since a reset
read as zero. `cycles_max` stays a 16-bit register. Records, counters and
pixel cycle counts of `make pair-sim` did not change. With the overflow bit
left out of the block RAM, `make pair-sim` fails on 5 pixels, and with the
last counter step left out it fails on the counters.

`syn/pair/ooc.sh` with `TOP=pair_top` on an export of 02a4c9a (arbiter
10069cc, engine 3ced587) put the new counter update on the critical path of
both seeds: the count select, the sum of both sides, the 33-bit add and the
saturation into the distributed RAM in one cycle (12.16 ns on seed 1).
41d8d1a registers the two sides' counts of a counter ahead of the adders,
and the run on an export of 41d8d1a (arbiter 0b621c4, engine 2891403) no
longer shows a path of pair_top. Both seeds end inside an arbiter, from its
pass step through the pair store read into the explained flags.

```
02a4c9a seed 1
     clk-to-q  0.40  0.40 Source count_index_TRELLIS_FF_Q.Q
      routing  0.67  12.09 Net count_next[8] (73,11) -> (73,12)
        setup  0.00  12.16 Source count_memory.1.2$DPRAM_COMB0.WD
   3.29 ns logic, 8.88 ns routing
41d8d1a seed 1
     clk-to-q  0.40  0.40 Source arbiters[0].arbiter.pass_step_TRELLIS_FF_Q.Q
      routing  2.90  13.82 Net arbiters[0].arbiter.pair_stores[0].memory.0.25_DO_LUT4_A_Z (88,4) -> (44,4)
        setup  0.00  13.82 Source arbiters[0].arbiter.pair_explained[0]_TRELLIS_FF_Q_2.M
   1.84 ns logic, 11.98 ns routing
41d8d1a seed 2
        setup  0.00  13.10 Source arbiters[1].arbiter.pair_explained[3]_TRELLIS_FF_Q.M
   1.84 ns logic, 11.26 ns routing
8988343 seed 1
     clk-to-q  0.40  0.40 Source arbiters[1].arbiter.pair_stores[0].address_TRELLIS_FF_Q.Q
      routing  3.95  4.35 Net arbiters[1].arbiter.pair_stores[0].address[0] (38,24) -> (94,25)
        setup  0.00  12.63 Source arbiters[1].arbiter.pair_explained[1]_TRELLIS_FF_Q_6.M
   1.48 ns logic, 11.16 ns routing
```

| Commit | Seed | pt_clk | dp_clk | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|
| c95634e | 1 | 80.63 MHz | 133.60 MHz | 50,106 | 21,861 | 33 |
| c95634e | 2 | 83.79 MHz | 156.03 MHz | 50,106 | 21,861 | 33 |
| 02a4c9a | 1 | 82.22 MHz | 199.00 MHz | 36,706 | 18,824 | 43 |
| 02a4c9a | 2 | 85.60 MHz | 187.55 MHz | 36,706 | 18,824 | 43 |
| 41d8d1a | 1 | 72.37 MHz | 224.62 MHz | 34,737 | 18,759 | 47 |
| 41d8d1a | 2 | 76.34 MHz | 228.00 MHz | 34,737 | 18,759 | 47 |
| 8988343 | 1 | 79.16 MHz | 320.41 MHz | 31,865 | 20,043 | 47 |
| 8988343 | 2 | 86.95 MHz | 175.07 MHz | 31,865 | 20,043 | 47 |

Most of the change in cells comes from the arbiter and the engine, which
changed between these commits. pair_top's own logic, from the hierarchical
statistics of the runs, and for 689bc2b from a synthesis of pair_top with the
arbiters as black boxes (LUT4 + 2 CCU2C + 6 TRELLIS_DPR16X4):

| Part | 689bc2b | c95634e | 41d8d1a | 8988343 |
|---|---|---|---|---|
| candidate FIFOs, both | 894 | 894 | 136 | 140 |
| rest of pair_top | 1,720 | 1,739 | 1,160 | 932 |
| total | 2,614 | 2,633 | 1,296 | 1,072 |
| flip-flops | 1,463 | 1,941 | 1,717 | 2,062 |
| DP16KD | 1 | 1 | 3 | 3 |

Synthesis with parts tied off put the register read multiplexer and the
counters behind it at about 660 of the 1,102 LUT4 equivalents at d5f1454
and the `T_ego` products at 66. 11627d1 replaces the read multiplexer with
read flip-flops per register, cleared through their reset input unless the
register's offset is presented, and an OR of all of them, which saves 228
LUT4 equivalents for 345 flip-flops. The counters now take 316.

8988343 (arbiter a96c30a, engine 843d4cf) again ends inside the arbiters on
both seeds, from the pair store address through its read into the explained
flags (12.63 and 11.50 ns, 10 to 11 ns of it routing).

pt_clk is still below 90 MHz on both seeds, set by the arbiters.

## pair_top with registered stand-ins for the arbiters

nextpnr reports only the worst path of each clock, so pair_top's own logic
was also placed with each arbiter replaced by a stand-in that registers all
its inputs and drives all its outputs from registers, except
`candidate_read`, which stays one LUT behind `candidate_empty` as in the
arbiter. The stand-in is kept in the build folder only. The pair_top sources
are those of 8988343, placed with the same settings and
`syn/pair/ooc_top.lpf`.

| Seed | pt_clk | dp_clk | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|
| 1 | 136.86 MHz | 194.10 MHz | 2,878 | 3,812 | 3 |
| 2 | 140.88 MHz | 187.02 MHz | 2,878 | 3,812 | 3 |

pair_top's own logic clears the 120 MHz and 160 MHz targets on both seeds.
Both seeds end on the counter update, from the registered side counts
through the two adders into the write data of the counter RAM (7.31 and
7.10 ns). The worst dp_clk path is the write side of the right candidate
FIFO, from the synchronized read pointer through the full test into the
byte enables of the block RAM (5.15 ns on seed 1).

```
seed 1, pt_clk
     clk-to-q  0.40  0.40 Source count_first_TRELLIS_FF_Q_1.Q
      setup  0.00  7.31 Source count_memory.0.7$DPRAM_COMB0.WD
   2.75 ns logic, 4.56 ns routing
seed 1, dp_clk
     clk-to-q  0.40  0.40 Source right_fifo.taken_pointer_sync.out_TRELLIS_FF_Q_3.Q
      routing  1.79  4.95 Net right_fifo.write_accept (55,3) -> (55,22)
      setup  0.20  5.15 Source right_fifo.memory.0.0.ADA2
   1.32 ns logic, 3.84 ns routing
```

Not checked: hold, seeds 3 and 4, and the whole design. The stand-in leaves
out the wire between pair_top and the real arbiters, which set pt_clk in the
runs above.
