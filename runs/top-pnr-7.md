# Top place and route, run 7

The first place and route of the whole design with the pairing unit, on the netlist that `make pnr WITH_PAIRING=1` synthesized and packed in a clean export of commit 4967aa7 (top-synth-4: 70,121 LUT4, 74,464 TRELLIS_COMB after packing, 89.0 %). The flow was that of the same commit: static placer, the floorplan of syn/top/floorplan.py, router1, seeds 1 to 4 side by side.

```
git archive 4967aa7 | tar -x -C tree
make BUILD=build pnr WITH_PAIRING=1
```

The machine that made this run was replaced before its logs were copied, so the figures below are those noted while the run was watched, and no report, picture or excerpt of it exists.

## Result

No seed routed.

| Seed | Placement | Routing |
|---|---|---|
| 1 | no output for about 67 min in `Strict legalising 73530 cells`, stopped | none |
| 2 | placed, annealing 815 to 914 s for seeds 2 to 4 | router1: about 7,600 of 329,661 arcs in 12 min, stopped |
| 3 | placed | router1, as seed 2, stopped |
| 4 | placed | router1, as seed 2, stopped |

Router1 ripped up about half of every batch of arcs that it routed, so at that rate the routing would not have ended within days. The placements of seeds 2 to 4 were then routed again with router2 (the same nextpnr command with `--router router2`). None converged: the overused wires fell from about 114,000 in the first iteration to about 39,000 by iteration 6 and rose again to about 58,000 by iteration 12, when the runs were stopped.

The placer's estimates for seed 2 were, in MHz:

| dp_clk | pt_clk | mac_clk | adc_l_clk | adc_r_clk | ctl_clk |
|---|---|---|---|---|---|
| 66.45 | 71.12 | 101.6 | 90.2 | 132.6 | 77.7 |

## Fixes that followed

The flow now routes with router2 (d297e3a). Seed 1 shows that the legaliser stall of run 4 can still occur with the floorplan of 5c585ec, so `pnr.sh` now stops a seed after `STALL_MINUTES` without output (ec838a8). The congestion itself is taken up in run 8.

## Not checked

Hold, the clock relations and the crossings, because no seed routed. The placement was not drawn.
