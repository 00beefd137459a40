# Top place and route, run 6

The sixth whole-design place and route, on the netlist that `make synth` wrote in a clean export of commit 80031b6, with the floorplan of db5de2c. It is built with `WITH_PAIRING=0`. Against run 5 it has the reduced FFT engines, CFARs, capture, control, solve and frame path of the commits since 255a11e, and each CFAR now forms its threshold product in three MULT18X18D (40ee0ea). Synthesis gave 41,570 LUT4, 28,953 flip-flops, 138 block RAMs and 120 multipliers.

```
git archive 80031b6 | tar -x -C tree
make BUILD=build/flow/head synth
SEEDS=1 TOP_OUT=build/flow/head/top syn/top/pnr.sh
```

## Result

Seed 1 placed in 11.4 min, which shows that the floorplan legalises on the new netlist too, and routed in 2,643 s. Every clock except dp_clk passes, and nextpnr reports no hold violation:

| Clock | Constraint | Run 5, 5c585ec, seed 1 | Run 6, seed 1 |
|---|---|---|---|
| dp_clk | 120 MHz | 116.14 MHz | 92.79 MHz, fails |
| pt_clk | 90 MHz | 128.67 MHz | 135.08 MHz |
| mac_clk | 125 MHz | 163.53 MHz | 166.39 MHz |
| adc_l_clk | 120 MHz | 200.36 MHz | 185.05 MHz |
| adc_r_clk | 120 MHz | 178.86 MHz | 174.03 MHz |
| ctl_clk | 50 MHz | 121.24 MHz | 96.11 MHz |

The worst dp_clk path starts at a multiplier of beam 4's CFAR, which the placer put on DSP row 10 at column 36, and ends in the CFAR's logic at (106,86):

```
Info:   clk-to-q  0.58  0.58 Source beams[4].detector.slices[1].multiplier.multiplier.P0
Info:    routing  6.95  7.53 Net beams[4].detector.slice_product[36] (36,10) -> (106,86)
```

The CFARs of the lower band (beams 2, 3, 6 and 7) sit on rows 2 to 33, and all their multipliers are on DSP row 10 in their own columns. The CFAR regions of the upper band (rows 59 to 93) contain no DSP row, and the engines leave only 4 spare sites on row 58, all in the left half. The 12 multipliers of beams 0, 1, 4 and 5 went 4 to row 58, 4 to row 34 and 4 to row 10, most of them in another band's columns. The floorplan has no place near these CFARs for their multipliers, so either the upper CFARs or their multipliers must move, and with 96 engine multipliers on rows 34 and 58 and 38 others, only DSP row 10 has room.

## Summary refused

`timing_summary.py` refused the seed: `detailed timing of dp_clk ends at 10.49 ns, below its critical path of 10.78 ns`. nextpnr's detailed net timings contain no net driven by a MULT18X18D output, so the latest dp_clk endpoint in them is earlier than the critical path, and the summary stops rather than count failing endpoints from an incomplete list. The endpoint counts by unit and the register-to-register crossings of this seed are therefore missing. The largest delay of each clock pair in the log is 5.15 ns between clocks (dp_clk to adc_r_clk) and 8.09 ns from ctl_clk to the unclocked outputs.

## Not checked

- The summary cannot report a seed whose worst path starts at a multiplier output, which every seed with far CFAR multipliers will have.
- Seed 2 was not run, and the whole design with the pairing unit does not fit after packing (top-pnr-5).
