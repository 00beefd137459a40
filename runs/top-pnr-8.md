# Top place and route, run 8

Diagnostic runs on the whole design with the pairing unit at 65f14e5, whose RTL differs from 4967aa7 (run 7) by the settings fix of b01f931. `make synth WITH_PAIRING=1` gave 69,547 LUT4 equivalents, and the pack 74,018 TRELLIS_COMB (88.5 %). Each run is one nextpnr-ecp5 0.11.1 command with router2, `--threads 2` and `--router2-heatmap`, started side by side:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json bamburgh_top.json --lpf rtl/top/bamburgh.lpf \
    [--pre-place syn/top/floorplan.py] --placer static|heap --router router2 --threads 2 --seed N \
    --router2-heatmap heat --report report.json --detailed-timing-report
```

## Result

No run routed.

| Run | Placer | Floorplan | Seed | Outcome |
|---|---|---|---|---|
| e1 | static | yes | 2 | no output for 34 min in `Strict legalising 72518 cells`, stopped |
| e2 | static | no | 1 | placed, router2 stopped at iteration 9 |
| e5 | static | no | 2 | placed, router2 stopped at iteration 12 |
| e3, e6 | HeAP | no | 1 | `Unable to find legal placement for cell 'ctl_reset_sync.chain_TRELLIS_FF_Q_1' of type 'TRELLIS_FF' after 10001 attempts` |
| e4, e7 | HeAP | yes | 1 | the same error for `control.regs.read_hold[0]_TRELLIS_FF_Q_14` |

HeAP stops in its strict legalisation whatever `--placer-heap-cell-placement-timeout` says (500 and 1 were tried, and the attempt count stayed at 10,001), so HeAP is not usable on this design. Without the floorplan the static placer legalised both seeds, at wire lengths of 945,118 (seed 1) and 913,400 (seed 2) after annealing. The placer's estimates for e5 were dp_clk 60.62, pt_clk 67.69, mac_clk 136.44, adc_l_clk 106.06, adc_r_clk 117.29 and ctl_clk 86.94 MHz.

Router2 did not converge on either placement. The overused wires fell for four or five iterations and then rose:

| Iteration | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 12 |
|---|---|---|---|---|---|---|---|---|---|---|
| e2 | 125,704 | 91,445 | 77,383 | 72,073 | 72,557 | 75,691 | 80,061 | 86,428 | 92,669 | |
| e5 | 122,932 | 86,904 | 70,622 | 64,583 | 63,562 | 65,824 | 70,417 | 76,400 | 82,885 | 106,132 |

## Where the congestion is

The heatmap of e5 at iteration 4 shows congestion over the whole die, highest in the centre columns, with no single hot spot. By wire type most overused wires are the short ones (V02 about 16,000, H02 about 8,200, H06 about 10,200, V06 about 4,700, and the tile-local wires about 13,400). Counted by the unit of each congested net, the engines take 40 % of the congestion, the pairing unit 27 %, the CFARs 11 %, and the solve, control, framer and capture the rest. The three most congested single nets were:

```
525 $PACKER_VCC_NET
466 domain_reset[1]
402 $PACKER_GND_NET
```

The constant nets lead the list because the packer had added 1,095 carry feed-in cells whose LUT input carries the constant carry-in of an adder, together with a feed-out cell behind every one of the 1,116 chains, 4,464 logic cells in all (top-synth-5). These cells take 5.3 % of the die without doing any work.

## Fix that followed

The carry map of cca29e9 (top-synth-5) removes all but 120 of the added cells and the constant feeds, which takes the packed design to 71,009 logic cells (84.9 %). Run 9 places and routes that netlist.

## Not checked

No timing, hold or crossing figure, because nothing routed. The floorplanned seed 2 stalled again in the legaliser, as seed 1 did in run 7, so the stall of runs 2 and 4 is not fully cured by the cluster rule of 5c585ec at this fill.
