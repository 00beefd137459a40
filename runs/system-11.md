# System testbench, run 11: list intake with both pixel offsets at 1,023

The list intake of the pairing unit was run in Verilator 5.046 on the RTL of commit 55f49af, with the testbench of commits ef92b5c and 897425d, which leave the RTL unchanged. The rule under test is that a side which loses frame alignment gives exactly one list per beam, chirp and pixel while the other beams keep producing points, and is flagged and realigned within 1 ms (capture section, lost and good). The system-8 runs test it only with the offsets at 13. Here both LEFT_OFFSET and RIGHT_OFFSET are 1,023, the largest value of block 1. Every run fails on this RTL: the pairing unit stops in PIXEL_LISTS with the record of the pixel that the loss falls in, and no frame is built after it.

```
make system-intake-offset                # 85 s, fails (three runs)
make system-intake                       # 91 s at the same time, passes
pytest sim/top/test_system_check.py      # 42 passed
python3 sim/top/system_stimulus.py tests/cases/crossing.npz <run> --pixels 14 --offset 1023 \
    [--strobe-samples 2040.75] --scenario fco_offset_<side>_phases --events 0:<us>    # one loss per run
python3 sim/top/system_stimulus.py tests/cases/crossing.npz <run> --pixels 54 --offset 1023 \
    [--strobe-samples 2040.75]                                                        # no loss
```

Each single run was simulated and checked as `system_run` in mk/system.mk does. The time of a loss is that of the first of 40 FCO words 011001 on the side's lane.

## Stimulus

The stimulus option `--offset` writes both offset registers and AGE_OFFSET, and moves every strobe 1,010 left samples (12.6 us) ahead of the scene's sweeps, so the pixels still start on the scene's samples and each chirp holds one beat. AGE_OFFSET is the dp_clk time from the pixel timestamp to the last down-chirp sample (framer section), that is 1.5 x (1,023 + 2,047) = 4,605 cycles. With the value of 3,090 that goes with an offset of 13, every age would read 1,515 cycles (12.6 us) too old, which brings the frames closer to the stale limit than their real age does. FRAMES_STALE is read as zero in every run.

crossing has a return in every beam from its first pixel, and both runs without a loss (2,048 samples and 2,040.75 samples apart) give all 55 frames bit exact with at least one point in every beam of every frame. The option `--strobe-samples` spaces the strobes evenly. The run at the shortest documented period uses 2,040.75 nominal samples (25.509 us), which each side counts as 2,040 or 2,041 samples, so every pixel has a short tail of seven or eight samples. A scratch run at 2,040.5 samples (25.506 us, 3,060.75 dp_clk cycles) was refused 14 of its 54 strobes by the pixel sequencer (SEQ_EARLY and LEFT_UNMATCHED read 14) while both sides took them. That fits a sequencer that accepts a strobe only 3,061 cycles or more after the last one, against the 3,060 of the capture section. It is outside this test and was not traced further.

## Runs

The three runs of `system-intake-offset` drive 55 pixels of crossing and place a loss 1.0, 6.5, 12.0, 17.5 and 23.0 us after the strobes of driven pixels 2, 12, 22, 32 and 42. A side's pixel starts about 12.8 us after its strobe, so the first three losses fall in the down chirp of the pixel before and the last two in the up chirp of the pixel that the strobe starts. The checker asks for a frame of every pixel, bit exact, with the lost side flagged in the pixel that each loss falls in and the next one, the side good again in the last three frames, and its alignment time between 0 and 1,000 us. It also asks that after each loss a lost list end of the side is written while the pairing unit holds the record of the pixel two before it (`lost_leads`), which the offset-13 runs of system-intake never reach (each of their losses gives 1).

| Run | Frames of 55 | FRAMES_BUILT | Pixels without a frame | pair_top at the end | Simulation |
|---|---|---|---|---|---|
| intake_offset_right | 2 | 2 | 2 to 54 | PIXEL_LISTS since 249.9 us | 25.5 s |
| intake_offset_left | 2 | 2 | 2 to 54 | PIXEL_LISTS since 249.9 us | 23.2 s |
| intake_offset_right_2040 | 2 | 2 | 2 to 54 | PIXEL_LISTS since 249.7 us | 23.5 s |

The target took 85 s in all, about 28 s a run with the stimulus and the checker, while `system-intake` ran beside it. The failing output of `intake_offset_right`:

```
system_tb: 2120.4 us simulated in 25.5 s (83.11 us/s), 2 frames
FAIL no frame for expected pixel 2 (scene pixel 2)
...                                                   (53 such lines, pixels 2 to 54)
FAIL side 1 is not good again in the last 3 pixels
FAIL register left_truncated reads 1, the run gives 0
read 2269 00000002 frames_built
read 0012 00050000 right_losses
read 0034 00000072 right_align_time_us
```

The supervisor realigns the side after each of the five losses (114 us), but no frame comes on either side. The last two failures follow from the missing frames. `lost_leads` reads 4, 14, 25, 35 and 45, because the record of pixel 2 is never released and every later lost list end counts against it.

Each loss was also run alone, one per run, at the same five phases, on either side and on the right at 2,040.75 samples:

| Loss after the strobe of pixel 2 | Pixel flagged first | Right | Left | Right, 2,040.75 samples |
|---|---|---|---|---|
| 1.0 us | 1 | fails | fails | fails |
| 6.5 us | 1 | fails | fails | fails |
| 12.0 us | 1 | fails | fails | fails |
| 17.5 us | 2 | fails | fails | fails |
| 23.0 us | 2 | fails | fails | fails |

All 15 give the frames of pixels 0 and 1 and none after, FRAMES_BUILT 2, one loss counted and an alignment time of 117 or 118 us. No phase passes. In the right run with the loss at 17.5 us, the lost list ends of pixel 2 are written at 236.8 us beside the down lists of pixel 1, and those of pixel 3 at 237.5 us, while the unit pairs pixel 1 (PIXEL_RUN at 237.0 us, paired at 241.4 us). The unit takes the record of pixel 2 at 249.8 us, when the good side has ended that pixel, and stays in PIXEL_LISTS from 249.9 us for right lists of pixel 2 that never reach it. At 1.0 us the loss falls in the down chirp of pixel 1, whose lost down list ends come at 224.0 us with the lost list ends of pixel 2, and the unit stops at the same record at the same time. The pixel that a loss falls in changes with the phase, but in every case the lost list ends of the pixel after next come while the record two pixels before them is still being paired.

## After the mend

The keep rule of 3137c5a (a committed list is kept from the copy start that
released the record's lists until the next record is taken) and the checker
fix of system-12 were merged with this target, and `make -j4 system-ci
system-intake system-intake-offset` was run on the merge (the tree of
eb68636, which also holds the Cross claim rule of pair-claims-2). Every run
passed, bit exact against the model:

| Run | 55f49af | After the mend |
|---|---|---|
| intake_offset_right | fails, 53 of 55 pixels without a frame, FRAMES_BUILT 2 | 55 frames, 362 points, 31 pixels lost on the right, `lost_leads` 2, 2, 2, 2, 2, realigned in 114 us, 29.7 s |
| intake_offset_left | fails, 53 of 55 pixels without a frame, FRAMES_BUILT 2 | 55 frames, 386 points, 30 pixels lost on the left, `lost_leads` 2, 2, 2, 2, 2, realigned in 114 us, 31.8 s |
| intake_offset_right_2040 | fails, 53 of 55 pixels without a frame, FRAMES_BUILT 2 | 55 frames, 403 points, 31 pixels lost on the right, `lost_leads` 2, 2, 2, 2, 2, realigned in 117 us, 30.1 s |
| system-intake (five runs) | passes, 91 s | passes, `lost_leads` 1 in every loss run |

Each loss therefore put the lost side two pixels ahead of the record in
hand, and every pixel still has its frame with the lost side flagged.

## Not run or unchecked

The runs do not read CFAR_DROPS. Offsets that differ between the sides, clock stops and bursts under the error limit at an offset of 1,023, the left side at 2,040.75 samples, strobe periods near 2,056 samples and word slips were not run. `make test` and any place and route were not run.
