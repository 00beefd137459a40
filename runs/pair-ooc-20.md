# Pairing unit out of context, run 20

One arbiter (`TOP=pair_arbiter`, left side) and `pair_top` were synthesized
and placed with `syn/pair/ooc.sh` on the integrated tree, router2, seeds 1
and 2 side by side, 120 MHz on pt_clk and 160 MHz on dp_clk, the same
script and aims as runs 16 to 19. 0b762e5 merges the keep rule and parked
list ends of the list intake (system-11, pair-tb-2), the Cross claim
(pair-claims-2) and the timing work of run 19. 2671cb1 and 9774fdd each add
one register stage found from the reports of the run before.

## Cause and fix

At 0b762e5 both arbiter seeds ended in the peak test of the claims. The
flags of each engine's pair were selected from the explained and near flags
of its beam and peaks and written in the same cycle into the flag registers
of all four beams, so the select ran into a 3.8 ns wire (seed 1, 10.84 ns):

```
0b762e5 seed 1
     clk-to-q  0.40  0.40 Source test_beam[0]_TRELLIS_FF_Q.Q
      routing  3.76  10.84 Net pair_explained[2]_TRELLIS_FF_Q_DI (82,9) -> (20,8)
        setup  0.00  10.84 Source pair_explained[3]_TRELLIS_FF_Q_5.M
   1.29 ns logic, 9.55 ns routing
```

2671cb1 selects each engine's flags into registers and writes them a cycle
later. The last pair of the second sub-pass is then written at about step
18, long before the fold test reads its claim. Both seeds then ended on the
fold choice of the early beams, from the bank's result step through the
sum store read and its add into the compare (9.04 and 9.48 ns):

```
2671cb1 seed 1
     clk-to-q  0.40  0.40 Source bank.result_step_TRELLIS_FF_Q_1.Q
        setup  0.00  9.04 Source choice_high_TRELLIS_FF_Q_3.DI
   2.61 ns logic, 6.43 ns routing
```

9774fdd registers the completed sum before its compare. The output pass
reads the choices of beam 4 of the right side one cycle after they are
written instead of two, and every other beam with two cycles or more. Both
seeds now end inside the engines, on the rank sequencer's `buckets_left`
enable of the first engine and on `walk_state` of the second, with 7.2 ns of
wire, as run 19 found:

```
9774fdd seed 1
     clk-to-q  0.40  0.40 Source engines[0].unit.up_taken_TRELLIS_FF_Q_2.Q
        setup  0.00  9.18 Source engines[0].unit.buckets_left_TRELLIS_FF_Q_6.CE
   2.02 ns logic, 7.17 ns routing
9774fdd seed 2
     clk-to-q  0.40  0.40 Source engines[1].unit.chosen_total_TRELLIS_FF_Q_1.Q
        setup  0.00  9.21 Source engines[1].unit.walk_state_TRELLIS_FF_Q_19.DI
   2.02 ns logic, 7.19 ns routing
```

## Figures

| Commit | One arbiter, seeds 1 and 2 | Arbiter's own, LUT4 equivalents | TRELLIS_COMB, TRELLIS_FF placed | pair_top pt_clk | pair_top dp_clk |
|---|---|---|---|---|---|
| f05ba42 (run 16) and b01f931 (run 17) | 112.11 and 105.19 MHz | 2,909 | 15,037 and 8,989 | 86.21 and 89.37 MHz | 180.60 and 204.16 MHz |
| 4db44b7 (run 18) | 103.10 and 103.18 MHz | 3,237 | 15,368 and 9,195 | 86.66 and 89.81 MHz | 158.38 and 187.58 MHz |
| af7a6ae (run 19) | 106.56 and 100.84 MHz | | 15,588 and 9,387 | 96.06 and 89.55 MHz | 229.04 and 189.21 MHz |
| 0b762e5 | 92.25 and 97.40 MHz | 3,604 | 16,192 and 9,728 | 85.25 and 80.91 MHz | 211.42 and 216.36 MHz |
| 2671cb1 | 110.62 and 105.43 MHz | 3,699 | 16,295 and 9,740 | 90.16 and 93.08 MHz | 206.70 and 220.12 MHz |
| 9774fdd | 108.90 and 108.61 MHz | 3,667 | 16,263 and 9,769 | 94.58 and 95.24 MHz | 204.46 and 225.48 MHz |

LUT4 equivalents count LUT4 + 2 CCU2C + 6 TRELLIS_DPR16X4, from the summary
of `ooc.sh`. At 9774fdd the arbiter's own logic is 2,667 LUT4 and 1,862
TRELLIS_FF, each engine 3,704 and 3,720, each explain unit 469 and 468 and
the bank 2,891 LUT4 equivalents. pair_top takes 30,482 LUT4 equivalents in
synthesis at 9774fdd (28,813 at 4db44b7) and places in 33,232 TRELLIS_COMB
and 21,709 TRELLIS_FF.

At 9774fdd pair_top is above the 90 MHz of pt_clk on both seeds out of
context. Seed 1 ends inside an engine of the right arbiter and seed 2 on the
wire from an engine's pair write into a slot of the left bank:

```
9774fdd pair_top seed 1
     clk-to-q  0.40  0.40 Source arbiters[1].arbiter.engines[1].unit.s2_difference_TRELLIS_FF_Q_2.Q
        setup  0.00  10.57 Source arbiters[1].arbiter.engines[1].unit.s3_direct_valid_TRELLIS_FF_Q.DI
   2.69 ns logic, 7.88 ns routing
9774fdd pair_top seed 2
     clk-to-q  0.40  0.40 Source arbiters[0].arbiter.engines[1].unit.pair_write_TRELLIS_FF_Q.Q
        setup  0.00  10.50 Source arbiters[0].arbiter.bank.slot[1]_TRELLIS_FF_Q_3.CE
   0.75 ns logic, 9.74 ns routing
```

At 2671cb1 seed 1 of pair_top ended in the list intake of the right
arbiter, from the word register through the FIFO read decision into the
enable of `held` (11.09 ns, 9.62 ns of wire), a path that the parked list
ends lengthened (pair-tb-2). The dp_clk paths of 9774fdd end on the
registered full flag of the candidate FIFOs (4.89 ns).

## Behaviour

The pairing unit testbench output files of the short and the full run are
byte-identical at 0b762e5, 2671cb1 and 9774fdd (every record, the counters
and the cycle count of every pixel), and `make pair-lint rtl-lint pair-sim
pair-sim-full` pass on each. `make -j4 system-ci system-intake
system-intake-offset` passed at 0b762e5 and 2671cb1, and `make -k -j4
system-full system-faults-full` passed all 24 runs at 9774fdd, the ten
scenes with 527 frames and 8,052 points equal to the model, none missing.

## Not met and not checked

One arbiter reaches 108.90 MHz on seed 1 against the 112.11 MHz of run 16,
so that figure is not brought back; seed 2 is above its 105.19 MHz. The
worst paths are in the engines' rank sequencer, with nine LUT levels and
about 7.2 ns of wire, and were not worked on here. Hold, seeds 3 and 4, the
right arbiter alone and whole-design place and route were not run.
