# System testbench, run 6

Three new targets of the system testbench were run in Verilator 5.046 at commit 052c37b, whose RTL is that of 70d693f. They test the loss detection on a run of exactly FCO_ERROR_LIMIT + 1 wrong FCO words, RESET_CAUSE after a stop of the reference clock and the crossing of the FCO error limit into the capture domains. All three fail on this RTL, as they must until it is mended. The runs used the worktree, not a clean clone.

```
make -k system-fco-burst system-reference-stop system-fco-limit     # 2 min 20 s on a loaded machine
python3 -m pytest -n 3 tests/test_targets.py -k "fco or reference"   # 2 min 5 s, with one shared build of 50 s
make system-ci                                                       # passes with the new monitor bound, 3 min 5 s
```

The harness takes two new stimulus lines for these runs. `fco_words` drives a given FCO word on a run of sample instants of one side, counted in samples of the scene, and `reference_stop` holds REF_CLK low for a window. The runs of system-fco-burst delay both ADCs and the strobe against REF_CLK (`--phase-ns`), and ctl_clk is locked to REF_CLK, so that the burst meets ctl_clk at ten phases 2.1 ns apart.

## FCO bursts of 16 and 17 words

Each run lets the left side align at the default limit of 16, then drives 16 sample instants with the FCO word 011001, and two pixels later 17. The registers are read from 8 us after the strobe of each burst's pixel.

| Delay (ns) | After 16: LEFT_LOSSES, STATUS bit 7 | After 17: good, LEFT_LOSSES, STATUS bit 7 | Outcome |
|---|---|---|---|
| 0.0 | 0x0000_0000, 0 | 1, 0x0000_0000, 0 | fails |
| 2.1 | 0x0000_0000, 0 | 1, 0x0000_0000, 0 | fails |
| 4.2 | 0x0000_0000, 0 | 1, 0x0000_0000, 0 | fails |
| 6.3 | 0x0000_0000, 0 | 1, 0x0000_0000, 0 | fails |
| 8.4 | 0x0000_0000, 0 | 0, 0x0001_0000, 1 | passes |
| 10.5 | 0x0000_0000, 0 | 0, 0x0001_0000, 1 | passes |
| 12.6 | 0x0000_0000, 0 | 0, 0x0001_0000, 1 | passes |
| 14.7 | 0x0000_0000, 0 | 0, 0x0001_0000, 1 | passes |
| 16.8 | 0x0000_0000, 0 | 0, 0x0001_0000, 1 | passes |
| 18.9 | 0x0000_0000, 0 | 0, 0x0001_0000, 1 | passes |

Every run expects no loss after 16 words and one frame loss, STATUS bit 7 and a cleared good level after 17. The burst of 16 is never a loss. The burst of 17 is missed at 4 of the 10 phases, where the left side stays good and is not counted:

```
fco_burst_0.0: FAILED
read 288699673 0031 007f4001 50 FAIL left_good_after_17
read 307299673 0011 00000000 50 FAIL left_losses_after_17
read 325899673 0005 00191000 50 FAIL left_lost_status_after_17
```

A scratch build with a probe on `bad_streak` of capture_side, not committed, showed the cause. The flag is high for one sample instant after the seventeenth wrong word, which is one or two capture cycles (8.33 or 16.67 ns) because the gearbox gives two words in every three cycles, and ctl_clk samples it through the two-flop synchronizer every 20 ns. At 0.0 ns the flag was high from 265,340.042 to 265,356.708 ns, between the ctl_clk edges at 265,340 and 265,360 ns. At 4.2 and 6.3 ns it was high for 8.33 ns only, also between two edges. At 8.4 ns it was high from 265,348.442 to 265,365.108 ns and was taken at the edge at 265,360 ns. The crossing table gives the FCO error run as seen within 3 ctl_clk cycles, which a level held for 12.5 ns cannot meet.

## REF_CLK stopped

After the frames of two pixels the run clears RESET_CAUSE with 0xF, writes SCRATCH, LEFT_OFFSET, MAC_CONTROL and CAL_CONTROL, stops REF_CLK and reads back 20 us after it starts again. The stops are 20, 10 and 40 us, one after the other.

| Read after the stop | Expected | 20 us | 10 us | 40 us |
|---|---|---|---|---|
| RESET_STATUS | 0x0003_3E00 | 0x0003_3E00 | 0x0003_3E00 | 0x0003_3E00 |
| SCRATCH (ctl_clk reset) | 0 | 0 | 0 | 0 |
| LEFT_OFFSET (dp_clk reset) | 16 | 16 | 16 | 16 |
| CAL_CONTROL bit 1 (pt_clk reset) | 0 | 0 | 0 | 0 |
| MAC_CONTROL bit 0 (mac_clk reset) | 0 | 0 | 0 | 0 |
| RESET_CAUSE | 0x6 | 0x0 | 0x0 | 0x0 |

Every PLL domain is reset and both PLLs lock again, but RESET_CAUSE reports no loss of lock. ctl_regs takes both lock levels through a synchronizer in ctl_clk, and ctl_clk comes from PLL B and stops with it, so the low lock level is never sampled.

## FCO error limit

A monitor bound to both capture sides logs every change of `fco_error_limit` with the side's good level, and the checker fails a change while the side is good. Two cases of the checker test show the rule pass on a change while lost and fail on one while good.

Run fco_limit_write writes ALIGN_CONTROL = 0x0008_2013 with both sides good, which keeps automatic realignment on both sides, realigns the left side now and raises FCO_ERROR_LIMIT from 16 to 32. Run fco_limit_reset writes 0x0008_2003 while both sides align after RESET_N and then resets ctl_clk through RESET_CONTROL. Both sides change their limit at the write or reset while they are good:

```
fco_limit_write: FAIL left FCO error limit changed from 16 to 32 at 184.080 us while the side was good
fco_limit_write: FAIL right FCO error limit changed from 16 to 32 at 184.080 us while the side was good
fco_limit_reset: FAIL left FCO error limit changed from 32 to 16 at 202.680 us while the side was good
fco_limit_reset: FAIL right FCO error limit changed from 32 to 16 at 202.680 us while the side was good
```

The limit written at 34.08 us in fco_limit_reset, while the sides were still aligning, passes the rule. Each loss count below is read from 8 us after the strobe of its burst's pixel, and RIGHT_LOSSES is cleared after the first read.

| Run and read | Expected | Current RTL |
|---|---|---|
| write: ALIGN_CONTROL read back | 0x0008_2003 | 0x0008_2003 |
| write: right side, 17 words, limit still 16 | 0x0001_0000 | 0x0000_0000 |
| write: left side realigned, 20 words | 0x0000_0000 | 0x0000_0000 |
| write: left side realigned, 33 words | 0x0001_0000 | 0x0001_0000 |
| write: right side after its realignment, 20 words | 0x0000_0000 | 0x0000_0000 |
| write: right side after its realignment, 33 words | 0x0001_0000 | 0x0001_0000 |
| reset: left and right, 20 words | 0x0000_0000 | 0x0001_0000 |
| reset: left and right, 33 words | 0x0001_0000 | 0x0001_0000 |

The current RTL gives the good right side the new limit at the write, so it needs 33 words for a loss, and a ctl_clk reset returns both limits to 16, so 20 words are a loss. The readings that pass on this RTL do so because it already uses 32 on the right side. The right side's loss on 17 words also needs the burst detection above, so at a phase where that is missed this read can fail after the limit is mended.

## Not run

The mended RTL was not run. A scratch copy of the RTL, outside the repository and not committed, held the FCO error run flag for three more sample instants, loaded each side's limit from ALIGN_CONTROL only while the side was not good, reset the limits with RESET_N only and set the two lock-loss bits of RESET_CAUSE asynchronously, and all three targets passed on it, so their expectations can be met. The ten phases are separate runs, and the single run with one burst after each realignment was not built. The fco_burst runs leave the block 1 to 3 counters unread to stay short, so only their frames and the reads above are checked. Bursts of 18 words or more, a loss of lock of one PLL alone and line coverage were not run.
