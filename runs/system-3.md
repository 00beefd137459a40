# System testbench, run 3

The whole design of commit b01f931 was run in Verilator 5.046 against the bit-exact model on every committed scene and on the fault set, with the harness of runs 1 and 2. Against run 2 it contains the reduced units of the area work (one comparator bank per arbiter, pairing budget 560 cycles), the block 1 framing counter clear and the settings taken once per pixel. The run used a clean clone of that commit.

```
git clone <repository> tree && cd tree && git checkout b01f931
make -k -j 6 system-full system-faults-full BUILD=<folder>      # 2 min 32 s
make -k -j 4 system-flash system-coverage BUILD=<folder>        # 8 min 0 s
```

## Results on the scenes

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

All 527 frames and 8,052 points agree with the model bit for bit, with none missing or extra. The pairing takes 393 to 446 cycles a pixel against the budget of 560, against 365 to 418 in run 2, because one comparator bank now serves both late beams of a side. max_load again gives the largest latency, 29.09 us against 40 us (28.76 us in run 2). The FFT engine takes at most 996 of its 1,024 dp_clk cycles.

## Faults

Every run of `system-faults-full` passes: ADC loss on either side, the FCO break, the capture reset, the resets of mac_clk, pt_clk, dp_clk and ctl_clk alone in mid-traffic, the MAC pause, the datapath released at three phases of a strobe, a single ECC error (three corrections counted) and the register sweep. The frames that a reset, pause or release drops fall inside the window of missing frames that each scenario allows, and every frame received is bit exact.

| Run | Frames compared | Frames missing | Pixels lost (left, right) |
|---|---|---|---|
| scenario_adc_loss_left | 17 | 0 | 7, 0 |
| scenario_adc_loss_right | 17 | 0 | 0, 7 |
| scenario_capture_reset_left | 17 | 0 | 7, 0 |
| scenario_fco_break_left | 17 | 0 | 6, 0 |
| scenario_ctl_reset | 17 | 0 | 0, 0 |
| scenario_dp_reset | 15 | 2 | 0, 0 |
| scenario_pt_reset | 15 | 2 | 0, 0 |
| scenario_mac_reset | 14 | 3 | 0, 0 |
| scenario_mac_pause | 16 | 1 | 0, 0 |
| release_40 | 7 | 3 | 0, 0 |
| release_60 | 8 | 2 | 1, 1 |
| release_80 | 8 | 2 | 0, 0 |
| ecc_single | 4 | 0 | 0, 0 |
| sweep_max_load | 5 | 0 | 0, 0 |

## Flash loader and coverage

The flash run loads the calibration region through the flash loader from the QSPI flash model and passes on its max_load frames. Line coverage of the RTL over the short, fault, flash and register sweep runs is 92.1 %, as in run 2:

| Unit | Lines | Covered | Per cent |
|---|---|---|---|
| calib | 114 | 103 | 90.4 |
| capture | 260 | 246 | 94.6 |
| cfar | 97 | 93 | 95.9 |
| common | 14 | 14 | 100.0 |
| ctl | 1000 | 890 | 89.0 |
| fft | 112 | 112 | 100.0 |
| framer | 179 | 156 | 87.2 |
| mac | 191 | 182 | 95.3 |
| pair | 844 | 801 | 94.9 |
| solve | 51 | 38 | 74.5 |
| top | 50 | 48 | 96.0 |
| all | 2912 | 2683 | 92.1 |

Verilator counts no lines in files that hold only packages, cell wrappers or declarations (secded_pkg.sv, capture_phy.sv, ebr_512x36.sv, fft_multiplier.sv, fft_pkg.sv, fft_tables_pkg.sv, frame_path.sv, pair_pkg.sv and pair_tables.sv), so they are outside these figures. The solve stays the least covered unit, at 74.5 %.

## Not run

The netlist smoke test and the four-state run of the top were not run.
