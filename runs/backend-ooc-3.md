# Out-of-context area and timing of the solve after the multiplier moves

The solve with its calibration store took 4,257 LUT4 equivalents (LUT4 + 2
CCU2C + 6 TRELLIS_DPR16X4) and 8 MULT18X18D out of context, against the
3,500 and 600 of the plan. Most of the excess was arithmetic built from LUTs
where a multiplier could do it. Four commits change it, and every product
stays exactly the one of the model.

02a4c9a moves three groups of LUT arithmetic:

- Each length-times-ratio unit formed its two small products (ratio bits
  25:18 times length bits 3:0, ratio bits 7:0 times length bits 21:14) from
  six pair sums and four adders. Both are now multiplier products, and one
  17-bit add joins them before the 37-bit add with the main product.
- The sine step formed the 9 x 6 products of the table value and the half
  square from pair sums. They are now two multiplier products.
- The velocity product with the constant 126,976 became shifts. The gain is
  2^17 - 2^12, so with the rounding half of 2^17 every term divides by 2^12
  and the velocity is (31 S + 32) >> 6. This gives back one multiplier and
  costs about 30 LUT4 equivalents.

The range rounding half now rides in the clear low bits of the offset term,
and the ECC counters of the store stop on the carry of their incrementer
instead of a compare with 0xFFFF.

On 02a4c9a seed 2 missed 120 MHz by 0.4 % on the last stage of the sine
step, where the versine is the sum of four terms followed by the clamp.
230880a adds the table term and the second-order term a stage earlier, so
that only the first-order product is added before the clamp.

8988343 keeps the pixel record of an end beat in one register instead of a
16-deep queue in distributed RAM (48 TRELLIS_DPR16X4). The record must stay
until its end beat leaves the pipeline 26 cycles later, so end beats must
come at least 26 cycles apart. The pairing unit sends one end beat per pixel,
hundreds of cycles apart. The solve vectors now wait 26 cycles after every
end beat, and the solve testbench counts an end beat closer than that as a
mismatch. Without the wait it fails with 20 mismatches.

d72df16 clears the five ECC counters of the store and the points counter of
the solve through the flip-flops' synchronous reset instead of a multiplexer
in front of them. Both units keep their asynchronous reset elsewhere, so the
counters take the reset as a registered copy, which stays high for one cycle
after the release, when no event can reach them. The points counter now stops
on the carry of its incrementer. SOLVE_POINTS had no check, and the solve
testbench now reads it against the points sent since the reset and again
after its clear. Counting end beats as points fails that check.

## Runs

`syn/backend/ooc.sh solve` on exports of each commit, seeds 1 and 2 side by
side, 120 MHz on the clock net (a third over the 90 MHz of pt_clk). 255a11e
holds the solve of b765cba, the last commit of backend-ooc-1, and gives its
figures again.

| Commit | Seed 1 | Seed 2 | LUT4 | CCU2C | DPR16X4 | LUT4 equivalents | FF | EBR | MULT18X18D |
|---|---|---|---|---|---|---|---|---|---|
| 255a11e | 124.30 MHz | 122.46 MHz | 2,511 | 729 | 48 | 4,257 | 4,904 | 52 | 8 |
| 02a4c9a | 121.48 MHz | 119.50 MHz | 2,169 | 565 | 48 | 3,587 | 4,704 | 52 | 13 |
| 230880a | 124.22 MHz | 122.71 MHz | 2,136 | 592 | 48 | 3,608 | 4,693 | 52 | 13 |
| 8988343 | 124.24 MHz | 124.22 MHz | 2,124 | 594 | 0 | 3,312 | 4,877 | 52 | 13 |
| d72df16 | 118.15 MHz | 135.78 MHz | 2,003 | 593 | 0 | 3,189 | 4,878 | 52 | 13 |

The flattened synthesis of the run puts 230880a 21 LUT4 equivalents above
02a4c9a, while the synthesis with the hierarchy kept puts it 51 below. The
per-part figures come from the latter (`synth_ecp5 -nowidelut -noflatten`):

| Part | 255a11e | 230880a | 8988343 |
|---|---|---|---|
| solve_pipe | 1,554 | 1,562 | 1,263 |
| solve_trig | 793 | 499 | 499 |
| two length-times-ratio units | 536 | 100 | 100 |
| calib_store | 1,409 | 1,395 | 1,395 |
| solve_unit | 34 | 34 | 34 |
| total | 4,326 | 3,590 | 3,291 |

```
255a11e seed 2
     clk-to-q  0.40  0.40 Source pipe.trig.cosine_6_TRELLIS_FF_Q.Q
      setup  0.00  8.17 Source pipe.trig.versine_TRELLIS_FF_Q_4.DI
   3.44 ns logic, 4.72 ns routing
02a4c9a seed 2
      setup  0.00  8.37 Source pipe.trig.versine_TRELLIS_FF_Q_1.DI
   3.44 ns logic, 4.93 ns routing
230880a seed 1
   clk-to-q  4.10  4.10 Source store.memory.0.8.DOA8
      setup  0.00  8.05 Source store.word_register_TRELLIS_FF_Q_25.DI
   4.46 ns logic, 3.59 ns routing
```

Before, both seeds ended on the versine sum of the sine step (8.05 and 8.17
ns), and 02a4c9a kept that path. From 230880a on, every seed ends on the
calibration store, from the output of a block RAM through the bank
multiplexer into the first decode register. The block RAM's clock-to-output
time of 4.10 ns is half of that path. The store did not change, and on
d72df16 seed 1 placed the register 3.43 ns of wire away from the block RAM
and missed 120 MHz by 1.5 %, while seed 2 reached 135.78 MHz.

```
d72df16 seed 1
   clk-to-q  4.10  4.10 Source store.memory.0.30.DOA6
    routing  3.43  7.53 Net store.memory.0.22_DOA6[1] (73,46) -> (40,15)
      setup  0.00  8.46 Source store.word_register_TRELLIS_FF_Q_52.DI
   4.46 ns logic, 4.01 ns routing
```

The solve now uses 13 multipliers against the 12 of the plan. The testbenches
catch a wrong half-square product (30 of 1,136 beats), a wrong small product
of a length-times-ratio unit (455 beats) and a wrong velocity rounding (12
beats).

## Where the rest is

At 8988343, with parts of the design tied off in synthesis, the points
counter with its read-back took 106 LUT4 equivalents and the difference and
sum of the reading 138. In the store, the bank multiplexer over the twelve
block RAM rows takes 334, the register read multiplexer about 160, and the
five ECC counters with their read-back took about 280 before d72df16.

The bank multiplexer could become an OR of six banks of 2,048 words whose
block RAMs clear their outputs through the synchronous read reset when not
addressed, about 150 LUT4 fewer and off the 4.10 ns path. That needs the
store to be six arrays, and the system testbench preloads the store by the
name of its one array, so it was not done.

## Not checked

Hold, seeds 3 and 4, and the placed whole design. `make backend-netlist`
passed on the netlists of 02a4c9a and 230880a (1,136 beats, 32 frames) and
of 8988343 and d72df16 (1,139 beats, 32 frames). The 120 MHz out-of-context
target is missed on seed 1 of d72df16.
