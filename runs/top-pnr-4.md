# Top place and route, run 4

The fourth whole-design place and route, on the netlist of commit e70c8f1 with the floorplan and flow of top-pnr-3. The netlist has the reduced FFT engines, CFARs and control, the per-CFAR copy of the window settings (8f81c17), the registered framing counts of the sequencer (ec1462d) and one FCO error limit register per side (c227553). The registered register-channel fields (8ee789f) came later and are not in it. It is built with `WITH_PAIRING=0`, like runs 1 to 3.

```
git archive e70c8f1 | tar -x -C tree
make SEEDS="1 2" pnr
```

## Result

Neither seed placed. Synthesis gave 49,227 LUT4 and 29,024 flip-flops (52,438 TRELLIS_COMB after packing, 62 %), and the floorplan script reported every region well inside its limit (CFAR regions about 7 % of their logic sites, the fullest multiplier band 12 of 14 sites). Both seeds then passed the global placement and the legalisation of the 331 multipliers, block RAMs and global cells within five minutes, and stayed in the legalisation of the logic cells:

```
Info: HPWL after legalise: 398411.500000 (delta: 25376.375000)
Info: Strict legalising 42966 cells...
```

They printed nothing more for 50 minutes and were stopped by hand. The make target then failed on the missing placement dump of seed 1.

The same netlist was placed once more on seed 1 without the floorplan (`--pre-place` left out, `--no-route`). It passed both legalisations and was in the annealing refinement ten minutes after its start, at a wire length of 514,253 against 398,411 for the floorplanned seeds before their stall.

| Seed | Floorplan | Logic legalisation |
|---|---|---|
| 1 | top-pnr-3 | not finished after 50 min, stopped |
| 2 | top-pnr-3 | not finished after 50 min, stopped |
| 1 | none | finished, refinement reached within 10 min |

## Cause and next step

This is the stall of run 2 again. top-pnr-3 traced it to the static legaliser, which searches without limit for a cell that has no legal window left and never rips up a placed cluster. There the full engine bands were the likely trigger, and the bands now keep spare sites. On this netlist the floorplan is the trigger again although no region is near full, so fill alone does not explain it. The cells that changed since run 3 are the CFARs (distributed RAM delay lines, the block RAM halves and the 30 setting flip-flops, all held in the CFAR regions) and the FFT engines (registers now inside the MULT18X18D and the PDPW16KD). A run with the CFAR regions left out, and one with the capture regions left out, would separate the two, and a placement with nextpnr's debug output would name the cell being searched for.

## Not checked

No timing, hold or crossing figure exists for this netlist, and the RTL changes of top-pnr-3 are therefore not measured. The placement without the floorplan was not routed.
