# Top synthesis, run 3

The whole design of commit 7610842 was synthesized twice from a clean export, once with the pairing unit (`TOP_PARAMETERS=` as `make pack-full` does) and once without it (`WITH_PAIRING=0`, as CI does). The pairing unit is the rebuilt one with two two-beam engines per arbiter, and the FFT engines, CFARs and control are their reduced versions (fft-ooc-4, cfar-ooc-5, ctl-ooc-2).

```
git archive 7610842 | tar -x -C tree
TOP_OUT=out  TOP_PARAMETERS= syn/top/synth.sh
TOP_OUT=out0 syn/top/synth.sh
```

## Results

LUT4 counts a CCU2C as two and a TRELLIS_DPR16X4 as six, as nextpnr does. Block RAM counts DP16KD and PDPW16KD together.

| Resource | Without pairing | With pairing | Difference | Device | With pairing, share |
|---|---|---|---|---|---|
| LUT4 | 49,201 | 101,312 | 52,111 | 83,640 | 121.1 % |
| TRELLIS_FF | 28,584 | 55,964 | 27,380 | 83,640 | 66.9 % |
| block RAM | 138 | 175 | 37 | 208 | 84.1 % |
| MULT18X18D | 96 | 105 | 9 | 156 | 67.3 % |

```
LUT4            101312 /  83640  121.1 %
TRELLIS_FF       55964 /  83640   66.9 %
design does not fit the LFE5U-85F: LUT4
```

Synthesis with the pairing unit took 18 min 31 s.

The design does not fit. Against top-synth-2 the part without pairing fell from 53,617 to 49,201 LUT4 and from 59,635 to 28,584 flip-flops, and the pairing unit fell from about 141,000 LUT4 (two arbiters of 69,419 logic cells in pair-ooc-14) to 52,111. To fit at a fill that the static placer has legalised before (about 90 %), the whole design must come down by about 26,000 LUT4.

## What the difference holds

The difference is more than the pairing unit. With `WITH_PAIRING=0` the pair input of the solve is tied idle, so synthesis removes most of the solve, the calibration read path and the framer behind it. Out of context the solve with its store takes 4,161 LUT4 and 4,904 flip-flops (backend-ooc-1), while the placed run 3 of the top without pairing shows 1,276 logic cells and 743 flip-flops for it (top-pnr-3). The out-of-context synthesis of one arbiter on the same export (`TOP=pair_arbiter syn/pair/ooc.sh`, which keeps the hierarchy for its statistics) gives the parts below. Its placement, seeds 1 and 2, reached 102.27 and 98.38 MHz against 120 MHz.

| Part | LUT4 | Count | Total |
|---|---|---|---|
| engine, two beams | 4,886 | 4 | 19,544 |
| boundary bank | 2,841 | 4 | 11,364 |
| explain unit | 341 | 4 | 1,364 |
| arbiter without its parts | 5,589 | 2 | 11,178 |
| two arbiters | | | 43,450 |

The rest, about 8,700 LUT4, is the candidate FIFOs, the candidate merge, the pixel record FIFO and the registers of pair_top, and the part of the solve and framer that the idle input removes.

## Not checked

Neither netlist was packed or placed here. The per-part figures come from the out-of-context synthesis of one arbiter, which keeps the hierarchy, and the whole-design synthesis flattens, so the two need not add up exactly.
