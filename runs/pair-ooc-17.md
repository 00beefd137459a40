# Pairing unit out of context, run 17

`pair_top` and one arbiter (`TOP=pair_arbiter`, left side) were synthesized
and placed with `syn/pair/ooc.sh` at b01f931, router2, 120 MHz on pt_clk and
160 MHz on dp_clk, seeds 1 and 2 side by side. The engine is 7be1ee9 as in
run 16. The placed tree of b01f931 differed from the commit only in the
wording of one comment. The figures before the fix are those of run 16 at
166b6dc, whose RTL is that of f05ba42.

## Cause and fix

Each arbiter's copy of the settings followed every register write one cycle
later, so a write during a pixel's run reached the engines, explain units or
bank partway through it. Such a pixel was paired partly with the old and
partly with the new value and matched the model under neither, because the
model pairs a pixel with one set of registers.

The copies are now loaded by a pulse of their own in the cycle after the
pixel record is accepted and hold until the next record. The `T_ego`
products read `ego_velocity` and `ego_scale` in that same cycle and
`cos_elevation` from a copy taken with the settings, which the products
read 4 to 11 cycles later. The history clear bit of `control` is taken
into a pending bit in the same cycle and cleared there, and a write in that
cycle wins. Before, the bit was read when the lists were ready, so a clear
written between the record and the lists acted one pixel early.

The new testbench case `settings_during_run` writes every setting, the ego
values and `cos_elevation` during each of 12 pixels, starting in the
products, the engines, the copy pass, the fold test or the output pass. On
the RTL of 166b6dc it failed 11 of the 12 pixels (all but pixel 10, whose
writes start in the fold test) and 7 of the 9 counters. With the products
reading `cos_elevation` directly it failed pixel 0, and with the clear bit
read when the lists are ready it failed pixels 6 to 9.

## Figures

| | 166b6dc (f05ba42 RTL) | b01f931 |
|---|---|---|
| `pair_top` LUT4 equivalents, synthesis | 28,230 | 28,312 |
| `pair_top` own logic, LUT4 equivalents | 932 | 948 |
| `pair_top` own logic, TRELLIS_FF | 1,906 | 2,044 |
| `pair_top` placed, TRELLIS_COMB and TRELLIS_FF | 30,888 and 20,054 | 30,970 and 20,192 |
| `pair_top` pt_clk, seed 1 | 87.37 MHz | 86.21 MHz |
| `pair_top` pt_clk, seed 2 | 84.70 MHz | 89.37 MHz |
| `pair_top` dp_clk, seeds 1 and 2 | 193.05 and 188.29 MHz | 180.60 and 204.16 MHz |
| `pair_arbiter` pt_clk, seeds 1 and 2 | 112.11 and 105.19 MHz | 112.11 and 105.19 MHz |

LUT4 equivalents count LUT4 + 2 CCU2C + 6 TRELLIS_DPR16X4. The own logic of
`pair_top` grows by 16 LUT4 and 138 flip-flops (136 of them the
`cos_elevation` copy). The other 66 LUT4 equivalents of the total lie in
modules whose RTL did not change and whose flip-flop counts are equal, so
they come from abc. The arbiter alone is the same netlist as in run 16 and
gives the same figures.

No critical path runs through the new load pulses or copies. Seed 1 ends in
the right arbiter's fold choice and seed 2 inside an engine:

```
b01f931 seed 1
      routing  3.67  4.07 Net arbiters[1].arbiter.result_step[2] (32,44) -> (12,45)
      routing  1.84 11.30 Net arbiters[1].arbiter.choice_folded_low_TRELLIS_FF_Q_DI_LUT4_Z_D[0] (17,42) -> (15,42)
        setup  0.00 11.60 Source arbiters[1].arbiter.choice_low_TRELLIS_FF_Q_3.DI
b01f931 seed 2
      routing  2.22  2.62 Net arbiters[0].arbiter.engines[1].unit.walk_state[13] (78,26) -> (80,20)
        setup  0.00 11.19 Source arbiters[0].arbiter.engines[1].unit.first_keep_spread_TRELLIS_FF_Q_1.M
```

## Not met and not checked

The whole unit still misses the 90 MHz of pt_clk on every seed, and 120 MHz
is not reached by the unit or by the arbiter alone. Seed 1 is 1.16 MHz below
its figure at f05ba42 and seed 2 is 4.67 MHz above. Hold was not checked. Seeds 3 and 4 of `pair_top` were started on both
commits to see how much of the difference between seeds is placement, but
the machine was shut down before they finished and their results are lost.
The right arbiter was not placed alone. The case cannot present a write in
the cycle in which a record is accepted, because the testbench drives one
event a cycle, so only the first cycle after it (pixel 0 and pixel 6) is
tested at the boundary.
