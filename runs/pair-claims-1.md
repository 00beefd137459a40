# Pairing ratio claims, run 1

The ratio rule of the claims was mended in the pairing RTL at 7317547, after
the model at 07b1028, the branch was joined with the testbench case
ratio_neighbour at a273a00, and the explain flags were trimmed at e2cb03d.
The runs below used the worktree at e2cb03d, which differed from it only in
documents, except where a run names another commit. The system runs used
Verilator 5.046, and the synthesis Yosys 0.69 without place and route.

```
make pair-lint pair-tables pair-sim pair-sim-full pair-engine-sim figures-check
make system-ci
make -k -j 4 system-full
```

## Cause and fix

Each explain unit kept one flag per peak and set it for a stronger
candidate of either neighbour, and the right arbiter ORed in the flags of
beam 4 that the left one sends across the boundary. `pair_arbiter` then
claimed a pair when its up flag and its down flag were both set, so a pair
whose up peak beam `b - 1` explained and whose down peak beam `b + 1` was
removed and counted in `claimed`. The pairing section asks for both peaks
in one neighbour, because crosstalk copies the beats of one beam into both
chirps.

The explain unit now keeps two sets of flags per boundary, the peaks of
its left beam explained by the right one and the reverse, and hands them to
the arbiter as a left and a right flag per peak of every beam it sees. The peak test reads four flags of each pair and claims
it when the up and the down flag of the same neighbour are set. The boundary
stream still carries the peaks of beam 4 explained by beam 3 in its 18 bits,
which are now the left flags of beam 4 in the right arbiter, so `pair_top`
is unchanged. The explain pass and the peak test keep their timing, so the
cycle count does not move.

## Checks

`make pair-sim` passes with the case ratio_neighbour, whose pairs per beam
and counter moves are stated by hand (1, 2, 2, 2, 2, 2, 2, 1 pairs, no
claim), and with every record equal to the model of 07b1028. `make
pair-sim-full` passes on every pixel of the ten scenes:

```
pixels 133, pair records 3837, pixels differing 0
cycles per pixel: worst 501, median 405, budget 560, model estimate worst 509
  ratio_neighbour              pixels  10  cycles worst 390 median   389

pixels 642, pair records 11464, pixels differing 0
cycles per pixel: worst 501, median 395, budget 560, model estimate worst 509
```

A scratch stimulus, not committed, placed the weak pair in beams 2 and 5,
in beam 4 with its up peak from beam 3 and its down peak from beam 5, in
beam 3 the other way round, and in beams 1, 3, 4 and 6 with both peaks
explained by one neighbour (3 pixels each). The RTL of 70d693f failed the
first three arrangements in all 9 pixels against the mended model, and the
RTL of 7317547 and of e2cb03d passed all 18. The RTL of 70d693f in the
system testbench, against the mended model, failed near_fold_approaching
with 26 of 64 frames differing.

## System runs

`make system-ci` passes. `make -j 4 system-full` passes on all ten scenes,
with no frame missing:

| Scene | Pixels | Frames compared | Points compared | Mismatches | Latency (us) | Engine max (cycles) | Arbiter max (cycles) |
|---|---|---|---|---|---|---|---|
| crossing | 64 | 64 | 638 | 0 | 19.80 to 20.73 | 996 | 405 |
| crosstalk | 48 | 48 | 599 | 0 | 20.50 to 21.11 | 995 | 409 |
| folded_oncoming | 48 | 48 | 365 | 0 | 19.29 to 19.85 | 996 | 393 |
| max_load | 32 | 32 | 2,048 | 0 | 28.96 to 29.09 | 996 | 446 |
| moving_pair | 48 | 48 | 520 | 0 | 19.15 to 20.67 | 996 | 407 |
| multi_return | 64 | 64 | 1,464 | 0 | 21.48 to 22.55 | 996 | 410 |
| near_fold_approaching | 64 | 64 | 749 | 0 | 19.94 to 20.92 | 996 | 399 |
| near_fold_receding | 64 | 64 | 749 | 0 | 19.95 to 20.74 | 996 | 399 |
| strobe_faults | 47 | 47 | 237 | 0 | 19.29 to 19.46 | 996 | 393 |
| weak_one_chirp | 48 | 48 | 768 | 0 | 21.02 to 21.15 | 996 | 394 |

All 527 frames and 8,137 points equal the mended model bit for bit, none
missing or extra. Against system run 3 the scenes hold 85 more points, all
in crossing, crosstalk, the near-fold scenes and strobe_faults, the scenes
where model figures 4 keeps its added cross pairs. Latency and cycles equal
those of run 3 in the other scenes, and in these five the largest latency
rises by at most 0.33 us (20.92 us in near_fold_approaching).

## Synthesis

`pair_arbiter` alone, `synth_ecp5 -nowidelut -noflatten` as in
`syn/pair/ooc.sh`, with `SIDE` 0 and 1, at 70d693f and at e2cb03d. LUT4
equivalents count LUT4 + 2 CCU2C + 6 TRELLIS_DPR16X4.

| Part | LUT4 | TRELLIS_FF | LUT4 equivalents |
|---|---|---|---|
| left arbiter with engines | 8,299 to 8,409 | 8,989 to 9,035 | 13,737 to 13,847 |
| left arbiter own logic | 1,909 to 1,997 | 1,468 | 2,909 to 2,997 |
| left explain unit, each | 253 and 248 to 255 and 254 | 210 to 233 | 333 and 328 to 335 and 334 |
| right arbiter with engines | 8,164 to 8,181 | 9,028 to 9,056 | 13,428 to 13,445 |
| right arbiter own logic | 1,815 to 1,863 | 1,525 | 2,641 to 2,689 |
| right explain unit, each | 236 and 234 to 216 and 216 | 201 to 215 | 316 and 314 to 296 and 296 |

The left side grows by 110 LUT4 and 46 flip-flops, the right side by 17
LUT4 and 28 flip-flops, 127 LUT4 equivalents for the unit. The arbiters'
own growth (88 and 48 LUT4) is the peak test, which selects four flags of
each engine's pair instead of two. The flip-flops are the second flag set.
The explain units of the right side came out smaller, which is abc's
variation, because their only change is the flag registers. With one flag
set per beam seen, as at 7317547, the left side took 9,079 flip-flops,
because the left flags of its first beam and the right flags of its last
were kept although no boundary sets them.

## Not checked

Place and route was not run, so no pt_clk figure exists for the peak test,
which lay on the worst paths of pair-ooc-top-1. The select there now feeds
an AND-OR of four flags instead of an AND of two, which still fits one LUT4.
The system fault runs beyond those of `system-ci`, the coverage run and the
flash run were not repeated.
