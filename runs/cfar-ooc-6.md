# CFAR out of context, run 6

Run of `make cfar-ooc` at commit 40ee0ea, which forms the threshold product and its exponent shift in three MULT18X18D instead of an adder and a barrel shifter. Out of context on the LFE5U-85F (CABGA554, speed 8) with a 160 MHz target, seeds 1 to 4 side by side, two at a time. All four seeds meet the target. The words, list ends, counters and port timing are those of run 4 cycle for cycle (`make cfar-equiv`, nine seeds).

```
synthesis: LUT4 498, CCU2C 200, TRELLIS_DPR16X4 54, TRELLIS_FF 732, DP16KD 0, PDPW16KD 2, MULT18X18D 3
LUT4 equivalent (LUT4 + 2 x CCU2C): 898, with 6 per TRELLIS_DPR16X4: 1222
seed 1: 167.9 MHz meets 160 MHz, TRELLIS_COMB 1324, TRELLIS_FF 732, DP16KD 2, critical path stronger_TRELLIS_FF_Q_2 -> entry_magnitude[7]_TRELLIS_FF_Q_5 (1.48 ns cells, 4.48 ns routing)
seed 2: 170.7 MHz meets 160 MHz, TRELLIS_COMB 1324, TRELLIS_FF 732, DP16KD 2, critical path slices[0].multiplier.multiplier -> limit_4_TRELLIS_FF_Q_31 (2.66 ns cells, 3.20 ns routing)
seed 3: 175.3 MHz meets 160 MHz, TRELLIS_COMB 1324, TRELLIS_FF 732, DP16KD 2, critical path emit_load_LUT4_Z_B_LUT4_A_Z_LUT4_Z_B_LUT4_C_Z_TRELLIS_FF_CE_1 -> candidate_word_TRELLIS_FF_Q_30 (1.48 ns cells, 4.23 ns routing)
seed 4: 170.3 MHz meets 160 MHz, TRELLIS_COMB 1324, TRELLIS_FF 732, DP16KD 2, critical path list_count_TRELLIS_FF_Q_1 -> candidate_word_TRELLIS_FF_Q_26 (1.48 ns cells, 4.40 ns routing)
PASS
```

## Cause and fix

The threshold of run 5 took 344 of its 1,106 LUT4 equivalents: `(4 + m) S` in a 44-bit adder with a multiplexer on each operand, a three-level shift of 45 bits with saturation, and the 37-bit comparison. With `K = (4 + m) 2^(8 - A)` the limit is `floor(S K / 128)`, and `K` is at most 1,792. Three multipliers take the 17-bit slices of `S`, so the mantissa and the shift become the multiplier's second operand. The upper 11 bits of slice 0's product and slice 2's product do not overlap, so a single 36-bit adder joins the three products. The threshold now takes 143 LUT4 equivalents.

The first version fed `K` straight from the band logic into the multipliers' input registers. Seed 1 passed at 164.5 MHz and seeds 2 to 4 missed at 155.3, 145.1 and 153.4 MHz, each on the path from the bin counter through the low-band flag and the mantissa into the B input, with 1.6 ns of routing on the last net to the DSP row:

```
Info:      logic  0.18  5.22 Source factor_LUT4_Z_5.F
Info:    routing  1.63  6.85 Net factor[2] (57,2) -> (45,10)
Info:      setup  0.04  6.89 Source slices[0].multiplier.multiplier.B2
ERROR: Max frequency for clock 'clk': 145.14 MHz (FAIL at 160.00 MHz)
```

Registering `K` in the fabric and leaving the B input register out was tried next. nextpnr warns that it does not support mixed input register modes and times such a MULT18X18D as though neither input were registered, which put the 41-bit sum of the windows in front of a 2.63 ns setup, and all four seeds missed (149.2, 151.6, 151.1 and 150.1 MHz). The sum of the windows, the mantissa and the shift are now registered in the fabric as in run 5, `K` is formed from them on the way into the input registers, and both input registers are in use. That adds one stage. The threshold result of run 5 waited four stages for the detection, so the result now waits three, `power_mem` delays the power by one more cycle, and the list timing is unchanged.

## Before and after

| Figure | Run 5 (7fe2eed) | Run 6 (40ee0ea) |
|---|---|---|
| LUT4 with carry cells counted as two | 1,106 | 898 |
| The same with six per TRELLIS_DPR16X4 | 1,430 | 1,222 |
| TRELLIS_COMB after placement | 1,532 | 1,324 |
| TRELLIS_FF | 752 | 732 |
| TRELLIS_DPR16X4 | 54 | 54 |
| DP16KD | 2 | 2 |
| MULT18X18D | 0 | 3 |
| Worst of four seeds | 183.4 MHz | 167.9 MHz |

Eight CFARs now need about 7,180 LUT4 equivalents (9,780 with the distributed RAMs), 10,590 logic cells after packing and 24 MULT18X18D. The target of 950 per CFAR is met. `syn/cfar/summary.py` now fails above 950, which run 5 does.

`cfar-sim`, `cfar-sim-long`, `cfar-icarus`, `cfar-equiv` and the system testbench (`system-ci`, 11 runs, with the engine of fft-ooc-5) pass on this commit. The whole-design figures of both changes are in fft-ooc-5.

## Not checked

Hold timing is not reported by this nextpnr log. The CFAR inside the routed top and a grade-7 run were not made. The floorplan does not place the three multipliers of a CFAR. The detectors of the upper bands are held in rows 59 to 93, which have no DSP row, so in the whole design their multipliers go to the free sites of rows 58, 34 and 10, and the paths from the fabric registers to them are not timed here. The CFAR section of the specification still states that the unit uses no multiplier and gives the old threshold stages.
