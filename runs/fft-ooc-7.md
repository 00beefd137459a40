# FFT engine out of context, run 18

Run 18 forms the upper half of the split with one adder less and takes the engine from 2,597 to 2,522 LUT4 equivalents with the same spectra. The flow is that of run 17, seeds 1 to 4 two at a time.

## Results

| Run | Commit | LUT4 (CCU2C as 2, DPR16X4 as 6) | LUT4, CCU2C, DPR16X4 | TRELLIS_COMB after pack | FF | Fmax seeds 1, 2, 3, 4 (MHz) |
|---|---|---|---|---|---|---|
| 17 | b67d9f5 | 2,597 | 1,489, 521, 11 | 2,791 | 2,119 | 191.2, 194.9, 212.2, 216.0 |
| 18 | af45678 | 2,522 | 1,432, 512, 11 | 2,712 | 2,119 | 220.1, 219.1, 205.3, 206.1 |

## Cause and fix

The split formed `Ai - Bi + 1` for `X[k]` and `Bi - Ai + 1` for `X[512 - k]`, each a three-operand sum of two adders, and negated the imaginary part of `X[256]` in beat 0. Only the powers leave the engine, so the imaginary parts of `X[512 - k]` and `X[256]` are now formed with their sign inverted. Because `-floor(y / 16) = floor((15 - y) / 16)`, the inverted part of `X[512 - k]` is `(Qr + 8 (Ai - Bi) + 7) >> 4`, where `8 (Ai - Bi) + 7` is the difference with three ones appended, so one two-operand difference replaces the second sum, and `X[256]` takes `Bi` as it is.

The worst path of seed 3 runs from the beat count through the beat 0 test into the split output register:

```
Info:   clk-to-q  0.40  0.40 Source compute.late_count_TRELLIS_FF_Q_6.Q
Info:      setup  0.00  4.87 Source compute.high_real_TRELLIS_FF_Q_13.DI
Info: 1.12 ns logic, 3.76 ns routing
Info: Max frequency for clock 'clk': 205.25 MHz (PASS at 160.00 MHz)
```

The short and full-size testbench runs (8,784 spectra, 982 cycles from the last sample to the end beat), the four-state run, lint and the system testbench (`system-ci`, 11 runs) pass on this commit. The synthesis check now fails above 2,600 LUT4, which run 17 does.

## Not checked

Hold, and the engine in the whole design. The split section of the specification still gives `X[512 - k]` with its own sign, which the spectrum does not depend on.
