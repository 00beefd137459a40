# Pairing unit out of context, run 21

One arbiter (`TOP=pair_arbiter`, left side) and `pair_top` were synthesized
and placed with the synthesis and nextpnr commands of `syn/pair/ooc.sh`,
router2, 120 MHz on pt_clk and 160 MHz on dp_clk, the same aims as runs 16
to 20, with `--detailed-timing-report` added. Seeds 1 to 6 ran side by side
for both tops, because ten placements of nearly equal trees in run 19 spread
over 13 MHz. The figures before are those of 334a6d4 placed on the same
machine. Its arbiter netlist differs from 9774fdd (run 20) by the review
mends of the list-end word, 3,679 against 3,667 LUT4 equivalents, and seed 1
of the arbiter lands at 101.68 MHz instead of 108.90 MHz.

## Cause and fix

At 334a6d4 four of six arbiter seeds had failing endpoints past 8.92 ns
(112.11 MHz) in the engines' rank sequencer. The taken test of the current
entry (an 8:1 select of each taken mask by the entry's peaks) decided
whether the sequencer moved on, and that decision enabled the 32-bit
`buckets_left` mask, the bucket registers and the link read, and chose the
link bits as the next row address. The block RAM of the links adds 4.26 ns
before its output, and the paths into these enables reached 9.75 ns:

```
334a6d4 seed 4
     clk-to-q  0.40  0.40 Source engines[1].unit.up_taken_TRELLIS_FF_Q_4.Q
      routing  2.67  3.07 Net ... (7 LUT levels)
        setup  0.00  9.75 Source engines[1].unit.buckets_left_TRELLIS_FF_Q_7.CE
```

The walk now moves the sequence on in every cycle of `WALK_VISIT`, whether
the entry is visited or skipped. A visited entry took at least three cycles
before its successor was needed, so no cycle moves; the column address keeps
the visited entry for the across pick, and the gain reads the visited bucket
from a register of its own. The sequencer's enables then depend only on the
state, the full flag and the end-of-bucket flag. That flag is now stored with
each head and, for the next entry, with each link, so the flag of the current
entry is a flip-flop rather than a block RAM output. The first bucket passes
through `next_bucket`, so the heads are read from one register, and the walk
reads the heads on a read port of its own, which removes the costing result
from the walk's address (a path of 9.52 ns on one seed).

Once these were gone the worst endpoints moved to paths that were already
near the limit, and each was shortened in the same way:

| Path | Before | Change |
|---|---|---|
| recovery scans into `walk_state` and the cell table address | `chosen_total` compare, state decode, taken masks, lowest set bit, 9.25 to 9.86 ns | full list is the top bit of the total; the start masks of the four scans are registered a cycle ahead; whether a lone peak is left is formed beside the search |
| gain of the joint check into `chosen_total`, `up_taken` | compare, then three decisions in series, 9.17 and 9.42 ns | every decision one LUT behind the compare |
| last cost stage into `result_word` | chosen reading selects the adder inputs, 9.40 to 9.66 ns | both saturated costs formed, then selected; ego and history compares carried from earlier stages |
| list intake into the engines' costing (`step_present`) | `run_start` bypass of the run parameters, 9.49 ns | engines read `held_run`, which they first use a cycle after `run_start` |
| probe select into the bank (`p0_eligible`, `p0_below`) | route select, store read and limit adders, 9.84 and 9.42 ns | probe gate registered from the next step; strength limits formed in stage 1 |
| bank stage 1 (`c1_near`) | 16-bit subtract and reach test, 9.16 ns | reach test moved to stage 2 beside the window test |
| history decodes into `taken`, `write_next` | step decode, beam select, keep flag, 9.37 to 9.97 ns | decodes registered from the next step |
| pair loads into the bank slots (pair_top, run 20) | engine to slot enable, 9.74 ns of wire | loads registered in the bank |

The registered forms rest on orderings of the walk and the passes, stated
beside the registers: no recovery scan starts in the cycle after a take that
marks its own chirp, and only the near-fold take before the down scan can
fill the list, which the down scan's start mask counts; the keep and edge
claim flags are final at least four cycles before the fold step that reads
them; the engines write their pairs only while they run. A temporary display
in the RTL, not committed, counted 1,445 near-fold takes in the full unit and
engine testbench runs, 27 of which filled the list before a down scan.

## Figures

| Tree | Arbiter, seeds 1 to 6 (MHz) | Arbiter, endpoints past 8.0 ns per seed | Arbiter's own, LUT4 equivalents | pair_top pt_clk, seeds 1 to 6 (MHz) | pair_top dp_clk, seeds 1 and 2 (MHz) |
|---|---|---|---|---|---|
| 334a6d4 | 101.68, 113.11, 109.18, 102.54, 110.72, 108.41 | 129, 91, 123, 105, 82, 100 | 3,679 | 100.11, 98.23, 92.58, 77.16, 92.07, 96.00 | 168.24 and 219.35 |
| a96ffde | 114.84, 107.27, 108.93, 109.16, 112.02, 109.85 | 54, 63, 59, 57, 48, 65 | 3,686 | 92.46, 88.18, 105.94, 94.30, 93.82, 95.70 | 225.02 and 226.09 |

At a96ffde the engine takes 3,783 LUT4 equivalents and 2,427 TRELLIS_FF
(3,716 and 2,380 before), the bank 2,898 and 2,693 (2,901 and 2,533), and
the arbiter places in 16,449 TRELLIS_COMB and 10,034 TRELLIS_FF (16,308
and 9,769). pair_top takes 30,831 LUT4 equivalents in synthesis (30,495
before) and places in 33,599 TRELLIS_COMB and 22,239 TRELLIS_FF.

The worst arbiter paths at a96ffde are the across pick of the engines
(`options_held` through the four-way compare into `across_down` and
`column_address`, 8.7 to 8.9 ns), the strength test of bank stage 1
(`c1_probe_stronger`, 9.32 ns on one seed), the front end's collect step
(`step_up`, `step_down`, 9.03 to 9.16 ns) and the last cost stage (9.06 ns).
Seed 2 of pair_top ends in the left explain unit of the right arbiter,
5.16 ns of wire from `held_run` to the boundary step of the explain unit:

```
a96ffde pair_top seed 2
     clk-to-q  0.40  0.40 Source arbiters[1].arbiter.held_run[0]_TRELLIS_FF_Q_1.Q
      routing  5.16  5.56 Net ... -> explains[0].unit.low_present ...
        setup  0.00 11.34 Source arbiters[1].arbiter.explains[0].unit.left_index_TRELLIS_FF_Q_3.CE
```

## Dropped variants

Each was placed and then dropped; the unit testbench output was
byte-identical on every one.

| Variant | Figures | Why dropped |
|---|---|---|
| store reads of the arbiter registered at the next address | arbiter seeds 1 to 6 from 98.97 to 105.35 MHz together with the next row | the next-address logic, with the history source decode, ran into the read (`pair_read`, 9.99 ns) |
| links in distributed RAM | as above | the head read, the address select and the link read in one cycle (`link_read`, 10.15 ns) |
| next bucket found above the current one instead of a popped mask | 106.19, 104.07, 105.93, 105.31, 103.50, 111.79 MHz | adder, shifter and lowest-bit search into `next_bucket` (9.80 ns); the end flag in the heads and links removed the cause instead |
| explain units with their own copy of the run parameters (a96ffde plus the copy) | arbiter 108.74, 108.74, 111.81, 108.74, 118.71, 113.12; pair_top pt_clk 97.48, 97.38, 90.50, 87.19, 89.94, 93.19 MHz | no better over six seeds; seed 1 of the arbiter below 112.11 MHz |
| `run_start` bypass for the engines restored | arbiter 111.02, 110.13, 110.17, 110.78; pair_top pt_clk 92.07 and 82.19 MHz | worse on pair_top |
| next pass step and next history step each formed once, and the sequencer's advance under one name (a96ffde plus the mend) | arbiter 110.85, 112.79, 113.01, 112.21, 104.40, 117.62; pair_top pt_clk 81.31, 89.27, 84.67, 86.92, 82.39, 84.61 MHz, dp_clk 203.87 and 206.48 MHz | pair_top below 90 MHz on all six seeds, with 4 to 7.5 ns of wire inside the bank and explain units; the mend was a clean-up with no timing aim |
| explain units given a list as present and its last index, registered per own beam | arbiter 105.30, 111.04, 119.02, 104.22, 105.78, 117.40; pair_top pt_clk 93.58, 87.96, 87.12, 90.03, 93.32, 90.34 MHz | seed 1 of the arbiter below 112.11 MHz, pair_top no better |

## Behaviour

The pairing unit testbench output files of the short and the full run (every
record, the counters and the cycle count of every pixel) are byte-identical
to those of 334a6d4 after every step and on every variant, and `make
pair-lint pair-engine-lint pair-engine-sim pair-engine-sim-full` pass with
the same worst cycle counts (438 and 289 cycles). `make -k -j4 system-ci
system-intake system-intake-offset system-full system-faults-full` passed
all 88 runs at a96ffde; the ten full scenes give 527 frames and 8,052
points equal to the model, none missing.

## Not met and not checked

Two rules are written twice at a96ffde and were left so. The next pass step
(`copy_start ? 0 : pass_step + 1`) is formed both in the store beam select
and in the probe gate of the arbiter, and the history counter's rule is both
in the counter's own block and in `history_step_next`, from which its
decodes are registered, so a change to one copy alone would put the gate or
the decodes a step off. In the engine, `link_step` repeats
`sequence_advance` with a state test that the advance already holds. A mend
of all three passed the unit, engine and system testbenches unchanged, but
it changes synthesis by a few LUTs and its placements (the row above)
moved pair_top's pt_clk to 81.31 to 89.27 MHz, so it was not kept.

pair_top seed 2 reaches 88.18 MHz on pt_clk, below the 89.81 MHz of run 18
and below the 90 MHz of pt_clk; seed 1 reaches 92.46 MHz. Over six seeds the
unit's pt_clk ranges from 88.18 to 105.94 MHz at a96ffde against 77.16 to
100.11 MHz at 334a6d4, so the figure of seed 2 is the spread of placement
more than a path that got longer, but it is lower than stated before. The
orderings named above rest on the unit, engine and system testbenches; no
proof was run for them. Hold, the right arbiter alone and whole-design place
and route were not run.
