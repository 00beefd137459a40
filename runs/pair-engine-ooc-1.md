# pair-engine-ooc-1

Out-of-context synthesis and placement of `pair_engine` with BEAMS = 2 at commit 62afc30, by
`make pair-engine-ooc` (Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11, LFE5U-85F
CABGA554 speed 8, 120 MHz, seeds 1 and 2 side by side). The testbench `make pair-engine-sim`
passes on this commit: 545 runs of two beams and 305 of one beam match the model's lane on
every pair write, swapped and lone count.

## Result

The engine meets its flip-flop target and its cycle limits, and misses its area and clock
targets. It is 2.6 times smaller per beam than the lane in logic cells and 4.4 times in
flip-flops, against the five times asked for.

| Figure, per beam | Lane | Engine, BEAMS = 2, halved | Target |
|---|---|---|---|
| TRELLIS_COMB | 11,294 | 4,382 | |
| LUT4 equivalent (LUT4 + 2 CCU2C + 6 DPR16X4) | | 3,995 | 2,000 |
| TRELLIS_FF | 5,529 | 1,245 | 1,250 |
| Fmax, seed 1 | 97.1 MHz | 65.9 MHz | 120 MHz |

| Whole engine, BEAMS = 2 | 9059864 | 62afc30 |
|---|---|---|
| LUT4 | 4,281 | 4,295 |
| CCU2C | 1,107 | 1,082 |
| TRELLIS_DPR16X4 | 255 | 255 |
| LUT4 equivalent | 8,025 | 7,989 |
| TRELLIS_FF | 2,524 | 2,489 |
| EBR, MULT18X18D | 0, 0 | 0, 0 |
| Fmax seed 1, seed 2 | 63.95, 62.59 MHz | 65.90, 64.87 MHz |

The first commit (807c760) synthesized to 2,890 FF and one MULT18X18D, which a constant
product in the mask phase sequencer had inferred. The step descriptor and the fields that only
the last costing stage reads now ride two 16-deep LUT RAM delay lines, the envelope and gate
tests and the prediction terms moved a stage earlier on narrower values, and the joint check
re-reads two positions from the list RAM. BEAMS = 1 synthesizes to 3,787 LUT4, 1,082 CCU2C,
212 DPR16X4 and 2,409 FF (not placed).

## Cycles

The worst case measured is 426 cycles from start to done for BEAMS = 2 (limit 440) and 289
for BEAMS = 1 (limit 300). It is the longest walk: eight up and eight down peaks with both
low-band peaks, every entry but (7, 7) at one cost with no spread, so each beam visits 63
entries, makes seven takes after a full joint check and then scans one lone peak of each chirp
in both recovery passes. Every entry existing gives 354 cycles, because the eighth take finds
no other free down peak and leaves the joint check early. Each random and scene run is checked
against the limit as well.

## Critical path

Both seeds fail on the same loop of the walk: the table address mux, a cost table read, the
best-of-eight picker and the take mux into the taker registers, twelve levels with most of the
delay in routing.

```
clk-to-q  0.40  0.40 Source across_down_TRELLIS_FF_Q_1.Q
  logic   0.18  2.99 Source column_address_LUT4_Z_1.F
  logic   0.18  3.96 Source tables[6].column_bank.0.2$DPRAM_COMB0.F
  ...
  setup   0.00 15.17 Source down_taker_TRELLIS_FF_Q_14.DI
3.78 ns logic, 11.40 ns routing
```

The fix is to register the table addresses a cycle ahead and to register the pick before the
take. Each costs a cycle per joint check, so the 14 cycles of margin must first be won back
elsewhere (the first slot group loaded straight into the testers, a shorter drain gap, the
sequencer started during the drain of the costing pipeline). The costing pipeline stages were
not the worst paths but were not checked against 120 MHz either.

## Area

The 255 DPR16X4 alone are 1,530 LUT4 equivalents. The lists take 70 of them because each
direction is held twice (costing, and walk with output), the history 72 because the two lowest
matching slots need two position reads besides the rest of the chosen entry, and the cost
tables 48 for the row and column copies. The remaining logic is about 6,450 LUT4 equivalents,
mostly carry chains of the costing pipeline, the sixteen window testers and the joint check
arithmetic with its five Doppler sums. No breakdown by function was measured.

## Not checked

Only seeds 1 and 2 were run, and BEAMS = 1 was not placed. The engine is not yet instantiated by
the arbiter, so no system run covers it.
