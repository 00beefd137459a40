# Pairing unit testbench, run 2: lost list ends two pixels ahead of another beam

The pairing unit testbench case below was run on the RTL of 69cf306 (with
the testbench of ce17898) and on the mended RTL of this record's commit. The
system testbench runs use the RTL and checker of the same commit.

## Fault

A side that is good for pixel `n` and lost for `n + 1` and `n + 2` ends both
lost pixels at its strobes, while a slow CFAR of the same side may still be
finishing the down list of `n` (Pairing arbiter RTL, List order). The list
ends of `n + 1` and `n + 2` of the idle beams then reach the candidate FIFO
ahead of that down list. The pages of an idle beam hold `n` (committed and
kept for the record in hand) and `n + 1` (waiting), so the list end of
`n + 2` stayed in the word register, the FIFO stopped behind it, the down
list of `n` never reached its page and the unit waited in `PIXEL_LISTS` for
good.

## Case

`lost_two_ahead` of `make pair-sim` runs ten pixels of static tracks. In
pixel 1 the left side sends its up lists, the down lists of beams 0, 1 and 3,
the lost list ends of pixels 2 and 3 of those beams (up and down), then the
down list of beam 2 and its lost list ends. Pixels 2 and 3 are lost on the
left, with no further words. Pixels 5 to 7 repeat this on the right with
beam 4 last. The case runs after the scenes, and the ready split of the solve
is taken over the cases before it, so the stimulus and expected output of
every other case of the short and full suites are byte-identical to those of
69cf306 (each is a prefix of the new file). A time-out now names the case,
the state of the pixel sequence and the words still queued.

## Fix

Each beam and direction has one parked header (valid bit, pixel number and
status bits). A list end that comes while a list waits is taken from the
word register. If the waiting list is committed in the same cycle it takes
the freed page at once, otherwise it is parked. When the waiting list is
committed, the parked header is written into the freed page and the list
waits there, complete with no candidates, and commits by the usual rules.
A flush drops it. The waiting bit is now
`parked || behind || list_kept && (waiting || list end here)`, which uses the
keep test in place of `commit` (the two are inverse while a list waits). The
expressions of `commit`, `fill_count`, `held`, `current` and `wanted` are
unchanged. The FIFO read tests the word's parked bit beside its waiting bit.

One parked header is enough. The fourth list of a beam and direction counted
from `n` is that of `n + 3`, which comes no earlier than strobe `n + 3`
(9,180 dp_clk cycles after strobe `n`), while the copy start of `n` comes by
6,835 cycles and moves the parked header of `n + 2` into the freed page. Both
bounds hold for every pixel against its own strobe, so the margin is 2,345
cycles at every pixel.

## Runs

| Command | 69cf306 with the case | Mended |
|---|---|---|
| `make pair-sim` | time-out in lost_two_ahead, 133 pixels of the other cases byte-identical | pass, 143 pixels, 4,093 records, lost_two_ahead 10 pixels, 419 to 420 cycles |
| `make pair-sim-full` | not run with the case (642 pixels passed without it) | pass, 652 pixels, 11,720 records |
| `make system-intake-offset` | three runs fail, 2 of 55 frames each (system-11) | three runs pass, 55 of 55 frames |
| `make -j3 system-ci system-intake system-intake-offset` | | pass, 40 runs and 42 checker tests (3 min 14 s on the first form of the mend) |
| `make -k -j3 system-full system-faults-full` | | pass, 48 runs (also on the first form of the mend) |
| `make pair-lint rtl-lint` | | pass |

The failing pairing testbench run:

```
build/pair/obj/pair_tb build/pair/short/stimulus.txt build/pair/short/output.txt
time-out in case lost_two_ahead at event 12512 of 13043: no progress for 200001 pt_clk cycles, pixel sequence in PIXEL_LISTS, 134 end beats, 0 and 0 words not yet in the FIFOs
make: *** [mk/pair.mk:39: pair-sim] Error 1
```

The output of every case before lost_two_ahead (and of its first pixel) is
byte-identical before and after the mend, in the short and the full run.
Both forms of the mend give the same output. A probe build of the first form
printed one park and one unpark for each of the 16 beams and directions in
lost_two_ahead and none in any other case.

| Run of `system-intake-offset` | Frames | Points | Lost pixels | `lost_leads` | Alignment time | Arbiter cycles at most |
|---|---|---|---|---|---|---|
| intake_offset_right | 55 of 55 | 364 | 31 right | 2, 2, 2, 2, 2 | 114 us | 405 |
| intake_offset_left | 55 of 55 | 389 | 30 left | 2, 2, 2, 2, 2 | 114 us | 398 |
| intake_offset_right_2040 | 55 of 55 | 404 | 31 right | 2, 2, 2, 2, 2 | 117 us | 397 |

## Checker

With the unit no longer stopping, intake_offset_right_2040 reached pixel 41
and failed one frame, `point 9 byte 12: model 7c, RTL 74` (intensity one code
of magnitude apart in beams 5 and 6). Pixel 42 is lost on the right, so the
checker took its first sample from the strobe rule, 85,983, and gave pixel
41 a short tail of 6 samples, while the RTL starts a pixel one or two samples
before the rule and cut pixel 41 with a tail of 7. On the branch of this record
`system_check.py` offered the tails of every delay of the strobe window (0
to -2 samples) for a side that is lost in the next pixel, which made every
frame bit exact and still failed the same frame with the intensity byte
changed to 70. The merge into main keeps instead the checker change of
system-12, which takes the first sample that the lost side reports and
gives the same tail of 7, so that change of this branch was not merged.

## Synthesis

`pair_arbiter` with `SIDE` 0 was synthesized alone as `syn/pair/ooc.sh`
does, without place and route.

| | LUT4 | TRELLIS_FF | CCU2C | TRELLIS_DPR16X4 |
|---|---|---|---|---|
| arbiter's own logic at 69cf306 | 2,243 | 1,629 | 125 | 125 |
| mended | 2,476 | 1,789 | 125 | 125 |

A first form that wrote each page from its own select of the parked and the
word header took 2,606 LUT4. The deepest LUT4 chain into each intake register
was counted on the netlists. At 69cf306 it is 7 into `fill_count`, `held` and
`wanted` and 6 into `waiting`. The mended netlist gives 6, 9, 7 and 5, and
`word_valid` goes from 5 to 6. The logic in front of `held` did not change,
and the first form gave 6 and 7 into `held`, so ABC's mapping moves that
figure. The timing of the mended arbiter was not measured.

## Not run or unchecked

No place and route and no `make test` were run. No testbench flushes a parked header, and no run
was seen to take a list end into the page freed in the same cycle. Strobe
periods near 2,056 samples and offsets that differ between the sides were
not run.
