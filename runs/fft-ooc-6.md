# FFT engine out of context, run 17

Run 17 gives the two bank sets fixed roles and takes the engine from 3,055 to 2,597 LUT4 equivalents with the same spectra, overruns, cycle counts and port timing. The flow is that of run 16, seeds 1 to 4 two at a time.

```
make BUILD=build/fftcfar fft-synth
BUILD=build/fftcfar syn/fft/pnr.sh 1 2
BUILD=build/fftcfar syn/fft/pnr.sh 3 4
```

## Results

| Run | Commit | LUT4 (CCU2C as 2, DPR16X4 as 6) | LUT4, CCU2C, DPR16X4 | TRELLIS_COMB after pack | FF | DP16KD | MULT18X18D | Fmax seeds 1, 2, 3, 4 (MHz) |
|---|---|---|---|---|---|---|---|---|
| 15 | ecb610b | 3,557 | 2,369, 579, 5 | 3,779 | 2,209 | 8 | 12 | 190.7, 189.8, 191.9, 186.6 |
| 16 | b0dc714 | 3,055 | 1,947, 521, 11 | 3,249 | 2,117 | 8 | 12 | 215.5, 202.5, 209.0, 222.6 |
| 17 | b67d9f5 | 2,597 | 1,489, 521, 11 | 2,791 | 2,119 | 8 | 12 | 191.2, 194.9, 212.2, 216.0 |

## Cause and fix

The sets swapped roles at every chirp, so each of the eight banks chose its write data, write address, write enable and read address between the collection and the computation, and the tables were taken from whichever set was collecting. These multiplexers took about 460 LUT4 equivalents, 396 of them in front of the block RAMs.

Set 0 now always collects and set 1 always computes. Pass 0 reads the chirp from set 0 and writes set 1, and every later pass stays in set 1. So that the next chirp can be collected while pass 0 runs, set 0 keeps two chirps, at word 0 and in its free words (word 128 in banks 0 and 3, word 384 in banks 1 and 2). The collection moves to the other region when a chirp is accepted for computing, and a lost or dropped chirp leaves it in place. Bank 0's first table (`W512^(2u)`, words 128 to 191) becomes region 1, and multiplier 1 reads the same values as `W1024^(4u)` at word 256 + 4u. During pass 0 the read ports of set 0 carry data, so its twiddles are loaded as `W^0` into the table word registers through their set and reset inputs, and the window is read from bank 3 of set 1, whose read ports are free until pass 1. The read data of the slots still choose between the sets, now by pass 0, and the window between its two copies.

The worst paths are control paths across the band, for example from the issued count into the pass 0 mask on seed 1:

```
Info:   clk-to-q  0.40  0.40 Source compute.issued_TRELLIS_FF_Q_10.Q
Info:    routing  1.89  2.28 Net compute.issued[6] (89,72) -> (66,69)
Info:      setup  0.00  5.23 Source compute.keep[0]_TRELLIS_FF_Q_6.DI
Info: 1.73 ns logic, 3.50 ns routing
Info: Max frequency for clock 'clk': 191.24 MHz (PASS at 160.00 MHz)
```

The short and full-size testbench runs (8,784 spectra, 982 cycles from the last sample to the end beat), the four-state run, lint, `fft-model` with checks of the region layout, the table identity and the `W^0` word, and the system testbench (`system-ci`, 11 runs) pass on this commit. The synthesis check now fails above 2,700 LUT4, which run 16 does.

## Whole design

The whole design without the pairing unit (`syn/top/synth.sh` as CI runs it) synthesizes to 37,849 LUT4 equivalents at b67d9f5 against 41,500 at its parent 876d10c, 3,651 fewer for the eight engines.

```
876d10c  LUT4  41500 /  83640   49.6 %
b67d9f5  LUT4  37849 /  83640   45.3 %
```

## Not checked

- Hold. nextpnr printed no hold figure.
- The engine in the whole design.
- The FFT section of the specification still describes two sets that swap roles and bank 0's first table as read.
