# pair-engine-ooc-4

Eight out-of-context runs of `pair_engine` with BEAMS = 2 on working copies after 2891403 (cell
table in block RAM, 4,204 LUT4 equivalents, 10 DP16KD, not placed), each made by
`syn/pair_engine/ooc.sh` on a copy of the engine and the package (Yosys 0.69 `synth_ecp5
-nowidelut`, nextpnr-ecp5 0.11, LFE5U-85F CABGA554 speed 8, 120 MHz, seeds 1 and 2). Every copy
passed `make pair-engine-sim`. None met 120 MHz on both seeds, and none was committed. Each run
decided the next change, and the last copy, which meets the clock, is recorded in the next run
record.

## Runs

| Run | Change against the run before | LUT4 eq. | Seed 1, seed 2 | Worst path |
|---|---|---|---|---|
| a | shared pick read from the cell table, `|T|` from the Doppler sum, step and late fields in flip-flops, spread from one difference, window bounds without clamps, track totals in 13 bits | 4,062 | 105.04, 112.45 MHz | spread unit |
| b | one set of bucket used flags, one-bit exists and continues in the tables, near-fold entries in the cell table, spread as before | 3,871 | 115.17, 106.50 MHz | near-fold scan |
| c | near-fold cost compare in LUTs | 3,859 | 118.51, 114.43 MHz | near-fold scan |
| d | near-fold entry registered before its compare, keys compared term by term, picker in two levels | 3,774 | 104.35, 108.24 MHz | shared pick into the cell table address |
| e | cell table addressed from the registered shared pick | 3,760 | 113.26, 111.56 MHz | picker |
| f | first picker level before the register | 3,758 | 122.58, 117.36 MHz | table read into the pair choice |
| g | row and column compares of the first level side by side | 3,774 | 118.82, 122.77 MHz | link loop |
| h | link read enabled only on a new entry | 3,804 | 121.98, 119.43 MHz | table read into the pair choice |

## Causes and fixes

In run a the spread formed one 19-bit difference, negated it and compared it with the cap, three
carry chains in series behind the state multiplexer of its base (9.5 ns on seed 1). It saved no area
either, so the two differences side by side came back.

In runs b and c the near-fold scan compared the cost of an entry straight off the DP16KD output
(4.26 ns from clock to data) and loaded the best-so-far registers through their clock enables:

```
clk-to-q  4.26  4.26 Source cell_table.0.0.DOB8
   logic  0.18  8.45 Source scan_found_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D.F
   setup  0.00  8.74 Source scan_cell_TRELLIS_FF_Q_8.CE
5.34 ns logic, 3.40 ns routing
```

The entry is now registered as it leaves the block RAM and compared a cycle later. A pass that
scans a lone peak takes one cycle more, so the longest walk grows from 434 to 438 cycles (limit
440) and the BEAMS = 1 worst case from 287 to 289 (limit 300).

In run d the picker index of the shared recovery addressed the cell table in the same cycle, 9.58
ns to the address pin. The table is now addressed from the registered pick, and the slot of a
shared pair, which the pair needs only as it is written into the chosen list and the takers, is
taken from the table output a cycle later.

In run e the two picker levels ran in series behind one register, eleven LUT levels from the costs
to the column address (8.83 ns). The better entry of each pair of neighbours is now chosen as the
table is read, so only the four-way compare remains behind the register. From run f on the path
from the table read through the free and shared options into that choice took 8.2 to 8.5 ns on one
seed. In run g the link loop of the sequencer failed instead (8.42 ns from the block RAM output
through the next-entry multiplexer to its address), and run h enables the link read only when a
new entry becomes current, so the hold path of the multiplexer no longer lies in the loop.

## Not checked

BEAMS = 1 was not placed. None of these copies ran `pair-sim` or `system-ci`.
