# Top place and route, run 5

The fifth whole-design place and route, on the netlist that `make synth` wrote in a clean export of commit 255a11e. It is built with `WITH_PAIRING=0` like runs 1 to 4, and it contains the registered register-channel fields (8ee789f), which run 4 did not have. Synthesis gave 49,194 LUT4 and 29,157 flip-flops (52,405 TRELLIS_COMB after packing, 62 %) in 5 min 4 s. Two floorplans were placed and routed on seeds 1 and 2: that of commit 07c68b3, which fixes the stall of run 4, and that of commit 5c585ec, which also holds CFAR cells by their source line. The pairing section of db5de2c changes nothing on this netlist.

```
git archive 255a11e | tar -x -C tree
make BUILD=build/flow synth
SEEDS=1 TOP_OUT=build/flow/top syn/top/pnr.sh          # each seed in its own folder, two at a time
```

## Cause of the stall in run 4

The packer makes one cluster of every carry chain, of every LUT RAM with its write-port slice, and of every register with the LUT, carry or RAM cell that drives its data input in the same slice (`SD` = 1). The strict legaliser of the static placer puts a cluster only at an anchor where every member lies inside its own region. It never rips up a placed cluster, and its search for one cell has no limit, because only the cells taken from its queue are counted. The floorplan of run 4 held carry cells and registers by name, one cell at a time.

Yosys names a register after a net that it drives. Each CFAR has two 16-bit counters of dropped lists and spectra (`lists_next`, `spectra_next`), and their bits also feed the block 1 read multiplexer, where the nets of all eight CFARs meet. Some bits of beam 0's counter were therefore named after beams 1 and 3:

```
beams[1].detector.lists_next_CCU2C_S1_2_B1_TRELLIS_FF_Q_1
    DI beams[0].detector.lists_next[3] driver beams[0].detector.lists_next_CCU2C_S1_2$CCU2_COMB1
beams[3].detector.lists_next_CCU2C_S1_B0_LUT4_C_Z_TRELLIS_FF_Q
    DI beams[0].detector.lists_next[12] driver beams[0].detector.lists_next_CCU2C_S1$CCU2_COMB0
```

The clusters were rebuilt from the packed netlist (carry nets from FCO to FCI, LUT RAM cell names, registers with `SD` = 1 joined to the driver of DI) and compared with the regions of the run 4 floorplan. 15 of the 16 counter clusters (37 cells each: 11 CCU2C and 15 registers) had members in two to four CFAR regions. In 14 of them the regions lie on both sides of the DSP rows (rows 2 to 33 and rows 59 to 93), so no legal place exists and the legaliser searches without end. The fifteenth (beams 2 and 3) fits only in the four columns that the two regions share. Fill had nothing to do with it, which is why run 4 saw every region nearly empty.

The same netlist was placed on seed 1 without routing, once with the floorplan of run 4 and once with the fix:

| Floorplan | Seed 1, logic legalisation |
|---|---|
| run 4, cells held by their own names | `Strict legalising 43064 cells...` 3.5 min after the start, then no output for 16 min, stopped |
| clusters held as one (07c68b3) | passed within 7.5 min of the start, refinement reached |

```
Info: Strict legalising 43064 cells...
Info: HPWL after legalise: 418253.000000 (delta: 27290.593750)
Info: Running simulated annealing placer for refinement.
```

## Fix and checks

`floorplan.py` builds the clusters in the same way before it holds anything. Each cluster takes the region that most of its members ask for (ADC clock or capture name, CFAR name for registers, carry cells and LUT RAM), and every member is held there, including a plain LUT in a held register's slice. On this netlist 82 logic cells follow their cluster into another region. The fill figures now count the paired LUTs.

The floorplan then stops when the regions of a cluster have no common part, or when the common part is narrower than the cluster's carry chain (eight carry LUTs per tile, along the row). This runs in `make floorplan-check`, which is in CI, and before every placement. It was seen to fail on the run 4 rule (each cell held by its own name) applied to this netlist:

```
RuntimeError: floorplan: 14 clusters fit no single place: beams[0].detector.lists_next_CCU2C_S1$CCU2_COMB0 (37 cells in beam0_detector, beam1_detector, beam3_detector); ...
```

A stall of another kind would still hold `make pnr` for good, so `pnr.sh` now stops a seed whose log stays unchanged for `STALL_MINUTES` (30 by default), and the summary fails it. The logic legalisation, the longest silent phase of the seeds above, lasted under 4 minutes. With `STALL_MINUTES=1` on the CI netlist of f58f6a3 the script stopped seed 1 in its refinement and reported:

```
   1     none  stopped after 1 min without output  FAIL
seed 1 was not placed, so no placement picture
```

The routed seeds of 07c68b3 showed a second effect of the names. Block 1's event counters and read registers in the top level (`engine_events`, `block1_local`) carry CFAR names too, so they were held in the CFAR regions at both edges, and the worst dp_clk path ran from (92,60) to (34,21) and back, 9.86 ns of routing in 10.97 ns. Yosys keeps the RTL source line of a register or adder in its `src` attribute, and of the cells named `beams[3].detector.`, 77 registers and 96 carry LUTs came from `rtl/top/bamburgh_top.sv` and 4 registers from `rtl/fft/fft_engine.sv`. Since 5c585ec a cell is held by name only when its source line, where one was kept, lies in the unit's own folder (`rtl/cfar/` or `rtl/capture/`, and `rtl/common/`). Every CFAR region now holds the same 878 TRELLIS_COMB, 705 TRELLIS_FF and 43 TRELLIS_RAMW.

| Region | Run 4 rule | Clusters (07c68b3) | Clusters and sources (5c585ec) |
|---|---|---|---|
| CFAR region, TRELLIS_COMB | 622 to 718 | 882 to 1,074 | 878 |
| CFAR region, TRELLIS_FF | 714 to 795 | 710 to 782 | 705 |
| left capture, TRELLIS_COMB | 608 | 1,124 | 1,055 |
| right capture, TRELLIS_COMB | 552 | 1,015 | 1,015 |

## Routed timing

All four seeds placed and routed. Frequencies are in MHz. Run 3 is seed 1 with held CFARs on the netlist of 46e4dcf, without the RTL changes 8f81c17, ec1462d, c227553 and 8ee789f, so the gain against it is partly theirs.

| | Run 3, seed 1 | 07c68b3, seed 1 | 07c68b3, seed 2 | 5c585ec, seed 1 | 5c585ec, seed 2 |
|---|---|---|---|---|---|
| dp_clk (120) | 87.79 | 91.14 | 96.06 | 116.14 | 120.67 |
| pt_clk (90) | 131.23 | 136.84 | 132.93 | 128.67 | 131.82 |
| mac_clk (125) | 150.99 | 144.55 | 157.68 | 163.53 | 141.42 |
| adc_l_clk (120) | 171.53 | 192.68 | 188.36 | 200.36 | 173.79 |
| adc_r_clk (120) | 159.90 | 190.91 | 183.65 | 178.86 | 157.58 |
| ctl_clk (50) | 89.55 | 108.54 | 112.61 | 121.24 | 118.78 |
| dp_clk endpoints over the period | 243 | 49 | 92 | 3 | 0 |
| worst crossing path to a data input | 8.53 ns | 5.40 ns | 5.28 ns | 5.11 ns | 5.36 ns |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| placement, routing | routing 1,039 s | 11.7 min, 842 s | 16.5 min, 836 s | 14.9 min, 929 s | 16.2 min, 1,735 s |

Seed 2 of 5c585ec meets every clock, dp_clk by 0.67 MHz, with no hold violation, and `pnr.sh` passes it. On every other seed only dp_clk fails. Every crossing is within the 6 ns bound of the specification on every seed of run 5, also the worst path of each clock pair through logic, so the crossing check passes. The largest delay into a reset input is 5.84 ns (dp_clk to adc_r_clk, seed 1 of 5c585ec). The three dp_clk endpoints left on seed 1 of 5c585ec are in the register channel of block 1. The path starts at a register of the channel, runs through LUTs named after the sequencer at (110,51), beside the right capture region, and back to the channel at (69,47), with 1.48 ns of logic and 7.14 ns of routing in 8.61 ns:

```
Info:    routing  2.49  4.31 Net sequencer.last_number_LUT4_B_Z_LUT4_Z_1_D_LUT4_Z_D[1] (58,50) -> (110,51)
Info:    routing  2.50  7.82 Net sequencer.glitch_counter.lowest_..._LUT4_Z_D[1] (110,51) -> (69,47)
Info: 1.48 ns logic, 7.14 ns routing
```

No seed before this one met every clock. The netlist has no pairing unit and its solve and framer are mostly removed, so the result signs nothing off, and one passing seed of two is not the committed seed that a release needs.

![Placement of seed 1 with the floorplan of 5c585ec](top-pnr-5.png)

## Pairing unit

The whole design of commit 80031b6 (`make synth WITH_PAIRING=1`, 16 min 54 s) has 78,725 LUT4 (94.1 %), 189 block RAMs and 134 multipliers, so synthesis accepts it. Packing makes 84,748 TRELLIS_COMB of it (101.3 %), 7.7 % more than the LUT4 count, and the pack check refuses it. The pairing unit holds 47 block RAMs (10 in each of its four engines, 2 claim copies in each arbiter, and the cosine table and the two candidate FIFOs in `pair_top`) and one MULT18X18D in `pair_top`.

The regions were sized for the scale that the whole design must reach, about 72,000 LUT4. Scaling top-synth-3 by 72,000 / 101,312 = 0.71 gives the pairing unit about 37,000 LUT4 and one arbiter with its engines about 15,400 (43,450 for both before scaling), or 16,500 TRELLIS_COMB with the packing overhead. Held at the 70 % fill limit, one arbiter would need 23,600 LUT sites (2,950 of the 10,455 slice tiles), and the two arbiters 56 % of the die, over every engine band and CFAR region, with the design as a whole at 92 % of the TRELLIS_COMB sites. The pairing logic is therefore left to the placer, and only the engines' block RAMs are held. They go on EBR row 82, each arbiter in its own half (columns 0 to 64 and 60 to 125), so that the two arbiters meet in the centre for the exchange across beams 3 and 4. Row 22 is left to the calibration store.

| EBR row | Held | Sites | Left |
|---|---|---|---|
| 70 | engines of beams 0, 1, 4 and 5, 32 | 52 | 12 to 20 |
| 46 | engines of beams 2, 3, 6 and 7, 32 | 52 | 20 |
| 82 | pairing engines 40 (20 of 28 sites in the left half, 20 of 27 in the right), upper-band CFARs up to 8 (they may use row 70 instead) | 52 | 4 to 12 |
| 22 | lower-band CFARs, 8 | 52 | 44 |

The 69 block RAMs that are not held (calibration store 48, frame ring 8, solve 4, arbiter claim copies 4, `pair_top` 3, control 2) meet the 88 sites left, 19 more than they need. The calibration store does not fit on row 22 beside the 8 CFAR block RAMs (56 on 52 sites), so some of its RAMs are placed on other rows. The 38 multipliers that are not held (CFARs 24, solve 13, `pair_top` 1) meet DSP row 10 (52 sites) and the 4 spare sites of rows 34 and 58.

The floorplan check accepts the whole netlist of 80031b6. It was run with the command of `make floorplan-check` on that netlist, because the target stops at the fit checks first:

```
floorplan: 94 logic cells follow their cluster into another region
floorplan: pairing unit 47 DP16KD, 1 MULT18X18D
floorplan: arbiter0_memories  DP16KD          20 of    28 sites ( 71.4 %)
floorplan: arbiter1_memories  DP16KD          20 of    27 sites ( 74.1 %)
```

The first pairing floorplan (07c68b3) expected 8 block RAMs per engine and held them in columns 22 to 64 and 60 to 103. It passed on the whole netlist of 255a11e, where the engines had 8. With its columns, the netlist of 80031b6 fails the spare-site check, which is why db5de2c widened the columns and asks only for one nonzero count in all four engines:

```
RuntimeError: floorplan: row 82 columns 22 to 64: 20 DP16KD on 20 sites, no spare site; ...
```

With the engine instances renamed in the pattern, the floorplan stops with `pairing engines hold 0, 0, 0, 0 block RAMs, not one count for all`.

## Whole design in `make pnr`

`make pnr WITH_PAIRING=1` synthesizes without `-G WITH_PAIRING=0` into `build/top-full`, packs, checks the fit, and only then starts the seeds. Without the variable it builds the CI netlist in `build/top` as before. `synth`, `pack`, `floorplan-check`, `pnr-report` and `bitstream` take the same variable, and `synth-full` and `pack-full` call `synth` and `pack` with it. The pack step is new in `make pnr` for both netlists, so that a netlist that does not fit stops in minutes instead of in the placer. In a clean export of fdc9cdb, `make pnr WITH_PAIRING=1` stopped at the synthesis check (88,763 LUT4, 106.1 %) after 18 min 34 s. On the netlist of 80031b6 synthesis passes, and `syn/top/pack.sh`, run alone on it, stops on TRELLIS_COMB (101.3 %).

## Not checked

- The whole design was neither placed nor routed, because no netlist of it fits after packing. The pairing floorplan is checked for names, counts and sites only, and nothing is known of its timing or of how the static placer legalises a design at over 90 % fill.
- The upper-band CFARs of 80031b6 hold 3 multipliers each, but their regions (rows 59 to 93) contain no DSP row, and the engines leave row 58 four spare sites. Their 12 multipliers will be placed on rows 34 or 10, far from their logic.
- dp_clk fails on seed 1 of every floorplan, so `make pnr` with its committed seed 1 would fail, and no bitstream was packed.
- Seeds 3 and 4 were not run, and only the CI netlist was routed.
- The phase of mac_txc against TXD and TX_CTL at the pins, as in earlier runs.
