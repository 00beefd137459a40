# Pairing unit out of context, run 23: registered inputs of the explain units

Tree: 883355b, which changes rtl/pair/pair_explain.sv only (and the cycle count of the explain pass in rtl/pair/README.rst). A second tree, 883355b plus a change to the bank's window test (below), was placed first and not kept.

```
SEEDS="1 2 3 4 5 6" TOP=pair_arbiter syn/pair/ooc.sh    # Yosys 0.69, nextpnr-ecp5 0.11.1, router2
SEEDS="1 2 3 4 5 6" TOP=pair_top syn/pair/ooc.sh
make pair-lint pair-sim pair-sim-full
```

Same script, aims and machine as pair-ooc-21 and pair-ooc-22. The six seeds were placed on the tree of 883355b before two comments of pair_explain.sv were reworded; seeds 1 and 2 of both tops were placed again on 883355b itself (section Check).

## Cause

The worst pt_clk path of pair_top at a96ffde was, on seeds 1, 2 and 5, a run parameter of the arbiter (`held_run`) on 4.0 to 6.1 ns of wire into an explain unit, then the select of the list size by boundary, the size compares and the sequencer's enables (7 or 8 logic levels) into the unit's index registers; at 100 MHz the explain units held the most failing endpoints, on four of the six seeds (pair-ooc-21). Moving the edge run parameters to a register of their own (pair-ooc-22) and registering list presence and last index per beam in the arbiter (pair-ooc-21) left the same unit ending the worst path, then from `run_start` on 4.9 to 5.1 ns of wire into its sequencer and its flag clears.

## Change

- Each explain unit starts a cycle after `run_start`, from a start register of its own, which also clears its flags and stops its pipeline.
- In that cycle it takes the list size and low-band flag of every beam into registers, loaded from the run parameters that the arbiter loaded at `run_start`, and shifts them by one beam each time the boundary advances, so entry 0 is the left and entry 1 the right beam of the current boundary. The sequencer's enables depend only on these registers and its own state.
- The window test compares the step with the window and with its negation instead of forming the distance first (the same outcome for every step that passes the reach test, which lies within +-1023), and the window and ratio limits come from registers a cycle behind the settings. The arbiter's settings change only at their load in the second cycle after a pixel record is accepted, before the 14 cycles of the `T_ego` products, so the limits are settled long before the tests read them from the fifth cycle after the start.
- The explain pass takes at most 372 cycles instead of 371, against engine runs of up to 445, so it still never sets a pixel's length.

## Figures

| Tree | Arbiter, seeds 1 to 6 (MHz) | pair_top pt_clk, seeds 1 to 6 (MHz) | pair_top dp_clk, seeds 1 to 6 (MHz) |
|---|---|---|---|
| a96ffde (pair-ooc-21) | 114.84, 107.27, 108.93, 109.16, 112.02, 109.85 | 92.46, 88.18, 105.94, 94.30, 93.82, 95.70 | 225.02, 226.09, 216.87, 220.46, 209.60, 213.45 |
| 883355b plus the bank window change | 110.74, 112.65, 119.37, 114.29, 109.42, 112.99 | 97.43, 92.75, 108.97, 89.21, 87.83, 89.98 | 201.57, 208.94, 229.94, 186.85, 207.25, 209.38 |
| 883355b | 116.06, 108.65, 112.60, 112.17, 111.20, 112.51 | 98.43, 94.76, 88.00, 93.58, 89.30, 88.07 | 205.42, 196.00, 213.04, 217.77, 190.22, 210.57 |

Against the figures stated before (one arbiter 112.11 and 105.19 MHz on seeds 1 and 2, pair_top dp_clk above 160 MHz, pair_top pt_clk 86.66 and 89.81 MHz), 883355b gives 116.06 and 108.65 MHz, dp_clk 205.42 and 196.00 MHz, and pt_clk 98.43 and 94.76 MHz. Over six seeds the arbiter ranges from 108.65 to 116.06 MHz (107.27 to 114.84 at a96ffde) and pair_top pt_clk from 88.00 to 98.43 MHz (88.18 to 105.94): its lowest seed is as low as before and its mean is lower (92.0 against 95.1 MHz), and seeds 3, 5 and 6 are below the 90 MHz of pt_clk out of context. Both tops miss their 120 MHz aim on every seed.

In the arbiter alone Yosys gives the explain units 479 and 477 LUT4 equivalents and 386 flip-flops each (473, 475 and 307 at a96ffde), and the arbiter 15,109 LUT4 equivalents (15,095); it places in 16,481 TRELLIS_COMB and 10,192 TRELLIS_FF (16,449 and 10,034), and pair_top takes 30,831 LUT4 equivalents in synthesis, as before, and places in 33,629 TRELLIS_COMB and 22,545 TRELLIS_FF (33,599 and 22,239).

No explain unit ends the worst path of any of the twelve placements. The worst paths are now:

| Top, seed | Path | Longest wire | Logic levels |
|---|---|---|---|
| arbiter 1 | engine `s10_preferred` to `result_word` | 3.69 ns | 8 |
| arbiter 2 | engine `second_swap_spread` to `chosen_total` | 1.58 ns | 9 |
| arbiter 3 | `totals_count` to `late_folded_low` | 2.69 ns | 7 |
| arbiter 4 | engine `second_swap_spread` to `walk_full` | 1.73 ns | 9 |
| arbiter 5 | bank `p0_strength` to `c1_probe_stronger` | 5.20 ns | 13 (carry chain) |
| arbiter 6 | engine `options_held` to `column_address` | 1.40 ns | 9 |
| pair_top 1 | bank `window` to `c2_copy_probe` | 4.14 ns | 5 |
| pair_top 2 | `decide_beam` of the list intake to a record memory | 6.08 ns | 2 |
| pair_top 3 | `store_beam` to bank `p0_strength` | 9.60 ns | 2 |
| pair_top 4 | settings copy to engine `mask_down_bits` | 7.79 ns | 5 |
| pair_top 5 | bank `p0_ratio` to `c1_probe_stronger` | 4.83 ns | 13 (carry chain) |
| pair_top 6 | pair_top `run_start` to `pixel_state` | 6.19 ns | 6 |

## Dropped variant

The bank's window test (stage 2 of pair_boundary.sv) was changed in the same way as the explain unit's: the step compared with the window and its negation, registered beside the tests, instead of the distance with the window. It ended the worst path of seeds 1 and 3 of pair-ooc-22 and seed 5 of the registered-presence variant of pair-ooc-21. Together with the explain change it gave the second row of the table, with the arbiter's seed 1 at 110.74 MHz, below the 112.11 MHz stated before, and it adds 255 LUT4 equivalents (100 CCU2C) to each bank for the sixteen added compares, so it was not kept. Its worst pair_top path on seed 5 still started at the new window register (`window_low` to `c2_copy_slot`, 5.05 ns of wire).

## Behaviour

The pairing unit testbench output of the short and full runs is byte-identical to that of a96ffde on both trees. `make -k -j8 pair-lint pair-sim system-ci system-intake system-intake-offset system-full system-faults-full` passed all 44 system runs at 883355b in 3 min 19 s; the ten full scenes give 527 frames and 8,052 points equal to the model, none missing. The engine is unchanged, so its testbench was not run again.

## Check

Seeds 1 and 2 of both tops placed again on 883355b itself give the same figures to the last digit: the arbiter 116.06 and 108.65 MHz, pair_top pt_clk 98.43 and 94.76 MHz and dp_clk 205.42 and 196.00 MHz.
