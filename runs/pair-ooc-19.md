# Pairing unit out of context, run 19

One arbiter (`TOP=pair_arbiter`, left side) and `pair_top` were synthesized and
placed with the synthesis and nextpnr commands of `syn/pair/ooc.sh`, router2,
seeds 1 and 2 side by side, 120 MHz on pt_clk and 160 MHz on dp_clk, with
`--detailed-timing-report` added on every run. The figures before are those of
a run at 55f49af, whose pairing RTL is that of 4db44b7, and they repeat the
figures of run 18 exactly. The arbiter was placed at 91052e2 and at
af7a6ae, and `pair_top` at af7a6ae only. Three variants that were placed
and then dropped are listed under the figures.

## Cause and fix

Both seeds of the arbiter ended on the spread of the joint check in the first
engine. In one cycle the state decode chose the base (the across sum in
`WALK_FIRST_KEEP` and `WALK_SPREAD`, else the visited sum), a 19-bit
subtractor formed the difference, the size was selected by its sign and
compared with `spread_cap`, and the result was registered into one of four
spreads (9.70 ns, 6.92 ns of it wire, with 2.34 ns on `walk_state` alone).
The check runs through its states without a branch, so the base of the next
cycle is known one cycle ahead. The base and the bounds base - cap and
base + cap are now registered from the state, and the spread is taken from
two compares of the registered doppler sum against the bounds and a 12-bit
difference beside them, because inside the bounds the difference is below
2,048. A SAT proof in Yosys shows the new spread equal to the old one for
every sum, base and cap (it fails when the forward and backward differences
are swapped). The cap is read a cycle earlier than before, and the settings
copy changes only between pixels, when no engine is walking.

The gain marks of the joint check decoded five peak indices and the test of
seven chosen pairs in the cycle of the decision (8.97 ns into `up_taken`). The
peaks are set at least two cycles before the gain, so their one-hot decodes
and the test are registered and only the decision reaches the taken masks.
The row and column addresses of the cost tables took the link bits of the rank
sequencer, which leave a block RAM at 4.26 ns, through the whole address
select (9.66 ns into `row_address`). Every choice but the link bits is now
made ahead in kept nets, and the link bits pass one LUT into the addresses.

In `pair_top` seed 1 ended in the left bank, 4.20 ns of wire from the
arbiter's settings copy into the window compares of stage 2. The window of a
step is now registered in stage 1 from the step tag one cycle ahead, beside
the tests. Seed 2 ended 5.47 ns of wire from `run_start` into an engine, and
one register drove the whole arbiter with both engines. Each engine now takes
its start from a flip-flop of its own in `pair_top`, loaded in the same cycle
and by the same rule as `run_start`, so no cycle moves. The dp_clk path of
seed 1 ran from `write_gray` of the right candidate FIFO through the pointer
compare and the write enable into the block RAM (6.31 ns). The pointer test
is now a flip-flop, loaded from the write pointer of the next cycle and the
taken pointer of this one. The taken pointer only advances, so the flag can
stay up one cycle longer than the space requires and never comes late. It
differs from the old test only in a cycle after the FIFO was full.

## Figures

| Commit | Change | Engine | Without engines | TRELLIS_COMB, TRELLIS_FF placed | seed 1 | seed 2 |
|---|---|---|---|---|---|---|
| 55f49af | before | 3,628 | 6,810 | 15,368 and 9,195 | 103.10 MHz | 103.18 MHz |
| 91052e2 | engine spread, gain marks, table addresses | 3,707 | 6,810 | 15,570 and 9,377 | 108.86 MHz | 106.96 MHz |
| af7a6ae | bank window register, engine starts, registered FIFO flag | 3,707 | 6,828 | 15,588 and 9,387 | 106.56 MHz | 100.84 MHz |

LUT4 equivalents count LUT4 + 2 CCU2C + 6 TRELLIS_DPR16X4, from the summary of
`ooc.sh`. The engine takes 2,219 LUT4, 528 CCU2C and 2,380 TRELLIS_FF against
2,192, 502 and 2,289, mostly the bounds and the registered decodes. The
arbiter without engines grows by 18 at af7a6ae, 25 LUT4 in the arbiter's own
logic, whose RTL changed only by the engine start port, and 7 fewer in the
bank.

The register and RAM inputs that the detailed reports give past 8.33 ns:

| Commit | Seed | First engine | Second engine | Bank | Arbiter's own |
|---|---|---|---|---|---|
| 55f49af | 1 | 31 | 26 | 8 | 3 |
| 55f49af | 2 | 33 | 10 | 1 | 16 |
| 91052e2 | 1 | 19 | 49 | 1 | 22 |
| 91052e2 | 2 | 19 | 53 | 1 | 5 |
| af7a6ae | 1 | 17 | 39 | 3 | 22 |
| af7a6ae | 2 | 46 | 63 | 0 | 48 |

No spread register is among them after 91052e2. Most of the engine counts are
the 32 flip-flops of `buckets_left`, whose enable follows the test of the
entry's peaks (`up_taken` and `down_taken` selected by the entry),
`sequence_advance` and the link bits. The arbiter's own are the fold choices
of the early and the late beams (`choice_low`, `choice_high`, `late_high`) and
the `pair_explained` flags. The worst paths now:

```
91052e2 seed 1
     clk-to-q  0.40  0.40 Source engines[1].unit.chosen_total_TRELLIS_FF_Q_1.Q
      routing  1.53  8.33 Net engines[1].unit.scan_next[0] (73,31) -> (83,28)
        setup  0.00  9.19 Source engines[1].unit.row_address_TRELLIS_FF_Q.DI
   2.02 ns logic, 7.17 ns routing
af7a6ae seed 1
     clk-to-q  0.40  0.40 Source engines[1].unit.up_taken_TRELLIS_FF_Q_2.Q
        setup  0.00  9.38 Source engines[1].unit.buckets_left_TRELLIS_FF_Q_30.CE
   2.02 ns logic, 7.37 ns routing
af7a6ae seed 2
     clk-to-q  0.40  0.40 Source engines[1].unit.up_taken_TRELLIS_FF_Q_5.Q
        setup  0.00  9.92 Source engines[1].unit.buckets_left_TRELLIS_FF_Q_29.CE
   2.02 ns logic, 7.90 ns routing
```

The second run changed the arbiter netlist only by ten flip-flops of the bank
window and the start port of the engines, and seed 2 moved from 106.96 to
100.84 MHz on a path that neither touches. The 9.92 ns path has nine LUT
levels and 7.90 ns of wire, so it rests on the placement of the second engine.

## Whole unit

| | 55f49af | af7a6ae |
|---|---|---|
| pt_clk, seeds 1 and 2 | 86.66 and 89.81 MHz | 96.06 and 89.55 MHz |
| dp_clk, seeds 1 and 2 | 158.38 and 187.58 MHz | 229.04 and 189.21 MHz |
| LUT4 equivalents, synthesis | 28,813 | 29,131 |
| TRELLIS_COMB and TRELLIS_FF placed | 31,476 and 20,589 | 31,850 and 20,981 |

The dp_clk paths now end at the registered pointer test (4.37 and 5.28 ns). The
pt_clk paths are wire, from the history clear of the left arbiter into the
slot flags of its first engine, and from `run_start` into an explain unit of
the right arbiter:

```
af7a6ae seed 1
     clk-to-q  0.40  0.40 Source arbiters[0].arbiter.history_start_TRELLIS_FF_Q.Q
      routing  3.43  7.73 Net arbiters[0].arbiter.engines[0].unit.history_clear_LUT4_C_Z[2] (67,3) -> (95,3)
        setup  0.29  10.41 Source arbiters[0].arbiter.engines[0].unit.slot_valid[1]_TRELLIS_FF_Q_16.LSR
   1.40 ns logic, 9.01 ns routing
af7a6ae seed 2
     clk-to-q  0.40  0.40 Source run_start_TRELLIS_FF_Q_1.Q
      routing  4.22  4.61 Net run_start[1] (66,18) -> (104,23)
      routing  3.25  8.04 Net arbiters[1].arbiter.explains[0].unit.done_TRELLIS_FF_Q_DI_LUT4_Z_D[1] (104,23) -> (108,21)
        setup  0.29  11.17 Source arbiters[1].arbiter.explains[0].unit.by_right[2]_TRELLIS_FF_Q_3.LSR
   1.40 ns logic, 9.77 ns routing
```

## Variants placed and dropped

Three further forms were placed. The first two had the engine of 91052e2 and
the `pair_top` changes of af7a6ae. Stage 2 of the bank tested each step against the window and its
negative instead of forming the distance first, which took 100 CCU2C more (the
bank at 3,137 LUT4 equivalents) and left the bank paths at 9.24 to 9.66 ns.
The fold choice compared the sums of each early beam before the beam select.
Neither shortened its own paths on the placed runs, so neither was kept. The
third was af7a6ae with the entry's peaks decoded as the entry is registered,
so that the entry test ahead of `sequence_advance` is an AND-OR of the taken
masks instead of two selects (3,722 LUT4 equivalents and 2,396 TRELLIS_FF per
engine). The `buckets_left` enable of seed 2 then started at the link block
RAM (9.31 ns), and seed 1 ended on the new decode, behind the head read of the
rank sequencer (9.50 ns). Its testbench output was equal to that of 55f49af.
It was not kept, because it moved the figures both ways and `pair_top` seed 1
fell below its figure before.

| Variant | Arbiter, seeds 1 and 2 | pair_top pt_clk | pair_top dp_clk |
|---|---|---|---|
| negative window compare | 95.72 and 108.20 MHz | 93.61 and 94.01 MHz | 224.22 and 184.47 MHz |
| with it undone, fold choice per early beam | 104.82 and 108.13 MHz | 80.78 and 82.71 MHz | 213.13 and 231.48 MHz |
| af7a6ae with the entry's peaks decoded | 105.23 and 107.43 MHz | 85.19 and 93.65 MHz | 186.25 and 200.44 MHz |

Across the five trees with the new engine (ten placements) the arbiter moved
between 95.72 and 108.86 MHz, and across four trees `pair_top` between 80.78
and 96.06 MHz on pt_clk, so a figure of one seed decides little.

## Behaviour

The output files of the pairing unit testbench (every record, the counters and
the cycle count of every pixel) are equal byte for byte to those of 55f49af
for the short and the full run, at af7a6ae and on both dropped variants. The
engine of 91052e2 was simulated only within those trees.

```
make pair-lint pair-sim pair-sim-full                  # pass at af7a6ae, outputs equal to 55f49af
make pair-engine-sim pair-engine-sim-full              # pass at af7a6ae, worst 438 and 289 cycles as before
make -j4 system-ci system-intake                       # pass at af7a6ae (3 min 55 s)
```

`system-ci` passed its 39 checker tests, the four short runs and the eight
fault runs, and the five `system-intake` runs passed. The engine testbench
draws `spread_cap` at random for each of its runs (5,928 with two beams in the
full set) and compares every pair write with the model.

## Not met and not checked

One arbiter misses 112.11 MHz on seed 1 at both commits, and seed 2 of
af7a6ae is 2.34 MHz below its 103.18 MHz before. No run reaches the
115 MHz asked for as margin or the 120 MHz aim. `pair_top` clears the 90 MHz
of pt_clk on seed 1 only, and seed 2 is 0.26 MHz below its figure before.
dp_clk clears 160 MHz on both seeds. The `buckets_left` enable, the fold
choice, the explain units' start and the history clear were not worked on.
`pair_top` was not placed at 91052e2. Hold, seeds 3 and 4, the right arbiter
placed alone, the engine alone (`make pair-engine-ooc`) and whole-design place
and route were not run. Whether the registered full flag of the candidate
FIFOs ever holds a write back one cycle longer in the system runs was not
checked, since no testbench compares the dp_clk cycle of each candidate.
