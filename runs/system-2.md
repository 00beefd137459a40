# System testbench, run 2

The whole design of commit 7610842 was run in Verilator 5.046 against the bit-exact model on every committed scene and on the fault set, with the harness of run 1. The pairing unit is the rebuilt one, with two two-beam engines per arbiter (ee81976 and the engine of 1e4ae46), and the FFT engines, the CFARs and control are the reduced versions of fft-ooc-4, cfar-ooc-5 and ctl-ooc-2. The run used a clean export of that commit.

```
git archive 7610842 | tar -x -C tree
make -k -j 6 system-full system-faults-full
```

## Results on the scenes

| Scene | Pixels | Frames compared | Points compared | Mismatches | Latency (us) | Engine max (cycles) | Arbiter max (cycles) |
|---|---|---|---|---|---|---|---|
| crossing | 64 | 64 | 632 | 0 | 19.46 to 20.25 | 996 | 377 |
| crosstalk | 48 | 48 | 593 | 0 | 20.17 to 20.77 | 995 | 381 |
| folded_oncoming | 48 | 48 | 365 | 0 | 18.96 to 19.51 | 996 | 365 |
| max_load | 32 | 32 | 2,048 | 0 | 28.63 to 28.76 | 996 | 418 |
| moving_pair | 48 | 48 | 520 | 0 | 18.81 to 20.33 | 996 | 379 |
| multi_return | 64 | 64 | 1,464 | 0 | 21.15 to 22.22 | 996 | 382 |
| near_fold_approaching | 64 | 64 | 715 | 0 | 19.61 to 20.25 | 996 | 370 |
| near_fold_receding | 64 | 64 | 712 | 0 | 19.62 to 20.18 | 996 | 370 |
| strobe_faults | 47 | 47 | 235 | 0 | 18.96 to 19.11 | 996 | 365 |
| weak_one_chirp | 48 | 48 | 768 | 0 | 20.69 to 20.81 | 996 | 366 |

All 527 frames and 8,052 points agree with the model bit for bit, with none missing or extra, as in run 1. The pairing now takes 365 to 418 cycles a pixel against the budget of 500, and max_load gives the largest latency, 28.76 us against 40 us. Run 1 gave 27.12 us with the four-lane arbiters, which took at most 273 of their 360 cycles. The 145 more arbiter cycles at 90 MHz account for 1.6 us of the difference. The FFT engine still takes at most 996 of its 1,024 dp_clk cycles.

## Faults

Every run of `system-faults-full` passes: ADC loss on either side, the FCO break, the capture reset, the resets of mac_clk, pt_clk, dp_clk and ctl_clk alone in mid-traffic, the MAC pause on both sides of the latency limit, the datapath released at three phases of a strobe, a single ECC error and the register sweep.

## Flash loader and coverage

`make system-flash system-coverage` ran afterwards on the same export (18 min 24 s). The flash run loads the calibration region through the flash loader from the QSPI flash model and passes on its three max_load frames. Line coverage of the RTL over the short, fault, flash and register sweep runs is 92.1 %, against 91.5 % in run 1:

| Unit | Lines | Covered | Per cent |
|---|---|---|---|
| calib | 126 | 115 | 91.3 |
| capture | 286 | 270 | 94.4 |
| cfar | 99 | 93 | 93.9 |
| common | 14 | 14 | 100.0 |
| ctl | 970 | 862 | 88.9 |
| fft | 102 | 102 | 100.0 |
| framer | 173 | 154 | 89.0 |
| mac | 180 | 169 | 93.9 |
| pair | 815 | 775 | 95.1 |
| solve | 55 | 42 | 76.4 |
| top | 50 | 48 | 96.0 |
| all | 2,870 | 2,644 | 92.1 |

Verilator counts no lines in files that hold only packages, cell wrappers or declarations (for example cfar_buffer.sv, fft_multiplier.sv and pair_tables.sv), so they are outside these figures.

## Not run

The netlist smoke test and the four-state run of the top were not run. The commits after 7610842 (settings copies in the CFARs, the registered framing counts of the sequencer, the per-side FCO limits) were not part of this run.
