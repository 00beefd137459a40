# Top synthesis, run 4

The whole design with the pairing unit now fits the LFE5U-85F. The netlist is the one that `make pnr WITH_PAIRING=1` synthesized and packed in a clean export of commit 4967aa7, ahead of the place and route of top-pnr-6.

```
git archive 4967aa7 | tar -x -C tree
make BUILD=build pnr WITH_PAIRING=1        # synth.sh, pack.sh, then the seeds
```

Synthesis and pack took about 16 min on a machine with a load average near 10.

## Results

LUT4 counts a CCU2C as two and a TRELLIS_DPR16X4 as six, as nextpnr does before packing. Block RAM counts DP16KD and PDPW16KD together.

| Resource | Run 3 (7610842) | Run 4 (4967aa7) | Device | Run 4 share |
|---|---|---|---|---|
| LUT4 | 101,312 | 70,121 | 83,640 | 83.8 % |
| TRELLIS_COMB after pack | not packed | 74,464 | 83,640 | 89.0 % |
| TRELLIS_FF | 55,964 | 54,827 | 83,640 | 65.6 % |
| block RAM | 175 | 189 | 208 | 90.9 % |
| MULT18X18D | 105 | 134 | 156 | 85.9 % |

```
LUT4             70121 /  83640   83.8 %
TRELLIS_COMB     74464 /  83640   89.0 %
DP16KD             189 /    208   90.9 %
MULT18X18D         134 /    156   85.9 %
```

The netlist holds 44,333 LUT4, 9,243 CCU2C, 1,217 TRELLIS_DPR16X4, 109 DP16KD and 80 PDPW16KD.

## Where the 31,000 LUT4 went

Every unit was reduced at the same time, each in its own out-of-context runs. The figures below are those runs' own, in LUT4 equivalents, and they need not add up to the flattened whole.

| Unit | Count | Before | After | Record |
|---|---|---|---|---|
| pairing engine, two beams | 4 | 4,886 | 3,637 | pair-engine-ooc-3 to -7 |
| arbiter without its engines | 2 | 11,944 | about 6,470 | pair-ooc-16 |
| pair_top's own logic | 1 | 2,614 | 1,072 | pair-ooc-top-1 |
| FFT engine | 8 | 3,557 | 2,522 | fft-ooc-5 to -7 |
| CFAR (LUT4 and carry only) | 8 | 1,106 | 898 | cfar-ooc-6 |
| capture side | 2 | 1,649 | 1,159 | capture-ooc-2 |
| control | 1 | 4,074 | 3,441 | ctl-ooc-3 |
| solve with its calibration store | 1 | 4,257 | 3,189 | backend-ooc-3 |
| frame path | 1 | 3,679 | 2,434 | frame-ooc-1 to -3 |

The arbiters use one comparator bank each instead of two, which the pairing budget of 560 cycles pays for (design review row K). The CFARs now form their threshold in three MULT18X18D each and the solve uses 13, so the multiplier count rose by 29. The block RAM count rose by 14, for the engines' link and cell tables, the candidate FIFOs and the claim copies.

## Compares in LUTs

With the stock flow the design of 658d85c synthesized to 71,689 LUT4 but packed into 77,612 TRELLIS_COMB (92.8 %). nextpnr adds a carry cell to a chain whose carry out drives logic, and every magnitude compare that Yosys puts on a carry chain has such an output. The synthesis script now maps the `$lt`, `$le`, `$gt` and `$ge` cells to logic before `alumacc` turns them into carry chains (4967aa7). On 658d85c:

| Flow | LUT4 | TRELLIS_COMB after pack |
|---|---|---|
| stock `synth_ecp5 -nowidelut` | 71,689 | 77,612 |
| compares mapped to logic | 71,035 | 75,394 |

The same change took one pairing arbiter with its engines from 16,490 to 15,679 TRELLIS_COMB. Mapping every ALU of up to 10 bits to logic instead gave 15,789, and of up to 20 bits 15,980, because adders are cheaper on the carry chain. The unit out-of-context scripts keep the stock flow, so their figures are not reduced in this way.

## Not checked

The effect of the compare mapping on timing was not measured apart from the routed run that follows. The out-of-context figures of the units come from different commits, each named in its record.
