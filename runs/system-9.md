# System testbench, run 9

The whole design of commit d85b9f4 was run in Verilator 5.046 against the bit-exact model on every committed scene, on the fault set and on the flash load, with coverage. It is the first tree that holds the three mends together: the ratio claim per neighbour (model 07b1028, RTL 7317547 and e2cb03d, pair-claims-1), the list intake order and dp_clk flush (4f84044 and 2277098, system-8) and the seven interface and crossing faults (7e9fefa to 9083548, system-7). Each mend had been run on its own branch only, so this run shows that they work together. The runs used the working tree of d85b9f4, with the RTL of e1f6227, on a machine that also ran two out-of-context place and route jobs.

```
make -k -j 6 system-full system-faults-full     # 3 min 0 s
make -k -j 4 system-flash system-coverage       # 11 min 49 s
make test                                       # at e1f6227, 921 passed, 6 strict expected failures, 20 min 16 s
```

## Results on the scenes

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

All 527 frames and 8,137 points agree with the model bit for bit, with none missing or extra. Against run 3 the five scenes of model-figures-4 carry 85 more points, the pairs whose two peaks are explained by different neighbours, which the mended ratio claim keeps. Latency, engine and arbiter cycles are those of run 3.

## Faults

Every run of `system-faults-full` passes, with the frames missing inside the window that each scenario allows and every frame received bit exact.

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

The CI targets added with the mends (`system-intake`, `system-interface`, `system-fco-burst`, `system-reference-stop` and `system-fco-limit`) passed inside `make test` at e1f6227, which has the same RTL and testbench.

## Flash loader and coverage

The flash run loads the calibration region from the QSPI flash model in 19.3 ms of simulated time and passes on its max_load frames. Line coverage over the short, fault, flash and register sweep runs:

| Unit | Lines | Covered | Per cent |
|---|---|---|---|
| calib | 115 | 104 | 90.4 |
| capture | 261 | 247 | 94.6 |
| cfar | 97 | 93 | 95.9 |
| common | 14 | 14 | 100.0 |
| ctl | 1004 | 891 | 88.7 |
| fft | 112 | 112 | 100.0 |
| framer | 180 | 157 | 87.2 |
| mac | 193 | 183 | 94.8 |
| pair | 873 | 825 | 94.5 |
| solve | 51 | 38 | 74.5 |
| top | 50 | 48 | 96.0 |
| all | 2950 | 2712 | 91.9 |

The coverage set is that of run 3 and does not include the new CI runs, so the flush, the waiting pages and the new control flops are counted only as far as the fault runs reach them. That, with the 38 lines that the mends add, moves the figure from 92.1 % to 91.9 %.

## Retimed intake

At 4db44b7, which decides the list intake per beam and direction (pair-ooc-18), `system-full` and `system-faults-full` gave the same frames, points and figures, and the pairing unit testbench wrote byte-identical records, counters and cycle counts to those of the e1f6227 arbiter.

## Not run

The netlist smoke test, the four-state run of the top and any place and route of the whole design were not run. Word slips were not run against the list intake.
