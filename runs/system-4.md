# System testbench, run 4

The list intake of the pairing unit was run in Verilator 5.046 on the RTL of commit 70d693f, with the testbench of commits d5eb449 and 9573a3d (the second adds the bursts under the error limit and the clock stops), which leave the RTL unchanged. Two rules of the specification were tested. A dp_clk reset must flush the candidate FIFOs and the pixel record FIFO, so that the pixel in progress produces no frame and every pixel whose strobe is accepted after the release does (clocks section, dual-clock FIFOs and reset of one domain). A side that loses frame alignment must give exactly one list per beam, chirp and pixel while the other beams keep producing points (capture section, lost and good). Both rules fail on this RTL, and in both cases the pairing unit stops in PIXEL_LISTS and builds no frame for the rest of the run. Whether a pt_clk reset frees it was not tried.

```
make system-intake                                              # 1 min 29 s to 2 min 15 s, fails
python3 sim/top/system_stimulus.py tests/cases/max_load.npz <run> --pixels 8 \
    --scenario dp_reset_phases --events 0:<us>                  # one reset per run
python3 sim/top/system_stimulus.py tests/cases/moving_pair.npz <run> --pixels 14 \
    --scenario fco_word_left_phases --events 0:<us>             # one loss per run
```

Each single run was then simulated and checked as `system_run` in mk/system.mk does. The time of a reset is that of the last SCK rising edge of the RESET_CONTROL write that sets bit 1, and the hold is one SPI write (14.6 us). The time of a loss is the first of 40 FCO words 011001, the first of 10 such words for a burst under the error limit, or the start of a 20 us stop of the DCO. `make system-intake` ran on a machine shared with other simulations and syntheses, at 54 to 89 us simulated per second, so its time varied from 1 min 29 s to 2 min 15 s.

## dp_clk reset

With a strobe every 2,048 samples, the pairing unit takes the pixel record of pixel n 0.34 us after the strobe of pixel n + 1, when both sides have ended its down chirp. It then waits in PIXEL_LISTS until the CFARs have written the down list ends of pixel n, 12.9 to 13.2 us after that strobe. A reset that takes effect in this interval clears the engines, the CFARs and both candidate FIFOs, but the record stays in hand, so the unit goes on waiting for down lists of pixel n that will never come. After the release the pixel numbers restart at 0. The monitor shows the 16 list ends of the new pixel 0 written into the candidate FIFOs and no list end after them, so the FIFOs fill behind a list end that the arbiter does not take, and output stops for good. A reset after the down list ends recovers, with the pixel after the release framed and bit exact.

| Reset after strobe (us) | Frames after the release | FRAMES_BUILT | pair_top at the end |
|---|---|---|---|
| 0.3 | none (one frame with the held record and new lists, then none) | 2 | PIXEL_LISTS since 307.5 us |
| 0.5, 2, 4, 6, 8 | none of pixels 3 to 8 | 1 | PIXEL_LISTS since 211.7 us |
| 10, 12, 12.5, 13 | none of pixels 4 to 8 | 1 | PIXEL_LISTS since 211.7 us |
| 13.5, 14, 16, 18, 20, 22, 24, 25.5 | every pixel, bit exact | 7 | PIXEL_IDLE |

The runs of the last row fail only the checker's own rule that the reset met a waiting record. At 0.3 us the record of pixel 1 had been taken just before the reset took effect. The unit later paired it with the lists of the new pixel 1 (PIXEL_RUN at 301.4 us) and built a frame from them, which was counted stale, then took the record of the new pixel 0, whose lists had passed, and waited on it.

The CI run `intake_dp_reset` places seven resets in one run of max_load, at 22, 24.5, 14, 18, 2, 6 and 10 us after the strobes of driven pixels 2, 6, 10, 14, 18, 22 and 26. The first four recover and their frames are bit exact. The fifth stops the unit in PIXEL_LISTS at 621.3 us with the record of pixel 17 in hand, and pixels 19, 20, 23, 24 and 27 to 31 have no frame:

```
FAIL the pixel count restarted 4 times for 7 resets
FAIL no frame for expected pixel 19 (scene pixel 19)
frames_compared 8
resets_while_waiting 3
pairing_state_last [2, 621.307]
```

FRAMES_BUILT reads 9, FRAMES_SENT 8 and FRAMES_STALE 1, one frame of the ring having been judged stale against the new time base (known issue 11).

## Frame alignment loss

moving_pair was chosen because its beams carry different numbers of candidates (beam 0 one, beams 1 and 2 none and beam 3 one in the down list of pixel 1), so the CFARs of a side end their lists at different times. max_load, with eight candidates on every beam, gives no such order. The lost chirp-end beats of the next pixel wait in each engine behind the down chirp of the pixel before, so a CFAR writes its lost lists right after its own down list. A beam with a short list therefore writes its lost up list end of pixel 2 while another beam of the side still writes its down list end of pixel 1:

```
list pixel 1 down beam 1 lost 0 count 0 at 224.132
list pixel 1 down beam 2 lost 0 count 0 at 224.140
list pixel 1 down beam 0 lost 0 count 1 at 224.157
list pixel 2 up beam 1 lost 1 count 0 at 224.165
list pixel 2 up beam 2 lost 1 count 0 at 224.173
list pixel 1 down beam 3 lost 0 count 1 at 224.182
```

Beam 1 still holds the up list of pixel 1, whose record is in hand, so the lost list end of pixel 2 waits in the arbiter's word register with the FIFO behind it, and the down list end of beam 3 never reaches the arbiter. The unit stays in PIXEL_LISTS from 211.7 us. The supervisor realigns the side as specified (LEFT_GOOD 1, LEFT_ALIGN_TIME 114 us, three losses counted in the CI run), but no frame comes on either side.

| Loss after strobe (us) | Side | Loss | Outcome | FRAMES_BUILT |
|---|---|---|---|---|
| 0.5, 3, 5, 7.33, 9, 11, 12.5 | left | 40 FCO words | no frame from pixel 1 on | 1 |
| 1, 7.33, 12.5 | right | 40 FCO words | no frame from pixel 1 on | 1 |
| 13, 13.5, 16 | left | 40 FCO words | every pixel framed, 6 pixels lost on the left | 15 |
| 16 | right | 40 FCO words | every pixel framed, 6 pixels lost on the right | 15 |
| 1, 7.33, 12.5 | right | 10 FCO words | no frame from pixel 1 on | 1 |
| 16 | right | 10 FCO words | every pixel framed, 1 pixel lost on the right | 9 |
| 1, 12 | left | clock stop | no frame from pixel 1 on | 1 |
| 16 | left | clock stop | every pixel framed, 6 pixels lost on the left | 15 |

A burst of 10 wrong words stays under FCO_ERROR_LIMIT, so the side is not realigned and only the pixel that it falls in is lost, yet its lost lists take the same order. After a clock stop the framing ends the pixel lost when no entry has come for 64 dp_clk cycles, with the same result.

The CI runs `intake_loss_left` and `intake_loss_right` place 40-word losses at 1.0, 7.33 and 12.5 us after the strobes of driven pixels 2, 12 and 22 of moving_pair and ask for a frame of every one of the 35 pixels. `intake_short_right` places 10-word bursts on the right at the same phases in driven pixels 2, 5 and 8, and `intake_clock_left` clock stops on the left 1.0 and 12.0 us after the strobes of driven pixels 2 and 12. Every one of them gets one frame, and only the first loss of each is seen to send a lost list ahead (`losses_with_lists_ahead 1`), because the FIFOs do not drain after it. The supervisor still realigns the side (LEFT_LOSSES reads two clock stops in `intake_clock_left`, and RIGHT_LOSSES none in `intake_short_right`).

## Before and after

| Run | This RTL (70d693f) | After the mend |
|---|---|---|
| intake_dp_reset | fails, 9 of 32 pixels without a frame outside the reset windows | not run |
| intake_loss_left | fails, 34 of 35 pixels without a frame | not run |
| intake_loss_right | fails, 34 of 35 pixels without a frame | not run |
| intake_short_right | fails, 12 of 13 pixels without a frame | not run |
| intake_clock_left | fails, 24 of 25 pixels without a frame | not run |
| system-ci | passes, 2 min 50 s, also beside system-intake in tests/test_targets.py (2 min 59 s for both) | not run |
| system-faults-full | passes, 2 min 4 s at -j 3 | not run |

## Checker

Two faults of the checker were found on the way and fixed in ed4742d. It read the monitor's times, which are in femtoseconds, as picoseconds, so records without a frame were placed against the wrong dp_clk time base once a run had more than one. And the pixel before a pixel that a reset flushed unreported was modelled with the tail that the strobe rule gives for the flushed pixel, while the capture marks the strobe one or two samples earlier, so single resets 14 to 20 us after a strobe first showed mismatches in beams 1 and 4 that were the checker's own. The model now tries every tail that the rule allows for such a pixel.

## Not run

Word slips were not run against the list intake. No run was made on the mended RTL, and system-intake has not run in the full `make test`, only through tests/test_targets.py beside system-ci (the testbench built once under the lock).
