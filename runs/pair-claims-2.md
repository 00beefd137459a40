# Pairing claims, run 2

The Cross rule of the claims was added to the pairing model at 1a25e2d and
to the RTL at e29151b, and the pairing testbenches were pinned to the model
of 1a25e2d at 0b055c6. The runs below used the worktree at 0b055c6, whose
later changes are documents only. The system runs used Verilator 5.046, the
synthesis Yosys 0.69 and the placement nextpnr 0.11.1.

```
PYTHONPATH=model /usr/bin/python3 -m pytest -q tests/model
make pair-lint rtl-lint pair-sim pair-sim-full figures-check
make -j 3 system-ci system-intake                        # 3 min 9 s
make -k -j 4 system-full system-faults-full              # 2 min 55 s
TOP=pair_arbiter SEEDS=1 syn/pair/ooc.sh
```

## Cause and fix

The ratio rule per neighbour of pair-claims-1 kept cross pairs of two
crosstalk copies, an up copy of one neighbour and a down copy of the other
(model figures 4). The pairing section now adds the Cross rule. A pair is
claimed when its up peak is near-explained by one neighbour and its down
peak by the other, where near-explained means that a candidate of that
neighbour within `claim_window` is 1 to 4 crosstalk ratios stronger.

Each explain unit forms, in the stage that registers the explained flags,
a near flag for the left peak (`ratio <= step < 4 ratio`, with the step
the right magnitude minus the left one) and for the right peak
(`-4 ratio < step <= -ratio`), and keeps them per boundary like the
explained flags. `4 ratio` is the 8-bit register shifted into the 12-bit
signed step (at most 1,020). The peak test writes a separate cross flag per
pair, the up near flag of one neighbour with the down near flag of the
other, and the claims OR it beside the copy mark and the ratio flag. The
ratio flag keeps its one LUT behind the flag selects. The left arbiter sends
the near flags of beam 4 by beam 3 on an 18-bit `edge_near` beside
`edge_explained`, so beam 3 takes its near flags from the left arbiter's own
boundaries 2 and 3, and beam 4 from `edge_near` and the right arbiter's
boundary 0. The explain pass and the peak test keep their cycles, so no
cycle count moves.

## Checks

The model tests pass (865 passed, 6 expected failures), and so do both lints.
`make pair-sim` and `make pair-sim-full` pass against the model of 1a25e2d:

```
pixels 133, pair records 3834, pixels differing 0
cycles per pixel: worst 501, median 405, budget 560, model estimate worst 509

pixels 642, pair records 11376, pixels differing 0
cycles per pixel: worst 501, median 395, budget 560, model estimate worst 509
```

The full run holds 88 records fewer than in pair-claims-1 (11,464), and the
short run 3 fewer. The pairing unit testbench built from the RTL of 55f49af,
before the rule, fails on the stimulus of the full run against the same
model, with 69 of 642 pixels differing, crossing first (pairs counter 637
against 629, `claimed` 416 against 424). `make figures-check` passes with
the digest of model figures 5, and fails on the model of 07b1028.

## System runs

`make system-ci` passes its 39 checker tests and every short and fault run,
and the five `system-intake` runs pass. `make -k system-full` passes on all
ten scenes, with no frame missing:

| Scene | Pixels | Frames compared | Points compared | Mismatches | Latency (us) | Engine max (cycles) | Arbiter max (cycles) |
|---|---|---|---|---|---|---|---|
| crossing | 64 | 64 | 632 | 0 | 19.80 to 20.58 | 996 | 405 |
| crosstalk | 48 | 48 | 593 | 0 | 20.50 to 21.11 | 995 | 409 |
| folded_oncoming | 48 | 48 | 365 | 0 | 19.29 to 19.85 | 996 | 393 |
| max_load | 32 | 32 | 2,048 | 0 | 28.96 to 29.09 | 996 | 446 |
| moving_pair | 48 | 48 | 520 | 0 | 19.15 to 20.67 | 996 | 407 |
| multi_return | 64 | 64 | 1,464 | 0 | 21.48 to 22.55 | 996 | 410 |
| near_fold_approaching | 64 | 64 | 715 | 0 | 19.94 to 20.59 | 996 | 399 |
| near_fold_receding | 64 | 64 | 712 | 0 | 19.95 to 20.52 | 996 | 399 |
| strobe_faults | 47 | 47 | 235 | 0 | 19.29 to 19.44 | 996 | 393 |
| weak_one_chirp | 48 | 48 | 768 | 0 | 21.02 to 21.15 | 996 | 394 |

All 527 frames and 8,052 points equal the model of 1a25e2d bit for bit,
none missing or extra. Every row equals that of system run 3, before the
ratio rule per neighbour, and against pair-claims-1 the five scenes of the
cross pairs lose the 85 points that it added. Every run of
`system-faults-full` passes with the frames compared, frames missing and
pixels lost of system-9.

## Synthesis

`pair_arbiter` (left side) with seed 1 against the 4db44b7 row of
pair-ooc-18. LUT4 equivalents count LUT4 + 2 CCU2C + 6 TRELLIS_DPR16X4, from
the summary of `ooc.sh`.

| | 4db44b7 | 0b055c6 |
|---|---|---|
| arbiter's own logic, LUT4 equivalents | 3,237 | 3,392 |
| arbiter's own LUT4 and TRELLIS_FF | 2,237 and 1,628 | 2,392 and 1,660 |
| without engines, LUT4 equivalents | 6,810 | 7,235 |
| explain unit, each, LUT4 equivalents | | 469 and 468 |
| TRELLIS_COMB and TRELLIS_FF placed | 15,368 and 9,195 | 15,813 and 9,375 |
| seed 1 | 103.10 MHz | 102.52 MHz |

The rule costs the left arbiter 425 LUT4 equivalents without its engines,
about 6 %. The explain unit alone (`synth_ecp5 -nowidelut`, four
boundaries) grows from 254 to 374 LUT4, 40 to 50 CCU2C and 233 to 307
flip-flops, almost all of it the 72 near flags and their set enables. The
arbiter's own 155 LUT4 and 32 flip-flops are the four further flag selects
of each engine's pair and the cross flags. The right arbiter was not
synthesized.

Seed 1 still ends inside the second engine, from `s10_preferred` into the
reset of `result_word` (9.75 ns, 2.34 ns logic, 7.41 ns routing):

```
     clk-to-q  0.40  0.40 Source engines[1].unit.s10_preferred_TRELLIS_FF_Q_1.Q
      routing  3.53  3.92 Net engines[1].unit.result_ambiguous_TRELLIS_FF_Q_DI_LUT4_Z_C[0] (23,6) -> (84,6)
      routing  0.63  9.47 Net engines[1].unit.result_word_TRELLIS_FF_Q_2_LSR (87,7) -> (86,8)
        setup  0.29  9.75 Source engines[1].unit.result_word_TRELLIS_FF_Q_2.LSR
```

## Tests of the rule

The model tests of the Cross rule (tests/model/test_spec_pairing.py, section
"cross rule, one copy from each neighbour", 81 cases written from the rule
text) and the pairing unit testbench case `cross_copies` (10 pixels, its
outcome stated by hand and checked without the model) were written apart
from the model and the RTL and merged afterwards.

| Check | 55f49af, before the rule | after the merge |
|---|---|---|
| `pytest tests/model` | 50 failed, 896 passed, 6 expected failures | 946 passed, 6 expected failures |
| `make pair-sim`, `cross_copies` | fails in all 10 pixels: pairs counter +134 against +120, `claimed` +0 against +14, the cross pairs of beams 2, 3 and 5 kept | passes, every stated case and all 13 planted faults caught |

The 50 failures before the rule are exactly the cases that expect a claim;
the cases that expect a pair kept (lost neighbour, beams 0 and 7, claims
disabled, the band and window edges on the kept side) pass before and after.
`cross_copies` includes pairs explained across beams 3 and 4, band edges of
exactly one ratio and of four ratios less one step, control pairs four
ratios or more below that must be kept, and near-fold pairs explained by a
neighbour's low-band candidate.

## Not checked

No case builds the weak true return that the rule removes with the copies,
other than the model tests that state its removal. Seed 2, the detailed
timing report of the new flag paths, `pair_top` out of context, the right
arbiter alone, whole-design synthesis and place and route, the coverage run
and the flash run were not run here. The system runs used `make -j 3` for
`system-ci system-intake` to stay within four jobs beside a synthesis.
