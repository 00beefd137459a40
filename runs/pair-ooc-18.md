# Pairing arbiter out of context, run 18

One arbiter (`TOP=pair_arbiter`, left side) was synthesized and placed with
`syn/pair/ooc.sh` at cb6b8e4 and 4db44b7, router2, 120 MHz on pt_clk, seeds 1
and 2 side by side. `pair_top` was placed once at 4db44b7 with 120 MHz on
pt_clk and 160 MHz on dp_clk. The commits after 4db44b7 change only this
record and the pairing unit README. The engine is
7be1ee9, as in runs 16 and 17. The figures of e1f6227 come from the logs and
report of a run of the same script at that commit.

## Cause

At e1f6227 seed 1 ended in the list intake of 4f84044 and 2277098. The page
select `current` chose the registered pixel-number test of one page into
`wanted`, which formed `list_kept`. The keep test of the word's own beam and
direction was then selected by the lane and direction fields of the word into
`word_commits`, which with `promote` made `commit`, and `commit` drives the
clock enables of `fill_count`, `fill_low`, `waiting`, `held_count` and
`held_low`. That is nine LUT levels, and the wire between them took 8.46 ns of
the 10.48 ns path:

```
e1f6227 seed 1
     clk-to-q  0.40  0.40 Source current[1]_TRELLIS_FF_Q.Q
      routing  2.42  2.82 Net current[1][0] (51,18) -> (27,18)
        logic  0.18  6.61 Source waiting[2]_LUT4_A_Z_LUT4_Z.F
      routing  1.03 10.48 Net fill_count[0]_TRELLIS_FF_Q_CE (52,18) -> (59,15)
        setup  0.00 10.48 Source fill_count[0]_TRELLIS_FF_Q_6.CE
   2.02 ns logic, 8.46 ns routing
```

## Fix

Each beam and direction now decides on its own (cb6b8e4). With `word_here`
the decode of the word register's valid bit, lane and direction, the commit
is `!list_kept && (waiting || word_here && word_end)`, the wait is set by
`word_here && word_end` unless the list commits, and the fill count takes a
candidate on `word_here && !waiting` and its own count test. Where the word's
lane matches, the old select returned exactly that lane's value, so these are
the same functions as before and no select by the word's lane remains in
them. The pixel-number test of the current page became a flip-flop, loaded
with the test of the page that `current` takes in the next cycle (the word's
own test for a list end taken into that page). It holds in every cycle the
value that the select of the page tests gave, and 8 flip-flops replace the 16
page tests. No stage was added, so no cycle of the behaviour moves and the
promote of a waiting list is not delayed.

4db44b7 takes the store write again through the lane select. It feeds only
the `store_write` flip-flop, and its per-lane form had cost 23 LUT4 in
synthesis (2,260 against 2,237).

## Figures

| Commit | Change | Arbiter's own | Without engines | TRELLIS_COMB, TRELLIS_FF placed | seed 1 | seed 2 | Worst paths |
|---|---|---|---|---|---|---|---|
| f05ba42 (run 16) | before the claims per neighbour, the waiting pages and the flush | 2,909 | 6,468 | 15,037 and 8,989 | 112.11 MHz | 105.19 MHz | engine, engine |
| e1f6227 | claims per neighbour, waiting pages and flush | 3,177 | 6,745 | 15,323 and 9,203 | 95.46 MHz | 101.72 MHz | intake, engine |
| cb6b8e4 | decisions per beam and direction, registered current-page test | 3,260 | 6,828 | 15,370 and 9,195 | 108.25 MHz | 109.99 MHz | engine, engine |
| 4db44b7 | store write through the lane select | 3,237 | 6,810 | 15,368 and 9,195 | 103.10 MHz | 103.18 MHz | engine, engine |

LUT4 equivalents count LUT4 + 2 CCU2C + 6 TRELLIS_DPR16X4, from the summary
of `ooc.sh`. The arbiter's own logic is 2,177 LUT4 and 1,636 TRELLIS_FF at
e1f6227 and 2,237 LUT4 and 1,628 TRELLIS_FF at 4db44b7, with 125 CCU2C and 125
TRELLIS_DPR16X4 at both. The bank and the explain units, whose RTL did not
change, move by up to 7 LUT4 equivalents between the runs.

The latest arrival at an intake register (`word`, `fill_count`, `fill_low`,
`waiting`, `held`, `held_count`, `held_low`, `current`, `wanted`, the page
fields, `store_*` and the record hand-over) was read from a second nextpnr run
of each seed with `--detailed-timing-report`, on the same netlist. Every such
run gave the Fmax of its seed again.

| Commit | seed 1 | seed 2 |
|---|---|---|
| e1f6227 | 10.48 ns (the worst path) | not measured, under the 9.83 ns of the worst path |
| cb6b8e4 | 7.17 ns, `held_count` enable | 6.84 ns, `wanted` input |
| 4db44b7 | 7.19 ns, `held` input | 7.08 ns, `wanted` input |

The intake now has 1.1 ns or more in hand at 120 MHz. At 4db44b7 the
flip-flop inputs that the same reports give past 8.33 ns are 31 and 33 in the
first engine, 26 and 10 in the second, 8 and 1 in the bank and 3 and 16 in the
arbiter's own logic (the fold choice, and one `pair_explained` flag on seed
2), none of them in the intake. Both seeds end on the `spread_now` carry
chain of the first engine:

```
4db44b7 seed 1
     clk-to-q  0.40  0.40 Source engines[0].unit.walk_state_TRELLIS_FF_Q_9.Q
      routing  2.34  2.74 Net engines[0].unit.walk_state[9] (65,21) -> (66,20)
      routing  0.72  9.70 Net engines[0].unit.spread_now[0] (69,23) -> (70,25)
        setup  0.00  9.70 Source engines[0].unit.second_swap_spread_TRELLIS_FF_Q.M
   2.78 ns logic, 6.92 ns routing
4db44b7 seed 2
     clk-to-q  0.40  0.40 Source engines[0].unit.walk_state_TRELLIS_FF_Q_9.Q
      routing  2.57  2.96 Net engines[0].unit.walk_state[9] (61,21) -> (61,21)
      routing  0.94  9.69 Net engines[0].unit.spread_now[2] (64,21) -> (66,23)
        setup  0.00  9.69 Source engines[0].unit.second_keep_spread_TRELLIS_FF_Q_2.M
   2.78 ns logic, 6.91 ns routing
```

At cb6b8e4 seed 1 ended on the same chain (9.24 ns) and seed 2 on
`result_word` of the first engine (9.09 ns). The 23 LUT4 of 4db44b7 lie
outside the engines, yet both seeds lost 5 to 7 MHz on paths inside them,
so the arbiter's figure now follows the placement of the engines.

## Whole unit

| | b01f931 (run 17) | 4db44b7 |
|---|---|---|
| pt_clk, seeds 1 and 2 | 86.21 and 89.37 MHz | 86.66 and 89.81 MHz |
| dp_clk, seeds 1 and 2 | 180.60 and 204.16 MHz | 158.38 and 187.58 MHz |
| LUT4 equivalents, synthesis | 28,312 | 28,813 |
| TRELLIS_COMB and TRELLIS_FF placed | 30,970 and 20,192 | 31,476 and 20,589 |
| own logic of the left and right arbiters | | 3,229 and 2,951 |

b01f931 precedes the claims per neighbour, the waiting pages and the flush,
and `pair_top` was not placed at e1f6227. Neither pt_clk path touches the intake:

```
4db44b7 seed 1
     clk-to-q  0.40  0.40 Source copies[0].arbiter_settings_TRELLIS_FF_Q_12.Q
      routing  4.20  4.59 Net copies[0].arbiter_settings[86] (60,5) -> (43,44)
        setup  0.00 11.54 Source arbiters[0].arbiter.bank.c2_found_TRELLIS_FF_Q_4.DI
   1.48 ns logic, 10.06 ns routing
4db44b7 seed 2
     clk-to-q  0.40  0.40 Source run_start_TRELLIS_FF_Q_1.Q
      routing  5.47  5.86 Net run_start[1] (26,20) -> (105,39)
        setup  0.00 11.13 Source arbiters[1].arbiter.engines[1].unit.up_taken_TRELLIS_FF_Q_4.DI
   1.65 ns logic, 9.48 ns routing
```

The dp_clk path of seed 1 runs from `write_gray` of the right candidate FIFO
into its block RAM address (6.31 ns).

## Behaviour

The pairing unit testbench was also built with the arbiter of e1f6227, and
its output files (every record, the counters and the cycle count of every
pixel) are equal byte for byte to those of cb6b8e4 and of 4db44b7, for the
short run (133 pixels, 3,837 records) and the full run (642 pixels, 11,464
records). That testbench sends no list of one beam ahead of the others and
raises no flush, so the intake cases rest on `system-intake`.

A bounded check compared the intake part of the arbiter (up to the store
register, with `held`, `wanted`, `current`, `held_count`, `held_low`, the
list status, `list_kept`, `candidate_read`, `lists_ready` and the store
outputs as outputs) of e1f6227 and 4db44b7 in a Yosys miter from a zero
state, with reset in the first cycle and every other input free. Every
output was equal in each of the first 8 cycles for every input sequence. The
check of 9 cycles, and one of 20 cycles run earlier on cb6b8e4, did not end
within their 1,500 s, and induction was not proved, because states that
cannot be reached break it. This is a bounded result only. The same check on
a copy that, when a waiting list commits with a list end of its beam and
direction in the register, tests that word instead of the waiting list found
a difference at a depth of 6 cycles.

```
make pair-lint rtl-lint pair-sim pair-sim-full          # pass at cb6b8e4 and 4db44b7, worst 501 cycles
make -j 4 system-ci system-intake                        # pass at cb6b8e4 (5 min 9 s) and 4db44b7 (3 min 53 s)
make -k -j 4 system-full system-faults-full              # 4db44b7, 24 runs passed, 4 min 37 s
TOP=pair_arbiter syn/pair/ooc.sh                         # cb6b8e4 and 4db44b7
TOP=pair_top syn/pair/ooc.sh                             # 4db44b7
```

`system-ci` passed its 39 checker tests and every short and fault run, and
the five `system-intake` runs passed. The ten scenes of `system-full` gave
527 frames and 8,137 points equal to the model as in pair-claims-1, none
missing, with the arbiter at 446 cycles at most and the latency at 29.09 us
at most. Every scenario, release, ECC and sweep run of `system-faults-full`
gave the frames, points, missing frames and lost pixels of system-8.

## Not met and not checked

120 MHz is not reached by the arbiter alone, and `pair_top` still misses the
90 MHz of pt_clk on both seeds. Seed 1 of `pair_top` also misses the 160 MHz
aim on dp_clk, in the candidate FIFO, which these commits did not change.
Hold, seeds 3 and 4, the right arbiter placed alone and whole-design place
and route were not run, and `pair_top` was placed at 4db44b7 only. The
engine paths that now end both seeds of the arbiter were not worked on.
