# pair-engine-ooc-2

Out-of-context synthesis and placement of `pair_engine` with BEAMS = 2, by
`make BUILD=build/pair_engine2 pair-engine-ooc` (Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11,
LFE5U-85F CABGA554 speed 8, 120 MHz, seeds 1 and 2 side by side). The figures come from
`rtl/pair/pair_engine.sv` as it stands in the working tree, whose last committed version is that of
62afc30. It is not committed, because the system run fails its pairing budget check (see the last
section).

## Result

The engine meets its clock on both seeds, its flip-flop target, the cycle limits and the interim
area bound of 5,000 LUT4 equivalents. It misses the area target of 4,000 by 886.

| Whole engine, BEAMS = 2 | 62afc30 (run 1) | this run |
|---|---|---|
| LUT4 | 4,295 | 2,922 |
| CCU2C | 1,082 | 667 |
| TRELLIS_DPR16X4 | 255 | 105 |
| DP16KD | 0 | 8 |
| TRELLIS_FF | 2,489 | 2,153 |
| LUT4 equivalent (LUT4 + 2 CCU2C + 6 DPR16X4) | 7,989 | 4,886 |
| Fmax seed 1, seed 2 | 65.90, 64.87 MHz | 122.70, 133.87 MHz |
| Worst cycles BEAMS = 2, BEAMS = 1 (limits 440, 300) | 426, 289 | 434, 287 |

BEAMS = 1 synthesizes to 2,585 LUT4, 667 CCU2C, 90 DPR16X4, 8 DP16KD and 2,084 FF (4,459 LUT4
equivalents). It was not placed.

## What changed

Storage moved to block RAM. The lists (a costing copy and an output copy per direction, the low-band
peak at index 8 of its page), the history positions (twice, for the first and the second matching
slot), the rest of the history entries and a new doppler table take the eight DP16KD the engine may
use. They are inferred with `no_rw_check`, because the page and history rules keep every read off a
word that is being written. A DP16KD without its output register needs 4.1 to 4.3 ns from clock to
data, so each read feeds a register or at most one level of logic before one.

The joint check no longer reads list positions. The costing writes the doppler sums of both readings
of every main pair into the doppler table at stage 3, the folded one already signed by the fold, and
the check reads the six sums it needs one a cycle. Each sum is registered as it leaves the table and
its spread is formed in the next cycle, so one spread unit and no doppler adder remain. One picker
serves the row of the visited pair, the columns of the visited and the across pair and the shared
recovery. It works on costs and free entries registered from the table read of the cycle before, its
compares of five-bit costs are LUT logic (a carry chain costs twice as much), and its index goes
straight into the table address. The gains are formed in parts as their spreads arrive. The taken
masks change in the decision cycle from decoded peaks, while the takers and the chosen list follow
through a take register.

The window tests use four slots per group and eight testers instead of eight and sixteen, which
halves the shadow and held registers (240 flip-flops). A group streams its peaks from index 8 down,
so the costing starts as soon as the last group has passed peak 7. The cycles this costs were won
back elsewhere: the main entries are costed before the near-fold steps and the walk starts at the
result of entry (0, 0), the near-fold scan waits for the last result instead, the rank sequencer
starts in the walk's idle cycle, the drain gap is two cycles, and a beam's pairs are re-costed as soon
as they are in the chosen list, so the output of the last beam overlaps its recovery passes.

The history term is `min(d >> 5, cap)` with `cap <= 15`, so a distance `d` of 512 or more always
gives the cap. The four distance terms are therefore kept as nine-bit sizes with a flag for 512 and
beyond, and their sums are ten bits wide. The testbench cases `distance ends` place single terms at
-512, -511, 511 and 512 for every reading of the entry. Moving the flag to 1024 in a copy of the
engine makes runs 10 and 20 of the short suite fail. The range and doppler sums of the chosen entry
are formed from the pair's sums less the two steps, which are exact inside the window and matter
only when the pair continues the slot, so the slot positions no longer ride stages 3 to 5 (150
flip-flops). The history age is stored one pixel on, as a continuing pair takes it.

## Cycles

The longest walk is still the worst case: 434 cycles for BEAMS = 2 and 287 for BEAMS = 1, six and
thirteen cycles under the limits. The costing of the first beam starts 51 cycles after start (39
before), a joint check takes 10 cycles from its visit (9 before), and the output of the second beam
ends 13 cycles after its walk. In the arbiter testbench (`make BUILD=build/pair_engine2-pair pair-sim`,
passing) the worst pixel takes 474 cycles of 500.

## Critical path

Both seeds end in the spread unit of the joint check: the state selects the visited or the across
sum, the two differences run side by side, the positive one is compared with the cap and the
spread is registered.

```
clk-to-q  0.40  0.40 Source walk_state_TRELLIS_FF_Q_13.Q
  logic   0.33  6.21 Source $nextpnr_CCU2C_127$CCU2_COMB0.F
  logic   0.18  7.43 Source spread_now_LUT4_Z.F
  setup   0.00  8.15 Source second_keep_spread_TRELLIS_FF_Q_3.M
3.16 ns logic, 4.99 ns routing
```

## Area

Attributed to the registers they feed, the largest remaining groups are the eight window testers
(349 LUT4 equivalents), the bucket links and heads (about 230), the picker and its present logic
(about 350 with the table addresses), the used-bucket flags and the rank sequencer (about 190), the
take register with its sources (127) and the costing stages with their delay lines (about 1,700).
The cost tables are 48 of the 105 DPR16X4. Small edits that leave the logic unchanged moved the total by up to 50
LUT4 equivalents, through ABC.

## Not checked

Only seeds 1 and 2 were placed, and BEAMS = 1 was not placed. The worst case is argued, not proven:
every case of the full suite is checked against the limits, and the next longest comes to 412 cycles
for BEAMS = 2 and 278 for BEAMS = 1.

`make BUILD=build/pair_engine2-top system-ci` fails in `short_max_load` with
`FAIL arbiter 418 cycles over 360`, while every frame matches the model. The system checker takes its
pairing budget from `PAIR_BUDGET_CYCLES = 360` in the model parameters, which predate the
specification's 500 cycles. The engine of 62afc30 fails the same check with 421 cycles. Checked
against a copy of the model with a budget of 500, all eleven runs of `system-ci` pass.

The read-during-write behaviour of the block RAMs is left undefined. It rests on the interface
rules, which the testbench exercises by writing the other page during every run and, in the
`late lists` cases, the lists of a run in the cycles just before its start. No netlist simulation
was run.
