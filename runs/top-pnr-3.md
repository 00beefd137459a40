# Top place and route, run 3

The third whole-design place and route. The netlist is the one that `make synth` wrote in a clean export of commit 46e4dcf, in which the FFT engines keep their multiplier registers inside the MULT18X18D (50,641 flip-flops against 60,169 in run 2). The four seeds ran with the floorplan and flow of commit a4ed7ee. Seed 1 was then run again with the floorplan that now stands, which also holds the CFARs (see its own section). The netlist is built with `WITH_PAIRING=0`, so the pairing arbiters, the candidate merge and the pixel record FIFO are not in it and its figures sign nothing off.

```
git archive 46e4dcf | tar -x -C build/toppnr/run/tree     # with syn/top and mk/top.mk of a4ed7ee
make BUILD=build/toppnr pnr                              # seeds 1 to 4 side by side, --placer static, router1
```

Synthesis took 10 min 37 s. Placement took about 35 min per seed and routing 1,479 s to 4,946 s, on a machine with a load average between 11 and 28. All four seeds placed and routed.

## Floorplan

Each capture side is now held beside its own bank. Every fabric cell whose name starts with `left.` or `right.` (TRELLIS_COMB, TRELLIS_FF, TRELLIS_RAMW) is constrained to columns 2 to 13 (bank 6) or 113 to 124 (bank 3), rows 47 to 93. The I/O cells, the IOLOGIC and the clock cells of the side stay where the pins put them.

The engine bands now overlap by one pair of DSP and EBR columns, so that every band keeps spare sites. The right half of a DSP row has exactly 24 multipliers (columns 69 to 119), not 26 as run 2 stated, so the right-hand bands of run 2 were full to the last site, and so was the left outer band.

| Region | Columns | Rows | Cells | Sites |
|---|---|---|---|---|
| left capture | 2 to 13 | 47 to 93 | 1,544 COMB, 1,102 FF, 21 RAMW | 4,224, 4,224, 528 |
| right capture | 113 to 124 | 47 to 93 | 1,584 COMB, 1,102 FF, 21 RAMW | 4,224, 4,224, 528 |
| beams 0 and 2, multipliers and RAMs | 0 to 33 | 58 and 34, 70 and 46 | 12 MULT18X18D, 10 DP16KD | 14, 14 |
| beams 1 and 3 | 30 to 64 | as above | 12, 10 | 16, 16 |
| beams 5 and 7 | 60 to 94 | as above | 12, 10 | 14, 15 |
| beams 4 and 6 | 91 to 125 | as above | 12, 10 | 14, 14 |

`floorplan.py` counts the sites of every region and stops when a logic region is more than 70 % full for any cell type, or when a band, or any run of neighbouring bands on one row, has no spare multiplier or block RAM site. Both checks were seen to fail. With the bands of run 2 the script stops on rows 34 and 58 (`row 58 columns 65 to 125: 24 MULT18X18D on 24 sites, no spare site`), and with the left capture region cut to columns 2 to 5 and rows 47 to 70 it stops with `left_capture: TRELLIS_COMB 226 % full, limit 70 %`.

## Static placer on seeds 2 to 4

In run 2 the static placer legalised the 330 multipliers, block RAMs and global cells on every seed. It then made no progress in the legalisation of the 73,064 logic cells on seeds 2 to 4 (`Strict legalising 73064 cells...` as the last line after more than 40 minutes), while seed 1 passed it within minutes. In the nextpnr source, this legaliser has no limit on the attempts for one cell. Its only limit counts cells taken from its queue, and it never rips up a cell of a placed cluster (carry chain, LUT and flip-flop pair, distributed RAM). A cell for which no legal window is left is therefore searched for without end. Which cell that was is not known, because the placer does not log it.

The netlist of run 2 was placed again with the new floorplan, without routing:

| Seed | Placer | Floorplan | Result |
|---|---|---|---|
| 2 | static | run 3 | legalised, placement finished (refinement 1,874 s) |
| 3, 4 | static | run 3 | legalised within about 4 min of the start of the logic legalisation, stopped in refinement |
| 2 | static | run 3 bands, no capture regions | legalised, stopped in refinement |
| 1, 2, 3 | HeAP | run 3 | `ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.` after 527 to 543 s, in its first legalisation |

Seed 2 legalised with the new bands alone, so the full bands of run 2 are the likely trigger, but one seed per variant proves no cause. On the netlist of 46e4dcf all four seeds passed both legalisations. HeAP, which the engine's own runs use, fails on the whole design in its first iteration, so the flow keeps the static placer.

## Timing

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dp_clk | 120 MHz | 78.06, fails | 80.93, fails | 78.61, fails | 78.74, fails |
| pt_clk | 90 MHz | 117.94 | 122.99 | 124.08 | 125.66 |
| mac_clk | 125 MHz | 137.91 | 134.14 | 140.39 | 123.14, fails |
| adc_l_clk | 120 MHz | 159.80 | 152.84 | 160.23 | 159.13 |
| adc_r_clk | 120 MHz | 116.25, fails | 118.54, fails | 124.07 | 123.99 |
| ctl_clk | 50 MHz | 93.52 | 94.75 | 94.08 | 94.30 |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| routing time | | 1,479 s | 2,510 s | 3,779 s | 4,946 s |

Frequencies are in MHz. Router1 spent most of its time on seeds 3 and 4 near 30,000 remaining arcs, ripping up about half of every batch again, for 40 to 55 minutes before it converged.

```
ERROR: Max frequency for clock '$glbnet$domain_clk[1]': 78.06 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock     '$glbnet$adc_r_clk': 116.25 MHz (FAIL at 120.00 MHz)
```

### Failing endpoints

The report now carries the arrival time of every endpoint (`--detailed-timing-report`), and `timing_summary.py` lists, for each clock, the endpoints later than the period by unit and the worst of them. The unit is taken from the cell name.

| Seed | Clock | Endpoints over the period | By unit |
|---|---|---|---|
| 1 | dp_clk | 213 | CFAR 112, engines 50, control 35, capture 16 |
| 2 | dp_clk | 210 | CFAR 152, control 33, engines 24, capture 1 |
| 3 | dp_clk | 182 | CFAR 119, control 42, engines 20, capture 1 |
| 4 | dp_clk | 271 | CFAR 168, engines 50, control 43, capture 10 |
| 1 | adc_r_clk | 25 | capture 23, block 5 channel 2 |
| 2 | adc_r_clk | 2 | capture 1, block 5 channel 1 |
| 4 | mac_clk | 1 | frame ring read data |

```
seed 1 dp_clk: 213 endpoints (CFAR 112, control 35, engine 2 24, capture 16, engine 5 13, engine 1 8, engine 4 5)
     12.81 ns  channels[1].responder.reg_rdata_LUT4_Z_8_C_TRELLIS_FF_Q_1.DI
     11.50 ns  beams[5].detector.left_inside_TRELLIS_FF_Q.DI
     11.16 ns  sequencer.last_number_..._TRELLIS_FF_Q_1.DI
     10.55 ns  beams[0].detector.shift_0_TRELLIS_FF_Q_1.DI
```

The framing path of runs 1 and 2 is gone. The capture logic sits beside its banks, and at most 16 capture endpoints miss the period.

The worst dp_clk path of every seed is now the block 1 register read (12.36 to 12.81 ns, 1.48 ns of it logic). It starts at the register channel of block 1, goes through the sequencer's read multiplexer and ends at the read data register. Two LUTs of that multiplexer carry names of framing nets (`left.framing.status_short_tail_...` at column 22, `right.framing.chirp_index_...` at column 112), because Yosys names a LUT after a net it connects to. The capture regions took them in by name, and the path crosses the die twice:

```
Info:    routing  3.81  Net left.framing.status_short_tail_..._LUT4_Z_C_LUT4 (22,53) -> (112,54)
Info:    routing  2.81  Net sequencer.last_number_..._LUT4_C_Z (112,54) -> (49,52)
```

The CFAR endpoints are the largest group. Each CFAR's two block RAMs are held on its engine's EBR row, but its logic is not constrained, and the placer put it at the top and bottom edges of the die wherever the engines left room. The logic of beam 5's CFAR spans rows 14 to 93, and `beams[5].detector.left_inside` is fed from columns 87 and 119, 60 rows apart.

The adc_r_clk failures start in the register channel of block 5, which runs on adc_r_clk but was placed near control at column 36, 76 columns from the side it serves, with 4.19 ns on one net. The endpoints are the clock enables of the strobe filter, behind five LUT levels.

## Seed 1 with the CFARs and the ADC-clock registers held

The floorplan was changed after the four seeds had routed, and seed 1 was placed and routed again on the same netlist. Three things changed:

- Each CFAR's logic and its two block RAMs are held in its engine's column band on the far side of its DSP row (rows 59 to 93 for the upper band, rows 2 to 33 for the lower one), so its RAMs now sit on EBR row 82 or 22 beside its logic.
- Every register on adc_l_clk or adc_r_clk goes into its capture region, which takes in the register channel of block 4 or 5.
- Only registers, carry cells and distributed RAM are held by name. Plain LUTs follow their registers, so that a LUT named after a framing net is no longer held at the die edge.

| Clock | Constraint | Run 3, seed 1 | Held CFARs, seed 1 |
|---|---|---|---|
| dp_clk | 120 MHz | 78.06 MHz | 87.79 MHz |
| pt_clk | 90 MHz | 117.94 MHz | 131.23 MHz |
| mac_clk | 125 MHz | 137.91 MHz | 150.99 MHz |
| adc_l_clk | 120 MHz | 159.80 MHz | 171.53 MHz |
| adc_r_clk | 120 MHz | 116.25 MHz, fails | 159.90 MHz |
| ctl_clk | 50 MHz | 93.52 MHz | 89.55 MHz |
| dp_clk endpoints over the period | | 213 | 243 (CFAR 111, capture 63, control 47, engines 22) |
| worst ctl_clk > adc_r_clk path | | 6.67 ns | 6.70 ns |
| worst ctl_clk > pt_clk path | | 5.53 ns | 8.53 ns |
| routing time | | 1,479 s | 1,039 s |

Both legalisations of the static placer passed, and the CFARs now form strips along the top and bottom edges under their bands. Every clock gained except ctl_clk, and adc_r_clk meets its constraint again. The worst dp_clk path is now shared CFAR logic:

```
Info:   clk-to-q  0.40  Source guard_cells_TRELLIS_FF_Q_1 (34,52)
Info:    routing  3.64  Net guard_cells[0] (34,52) -> (91,71)
Info:    routing  5.63  Net beams[5].detector.left_first_TRELLIS_FF_Q_2_DI[2] (91,85) -> (32,18)
Info:                   Sink beams[2].detector.left_first_TRELLIS_FF_Q_2.M
```

The eight CFARs derive their window bounds from the same setting registers of block 1 with the same logic, so Yosys merged that logic into one copy, which sits in beam 5's region and drives all eight CFARs. The capture endpoints rose from 16 to 63 (worst 9.88 ns), because the framing LUTs are no longer held beside their registers.

Seeds 2 to 4 were placed with this floorplan, without routing, and all three passed both legalisations within 10 minutes. They were stopped in refinement, so they have no timing.

## Changes outside the floorplan

The remaining failures need RTL changes in units that this flow does not own:

| Path | Change |
|---|---|
| CFAR window bounds from the block 1 settings (11.39 ns) | each CFAR registers its own copy of `ref_cells`, `guard_cells` and the search limits at its input, kept apart (for example by a `keep` attribute, checked in the netlist) so that Yosys does not merge the eight copies, and derives its bounds from the copy. A setting then takes effect one dp_clk cycle later. |
| block 1 read data (12.36 to 12.81 ns in run 3, 10.26 ns with held CFARs) | the sequencer reads `left_counts` and `right_counts` from a registered copy taken every dp_clk cycle beside the sequencer, instead of from the counters in the two framings at opposite edges |
| FCO error limit (6.05 to 6.70 ns to adc_r_clk) | `ctl_top` drives `left_fco_error_limit` and `right_fco_error_limit` from one register. One register per side, kept apart in the same way, lets each sit beside its side. |
| block 2 channel address (5.53 to 8.53 ns to pt_clk) | the address and write data of each channel pass six LUT levels of the shared bus master before the pt_clk register. A ctl_clk register per channel on `hs_address` and `hs_wdata`, loaded before `hs_req` rises, makes the crossing register to register. |

## Utilisation

| Resource | Run 2 | Run 3 | Device | Run 3 share |
|---|---|---|---|---|
| LUT4 (as nextpnr counts before packing) | 53,756 | 53,772 | 83,640 | 64 % |
| TRELLIS_COMB | 57,323 | 57,347 | 83,640 | 69 % |
| TRELLIS_FF | 60,169 | 50,641 | 83,640 | 61 % |
| TRELLIS_RAMW | 235 | 235 | 10,455 | 2 % |
| DP16KD | 137 | 137 | 208 | 66 % |
| MULT18X18D | 96 | 96 | 156 | 62 % |

The placed cells by unit are taken from the names in each seed's placement dump and are the same on all four seeds. A LUT at a unit boundary can be counted with its neighbour, because of the naming noted above. The carry cells under "other" are the feed-in and feed-out cells that nextpnr adds to carry chains and names `$nextpnr_CCU2C_...`.

| Unit | TRELLIS_COMB | logic | carry | distributed RAM | TRELLIS_FF | RAMW | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| engines (8) | 27,833 | 18,273 | 9,560 | 0 | 26,849 | 0 | 64 | 96 |
| CFARs (8) | 13,463 | 8,613 | 3,842 | 672 | 16,434 | 168 | 16 | 0 |
| capture (2) | 3,128 | 1,976 | 900 | 168 | 2,204 | 42 | 0 | 0 |
| solve and calibration | 1,276 | 1,150 | 126 | 0 | 743 | 0 | 48 | 0 |
| framer and MAC | 2,031 | 1,579 | 314 | 92 | 1,061 | 23 | 8 | 0 |
| control | 5,188 | 4,004 | 1,172 | 8 | 2,798 | 2 | 1 | 0 |
| other | 4,428 | 756 | 3,672 | 0 | 552 | 0 | 0 | 0 |

## How nextpnr relates the clocks

Every clock of the design has its own FREQUENCY constraint in the LPF. nextpnr derives a constraint only for the two edge clocks (`Derived frequency constraint of 240.0 MHz for net left.phy.eclk`). It treats two clocks as related only when both are driven, through combinational cells, from one net, and on this design no pair of clocks is related. dp_clk and pt_clk come from CLKOP and CLKOS of PLL A, which are two nets, so nextpnr times no path between them against a period, and the same holds for mac_clk, mac_txc and ctl_clk on PLL B. Every crossing is reported only as a largest delay.

This was checked on a small design with PLL A's settings and a copy of CLKOP delayed by eight LUTs. With `--debug`, nextpnr lists no common driver for CLKOP and CLKOS, and lists CLKOP as the common driver of the two copies, which it then times against each other (`Max frequency for posedge chain[0] -> posedge chain[8]`). `timing_summary.py` prints, from each seed's log, the constraints, the derived ones, the pairs timed against a period (none on every seed) and the pairs reported only as a delay.

## Crossings

The summary takes every register output that a register of another clock reads from the detailed report, and bounds the largest routed delay of each clock pair at the 6 ns of the clocks section of the specification. Reset inputs are listed apart, because a reset crossing is bounded in destination cycles by its synchronizer. The worst path of each clock pair that nextpnr names is also listed, with the port it ends on. Because nextpnr names one path per pair, a path through logic over 6 ns hides the others of its pair, and the seed then fails.

| Register to register | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Bound |
|---|---|---|---|---|---|
| ctl_clk > adc_r_clk | 5.37 ns | 5.45 ns | 5.32 ns | 5.30 ns | 6 ns |
| ctl_clk > dp_clk | 4.40 ns | 4.38 ns | 4.39 ns | 4.39 ns | 6 ns |
| adc_r_clk > ctl_clk | 3.61 ns | 3.41 ns | 3.82 ns | 3.56 ns | 6 ns |
| every other pair | 0.96 to 3.24 ns | | | | 6 ns |

| Worst path of the pair | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Ends on |
|---|---|---|---|---|---|
| ctl_clk > adc_r_clk | 6.67 ns | 6.49 ns | 6.05 ns | 6.16 ns | data input |
| ctl_clk > pt_clk | 5.53 ns | 6.71 ns | 7.11 ns | 5.67 ns | data input |
| dp_clk > adc_r_clk | 6.45 ns | 6.86 ns | 6.89 ns | 6.68 ns | reset input |

Every seed fails the crossing check. The ctl_clk to adc_r_clk path starts at the FCO error limit in control beside the left capture and runs through the right side's compare. The specification needs no bound for this quasi-static level, but the register channel paths of the pair behind it are not visible. The ctl_clk to pt_clk path goes from the bus master through six LUT levels of the block 2 channel into a pt_clk register. The dp_clk to adc_r_clk path is the dp_clk reset into the reset synchronizer of the right sample FIFO.

## Hold

nextpnr 0.11 analyses hold within each clock and between clocks that it relates, from the same routed delays as setup. It prints `N Hold/min time violations (showing 10 worst paths)` and an error for each listed path only when there is one, and it then exits with an error. It does not repair hold. On the small design above, a path from the delayed copy of CLKOP back to CLKOP was reported (`ERROR: Hold/min time violation for path 'posedge chain[8]' -> 'posedge chain[0]'`, slack -6.90 ns), and `timing_summary.py` counted one violation and failed that seed. No seed of this run has a hold violation. Hold between unrelated clocks is not analysed and is left to the synchronizers.

## Placement picture

![Placement of seed 1](top-pnr-3.png)

Drawn by `make pnr` from the placement of seed 1 (`placement_dump.py`, `placement_picture.py`, `rsvg-convert`). The captures sit at both edges beside their banks. The CFARs fill the top right and the bottom of the die, away from their engines.

## Against runs 1 and 2

| Item | Run 1 | Run 2 | Run 3 |
|---|---|---|---|
| Commit of the netlist | 209c380 | 88a7057 | 46e4dcf |
| TRELLIS_FF | 59,652 | 60,169 | 50,641 |
| Floorplan | none | engine multipliers and RAMs in full bands | bands with spare sites, capture beside its bank |
| Seeds placed and routed | 1 of 4 | 1 of 4 | 4 of 4 |
| dp_clk, seed 1 | 66.63 MHz | 71.46 MHz | 78.06 MHz |
| dp_clk, best seed | 66.63 MHz | 71.46 MHz | 80.93 MHz |
| dp_clk worst path | right framing, 10.40 ns routing | right framing, 12.34 ns routing | block 1 register read, 11.34 ns routing |
| adc_r_clk, seed 1 | 166.72 MHz | 160.21 MHz | 116.25 MHz |
| Routing time, seed 1 | 2,050 s | 1,054 s | 1,479 s |
| Hold | not reported | not reported | analysed by nextpnr, no violation |
| dp_clk, seed 1, held CFARs | | | 87.79 MHz |

Holding the captures beside their banks removed the framing path and gained 9 % on dp_clk, but it moved the capture away from control and the sequencer. The block 5 channel and the strobe filter now cost adc_r_clk 44 MHz on seed 1, and three crossing paths to and from the right side exceed 6 ns.

## Not finished or not checked

- dp_clk fails on every seed, adc_r_clk on seeds 1 and 2 and mac_clk on seed 4, and every seed fails the crossing check, so `make pnr` fails and no bitstream exists.
- The paths behind the worst ctl_clk to adc_r_clk and ctl_clk to pt_clk paths are not checked.
- The floorplan with held CFARs was routed on seed 1 only.
- The pairing arbiters are not in the netlist.
- The phase of mac_txc against TXD and TX_CTL at the pins, and the calibration store on EBR row 22, as in run 2.
