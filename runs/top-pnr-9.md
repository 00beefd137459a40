# Top place and route, run 9

The whole design with the pairing unit, on the netlist that `make synth WITH_PAIRING=1` wrote from the tree of cca29e9 (carry map, 71,009 TRELLIS_COMB after packing, 84.9 %, top-synth-5). The four seeds ran through `syn/top/pnr.sh` as `make pnr` calls it (static placer, the floorplan of syn/top/floorplan.py, router2 on two threads), side by side on a 15-core machine with other runs:

```
make synth WITH_PAIRING=1
SEEDS="1 2 3 4" TOP_OUT=build/top-full syn/top/pnr.sh
```

Three single runs of the same netlist were made beside them with the nextpnr command of `pnr.sh` and one change each.

## Result

No seed routed. Every seed legalised with the floorplan this time, the annealing took 466 to 624 s, and router2 was stopped when its overused wires had risen for five iterations:

| Seed | Wire length after annealing | Overused wires, iterations 1 to 12 |
|---|---|---|
| 1 | 737,250 | 112,377, 73,809, 53,948, 44,174, 39,576, 37,800, 37,877, 39,263, 42,424, 45,662, 49,671, 54,418 |
| 2 | 729,350 | 111,542, 73,131, 53,288, 43,478, 38,894, 37,144, 36,705, 38,059, 40,492, 43,776, 47,904, 52,989 |
| 3 | 728,472 | 111,232, 73,491, 53,434, 43,816, 39,324, 37,230, 37,257, 38,652, 41,491, 45,001, 49,339, 53,815 |
| 4 | 730,431 | 111,619, 73,367, 53,119, 43,223, 38,473, 36,393, 35,967, 36,378, 38,615, 41,748, 45,614, 49,907 |

Against run 7 on the netlist without the carry map, the best iteration improved from about 39,000 to 36,000 overused wires, and the turn came one iteration later. The summary of `pnr.sh` failed every seed with `seedN.log has no routed result`.

| Run | Change against pnr.sh | Outcome |
|---|---|---|
| c5 | no floorplan, seed 1 | annealing to 979,554, then 126,095, 95,093, 82,052, 78,987 overused wires in iterations 1 to 4, stopped |
| r1 | `--no-tmdriv`, seed 1 | annealing to 708,085, then 110,855, 67,797, 47,568, 36,920, 32,897, 31,187, 31,130, 32,488, 35,291, 38,822 |
| r2 | placed with `--no-route --write`, then routed from the written netlist with `--no-tmdriv` | the second run stops in the packer on its own netlist: `Assertion failure: bel != BelId() (ecp5/pack.cc:2558)` |

Without timing weights (r1) router2 reached its lowest overuse of any run, 31,130 wires at iteration 7, and turned up there too. Timing-driven costs are therefore not the cause. At iteration 6 of r1 the router held 1.56 million wires. At iteration 4 of run 8 (e5) about three quarters of the length-2 wires and two thirds of the length-6 wires of the device carried a net, and by the placement of seed 1 the wire length of the nets is short on average in every unit (engines 5.1, pairing 4.4 tiles per net), so the demand is spread over the whole die rather than drawn by long nets.

Two more runs, started after the four seeds had turned, used router2's alternate weights (`--router2-alt-weights`). x3 is seed 3 with its placement unchanged, so it differs from seed 3 above only in the weights. x1 is seed 2 with `--no-tmdriv` as well. Neither turned upwards, but both levelled off far from zero:

| Run | Overused wires by iteration |
|---|---|
| x3, seed 3 | 68,294 at 1, 42,290 at 5, 36,135 at 10, 33,324 at 16, 31,662 at 19, 31,904 at 22 |
| x1, seed 2 without timing weights | 64,902 at 1, 33,458 at 5, 26,780 at 10, 24,114 at 18, 22,368 at 26, 21,874 at 33, 22,246 at 36 |

At the plateau of x1 (iteration 37) 83 % of the remaining congestion lies in rows 18 to 72, the bands of the engines and CFARs around DSP rows 34 and 58 and EBR rows 46 and 70, while the rows above and below, which hold most of the pairing unit, are light. By the unit of each congested net the engines take 42 %, the pairing unit 27 % (its 6,321 cells inside the band and the nets that cross it) and the CFARs 12 %. Both parts hold about 85 % of their logic sites in use (40,776 cells in rows 18 to 72 and 30,233 outside them on seed 1), so the band is congested by the wiring of the engines and their multipliers rather than by a higher fill. The top single nets are still the dp_clk and pt_clk resets and the constant nets of the DSP and block RAM inputs:

```
164 domain_reset[1]
144 $PACKER_VCC_NET
139 $PACKER_GND_NET
111 domain_reset[2]
 98 paired.pairing.arbiters[1].arbiter.pass_step[4]
```

`pnr.sh` now routes with the alternate weights, because they gave the lowest overuse with timing weights, 31,662 against 35,967 for the best seed with the default weights.

## Placer estimates

MHz after placement, before routing, with the constraint of each clock:

| Seed | dp_clk (120) | pt_clk (90) | mac_clk (125) | adc_l_clk (120) | adc_r_clk (120) | ctl_clk (50) |
|---|---|---|---|---|---|---|
| 1 | 63.62 | 66.56 | 105.75 | 87.80 | 112.31 | 82.49 |
| 2 | 63.12 | 60.92 | 108.90 | 90.26 | 111.53 | 85.43 |
| 3 | 64.07 | 61.52 | 119.90 | 96.18 | 151.29 | 74.53 |
| 4 | 66.90 | 68.17 | 119.02 | 82.42 | 137.04 | 80.44 |
| r1 | 40.04 | 55.61 | 71.00 | 113.75 | 65.06 | 50.17 |

## Utilisation by unit

Placement of seed 1, counted by the instance path of each cell. The plan counts LUT4 per unit, which a TRELLIS_COMB cell holds one of, except that a carry cell holds one bit and a distributed RAM takes six cells for four LUTs.

| Unit | Plan LUT4 | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | Plan EBR | EBR | Plan MULT18X18D | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| FFT engines (8) | 30,400 | 20,003 | 16,241 | 88 | 64 | 64 | 96 | 96 |
| CFARs (8) | 7,200 | 11,112 | 5,795 | 432 | 16 | 16 | 0 | 24 |
| capture (2) | 2,400 | 2,465 | 2,350 | 42 | 0 | 0 | 0 | 0 |
| pairing | 5,000 | 28,005 | 20,318 | 567 | 8 | 47 | 4 | 1 |
| solve and calibration store | 4,100 | 2,830 | 4,698 | 0 | 52 | 52 | 12 | 13 |
| framer and MAC | 2,500 | 2,862 | 1,927 | 50 | 8 | 8 | 0 | 0 |
| control | 1,800 | 3,526 | 3,636 | 38 | 2 | 2 | 0 | 0 |
| top level and carry cells added by the packer | | 206 | 96 | 0 | | 0 | | 0 |
| all | 53,400 | 71,009 | 55,061 | 1,217 | 150 | 189 | 112 | 134 |
| device | | 83,640 | 83,640 | 10,455 | | 208 | | 156 |

The pairing unit takes 28,005 logic cells against 5,000 LUT4 in the plan, and is the one unit far over its share. The other units together take 43,004 cells against the 48,400 of their plan.

## Clocks and crossings

nextpnr takes each PLL output as an independent clock at the frequency that the LPF gives its net. It derives only the edge clocks of the two capture sides (240 MHz) and the 25 MHz input of both PLLs, and relates no two PLL outputs, so every path between them is reported as a cross-domain maximum delay and never checked against a period. In the placement estimate of seed 1 the largest such delays were 9.85 ns from dp_clk to adc_r_clk, 8.36 ns from ctl_clk to adc_l_clk and 6.69 ns from dp_clk to pt_clk. No crossing, hold or routed delay exists for this netlist.

## Placement

Seed 1, one colour per unit (runs/top-pnr-9.png). The pairing unit fills the rows above and below the engine bands and the free sites between them.

![placement of seed 1](top-pnr-9.png)

## Not checked

Fmax after routing, hold, the crossing bounds and the bitstream, because no seed routed. Router2 with its default weights was stopped after 12 to 13 iterations, so a turn after many more iterations was not ruled out, though every such run in runs 7 to 9 rose steadily once it had turned. The runs with the alternate weights were still running when this record was written.
