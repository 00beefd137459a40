# Pairing unit out of context, run 15

First runs of the rebuilt pairing unit: two pairing engines per arbiter
(`BEAMS` 2), lists, pairs and records in distributed RAM, and the copy and
fold passes in two banks of eight slot comparators per arbiter. One arbiter
(`TOP=pair_arbiter`) and the whole unit (`TOP=pair_top`) were run with
`syn/pair/ooc.sh`, seeds 1 and 2 side by side, router2, 120 MHz on pt_clk and
160 MHz on dp_clk. Synthesis keeps the hierarchy for the statistics and
flattens before place and route. The engine changed twice while the unit was
built, so the runs name the pairing sources and the engine apart.

| Block | Pairing sources | Engine | Seed | pt_clk | dp_clk | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD |
|---|---|---|---|---|---|---|---|---|---|
| one arbiter, run 14 | 5699f7c | lanes | 1 | 49.38 MHz | | 69,419 | 34,090 | 592 | 4 |
| one arbiter | ee81976 | 62afc30 | 1 | 50.33 MHz | | 30,738 | 10,617 | 802 | 0 |
| one arbiter | ee81976 | 62afc30 | 2 | 51.62 MHz | | 30,738 | 10,617 | 802 | 0 |
| one arbiter | 32bf2f1 | 1e4ae46 | 1 | 93.14 MHz | | 23,865 | 9,986 | 502 | 16 |
| one arbiter | 32bf2f1 | 1e4ae46 | 2 | 105.69 MHz | | 23,865 | 9,986 | 502 | 16 |
| pair_top | ee81976 | 62afc30 | 1 | 50.08 MHz | 164.47 MHz | 63,789 | 22,607 | 1,657 | 1 |
| pair_top | ee81976 | 62afc30 | 2 | 47.38 MHz | 169.69 MHz | 63,789 | 22,607 | 1,657 | 1 |
| pair_top | ee81976 | 1e4ae46 | 1 | 67.05 MHz | 154.82 MHz | 50,088 | 21,263 | 1,057 | 33 |
| pair_top | ee81976 | 1e4ae46 | 2 | 74.24 MHz | 182.75 MHz | 50,088 | 21,263 | 1,057 | 33 |
| pair_top | 32bf2f1 | 1e4ae46 | 1 | 78.93 MHz | 179.31 MHz | 50,109 | 21,345 | 1,057 | 33 |
| pair_top | 32bf2f1 | 1e4ae46 | 2 | 72.71 MHz | 198.81 MHz | 50,109 | 21,345 | 1,057 | 33 |

Every pair_top row uses one MULT18X18D. The synthesis of pair_top at 32bf2f1
with the engine of 1e4ae46 gives these figures in LUT4 equivalents (LUT4 + 2 CCU2C + 6
TRELLIS_DPR16X4) against the targets:

| Part | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | LUT4 equivalents | Target |
|---|---|---|---|---|---|---|---|
| one engine | 2,914 to 2,935 | 667 | 105 | 2,153 | 8 | 4,878 to 4,899 | 4,000, 2,500 FF |
| left arbiter without engines | 6,167 | 2,025 | 292 | 5,680 | 0 | 11,969 | 3,000, 2,500 FF |
| right arbiter without engines | 5,998 | 2,041 | 265 | 5,649 | 0 | 11,670 | 3,000, 2,500 FF |
| pair_top | 25,474 | 6,968 | 1,065 | 21,404 | 33 | 45,800 | 22,000, 16,000 FF, 2 DP16KD |

Within an arbiter without its engines, the two banks take 5,676 LUT4
equivalents and 3,416 FF, the distributed RAM 1,752 (292 DPR16X4), the two
explain units 685 and the rest of the arbiter (list pages, claims, sums,
output, history, record stream) 3,828.

pair_top with the engine of 1e4ae46, ee81976, seed 1:

```
ERROR: Max frequency for clock 'dp_clk': 154.82 MHz (FAIL at 160.00 MHz)
ERROR: Max frequency for clock 'pt_clk': 67.05 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source left_fifo.read_binary_TRELLIS_FF_Q_3.Q
Info:      logic  0.18  3.78 Source left_fifo.read_data_LUT4_Z_16.F
Info:      logic  0.18  5.63 Source arbiters[0].arbiter.blocking_LUT4_B_C_LUT4_Z.F
Info:      logic  0.18  10.14 Source arbiters[0].arbiter.candidate_read_LUT4_D_C_LUT4_Z_D_LUT4_Z.F
Info:      logic  0.18  13.29 Source arbiters[0].arbiter.store_write_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_C.F
Info: 2.38 ns logic, 12.54 ns routing
```

pair_top at 32bf2f1, seeds 1 and 2:

```
Info: Max frequency for clock 'dp_clk': 179.31 MHz (PASS at 160.00 MHz)
ERROR: Max frequency for clock 'pt_clk': 78.93 MHz (FAIL at 120.00 MHz)
Info: 1.76 ns logic, 10.91 ns routing
Info: Max frequency for clock 'dp_clk': 198.81 MHz (PASS at 160.00 MHz)
ERROR: Max frequency for clock 'pt_clk': 72.71 MHz (FAIL at 120.00 MHz)
Info: 2.19 ns logic, 11.56 ns routing
```

Area fell from 69,419 to 30,738 logic cells per arbiter with the first
engine, because the four lanes gave way to two engines and every indexed
store moved into distributed RAM. None of the area targets and neither clock
target is met. At 32bf2f1 with the engine of 1e4ae46 the unit takes 50,109 logic cells
and 33 block RAMs, which does not fit beside the rest of the design (57,323
cells in top-pnr-2).

The arbiter without its engines misses its target by a factor of four.
Most of it is the arithmetic of the copy and fold tests. Every boundary
joins a beam that an engine pairs first with one that it pairs second, so no
pair comparison can start before the engines are done, and the seven
boundaries need 448 pair comparisons in the 55 cycles left after them. The
banks make 16 comparisons a cycle, each with two position differences, a
strength difference, window and ratio tests, a key and the nearest-pair
tracking, at about 355 LUT4 equivalents apiece. Holding the lists, pairs and
records takes another 1,750.

With the engine of 62afc30, pt_clk was set inside the engine (the row or
column pick of its walk, 19.97 ns). A separate run of one arbiter with a
registered stand-in for each engine, kept in the build folder only,
measured the arbiter's own logic meanwhile. It went from 63.51 MHz (the
nearest-pair tree of a bank in one cycle) through 85.86, 89.53, 84.18 and
88.58 MHz to 100.26 MHz as the tree, the distances, the pair-store read
address, the pixel-number test of the list ends and the explain reads were
given their own stages, and it reached 98.44 MHz on ee81976, on a path from
the fold totals of the output pass through the decision into the pixel
counts. With the faster engine of 1e4ae46 the path of the unit moved into
the arbiter: the candidate FIFO's read data come straight from its
distributed RAM and ran through the list-end test into the list counters.
32bf2f1 reads the candidate word into a register ahead of the list logic,
which lifts pt_clk to 78.93 and 72.71 MHz. Both paths now run between
pair_top and an arbiter and are mostly wire: on seed 1 from the held bits of
the left arbiter through its lists_ready into the cycle counter of pair_top
(12.67 ns), on seed 2 from the pixel state of pair_top through ego_start and
want_valid into the list-end test and the list registers of the left arbiter
(13.75 ns). Registering lists_ready and the pixel-record hand-over in the
arbiters is the next step; it was not made in this run.

The dp_clk miss of seed 1 (154.82 MHz) lies in the candidate FIFO's write
side (reset synchronizer to the RAM write enable), which seed 2 meets at
182.75 MHz.

One arbiter alone at 32bf2f1 clears the 90 MHz of pt_clk on both seeds but
not 120 MHz. Seed 1 ends inside the engine (walk state to a swap spread of
the joint check, 10.74 ns) and seed 2 on the probe path of a bank (pass step
through the pair-store read to the slot subtractors, 9.46 ns).

Not checked: hold, seeds 3 and 4, the run of ee81976 alone with the engine
of 1e4ae46 (stopped when 32bf2f1 replaced its sources), and the stand-in run
on 32bf2f1. The whole design with the arbiters was not placed.

## Registered crossings, 689bc2b

689bc2b registers `lists_ready` in each arbiter and the record hand-over
(in-hand bit, pixel number and load pulse) on the arbiter side, so both
paths above start at a register. The cycle count starts at 2 to keep
counting from the last down-chirp list word, and the worst case of the
budget goes from 497 to 498 cycles. `syn/pair/ooc.sh` was run with
`TOP=pair_top` on an export of 689bc2b (engine unchanged from 1e4ae46),
seeds 1 and 2 side by side.

| Block | Pairing sources | Seed | pt_clk | dp_clk | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD |
|---|---|---|---|---|---|---|---|---|
| pair_top | 32bf2f1 | 1 | 78.93 MHz | 179.31 MHz | 50,109 | 21,345 | 1,057 | 33 |
| pair_top | 32bf2f1 | 2 | 72.71 MHz | 198.81 MHz | 50,109 | 21,345 | 1,057 | 33 |
| pair_top | 689bc2b | 1 | 71.19 MHz | 186.25 MHz | 50,090 | 21,383 | 1,057 | 33 |
| pair_top | 689bc2b | 2 | 72.58 MHz | 182.78 MHz | 50,090 | 21,383 | 1,057 | 33 |

Neither crossing appears on a critical path any more, but pt_clk did not
improve. Both seeds end on other wires that leave pair_top. On seed 1 the
path runs from the pixel state through `ego_start` to the clock enable of
the `expected` registers (14.05 ns), which the placer has pulled towards
the arbiters. On seed 2 it runs from a `settings` register to the fold
totals of the left arbiter's output pass (13.78 ns).

```
seed 1
     clk-to-q  0.40  0.40 Source pixel_state_TRELLIS_FF_Q.Q
      routing  3.91  5.34 Net ego_start_LUT4_Z_D[2] (60,71) -> (38,20)
      routing  5.86  11.38 Net ego_busy_TRELLIS_FF_Q_DI_LUT4_Z_C[2] (38,20) -> (113,20)
        setup  0.00  14.05 Source expected_TRELLIS_FF_Q_127.CE
   1.29 ns logic, 12.75 ns routing
seed 2
     clk-to-q  0.40  0.40 Source settings_TRELLIS_FF_Q_11.Q
      routing  8.76  9.16 Net settings[42] (85,3) -> (62,69)
        setup  0.00  13.78 Source arbiters[0].arbiter.outputs[1].direct_total_TRELLIS_FF_Q_14.DI
   2.02 ns logic, 11.76 ns routing
```

The pixel cycle counts of `make pair-sim` moved by one cycle. Most cases
gained one (worst 463 to 464, overlap 466 to 467). next_lists dropped from
474 to 473 because its pixel records arrive late, and the overall worst went
from 474 to 473 against the bound of 500. `make pair-sim-full` gives the
same worst, 473.

Not checked: hold, seeds 3 and 4, and one arbiter alone on 689bc2b.
