# Pairing unit out of context, run 22: the right arbiter's edge run parameters from a register of their own

Tree: a96ffde (the RTL of 2677b18) with one change to rtl/pair/pair_arbiter.sv, not committed: the right arbiter sends its beam 0 run parameters to the left arbiter from a register of its own (`edge_run_held`, loaded from `run_next[0]` at the same run start as `held_run`, with a synchronous reset so that Yosys does not merge it with `held_run[0]`) instead of from `held_run[0]`. The left arbiter's netlist is unchanged by it (SIDE 0), so only pair_top was placed.

```
SEEDS="1 2 3 4 5 6" TOP=pair_top syn/pair/ooc.sh     # Yosys 0.69, nextpnr-ecp5 0.11.1, router2
make pair-lint pair-sim pair-sim-full
```

Same script, aims and machine as pair-ooc-21.

## Aim

Seed 2 of pair_top at a96ffde ends 5.16 ns of wire from `held_run[0]` of the right arbiter, placed at (9, 19), to an explain unit of that arbiter at (77, 35) (pair-ooc-21). `held_run[0]` of the right arbiter also feeds the engines and explain units of the left arbiter, which see beam 0 of the right as their edge beam, so the placer pulls the register between both arbiters. A register of its own for the edge output leaves `held_run[0]` to the right arbiter's own loads.

## Figures

| Tree | pair_top pt_clk, seeds 1 to 6 (MHz) | pair_top dp_clk, seeds 1 to 6 (MHz) |
|---|---|---|
| a96ffde (pair-ooc-21) | 92.46, 88.18, 105.94, 94.30, 93.82, 95.70 | 225.02 and 226.09 (seeds 1 and 2) |
| a96ffde plus the edge register | 89.21, 89.05, 92.08, 100.79, 94.11, 97.94 | 212.00, 211.19, 204.21, 189.43, 202.68, 199.20 |

The copy is in the netlist (`arbiters[1].arbiter.edge_run_copy.edge_run_held`); pair_top places in 33,603 TRELLIS_COMB and 22,251 TRELLIS_FF. The pairing unit testbench output of the short and full runs is byte-identical to that of a96ffde.

The worst pt_clk path of each seed is a different long wire:

| Seed | Path | Longest wire | Wire in path |
|---|---|---|---|
| 1 | bank `window` to `c2_copy_probe`, right arbiter | 6.26 ns | 9.66 ns of 11.21 |
| 2 | pair_top's `run_start[1]` at (63, 24) to an explain unit of the right arbiter at (111, 23) | 5.11 ns | 9.83 ns of 11.23 |
| 3 | bank `window` to `c2_copy_probe`, left arbiter | 7.37 ns | 9.20 ns of 10.86 |
| 4 | `pass_step` to `store_beam`, left arbiter | 4.15 ns | 8.63 ns of 9.92 |
| 5 | `held_run[2]` to an explain unit, left arbiter | 5.40 ns | 8.97 ns of 10.63 |
| 6 | `word_valid` to `held`, right arbiter | 2.05 ns | 8.27 ns of 10.21 |

## Outcome

Not kept. Seed 2 reaches 89.05 MHz, still below the 89.81 MHz stated before, seed 1 falls from 92.46 to 89.21 MHz, and the path that the change removed is replaced on seed 2 by another of the same kind: a register whose loads lie in both halves of a unit spread over the width of the die. Across the six seeds the worst paths are 80 to 90 % wire from six different sources, which no single register copy addresses. This is the fourth change aimed at the seed-2 figure after the explain units' own run parameter copy, their registered list presence and last index, and the restored run_start bypass (pair-ooc-21), and none reached it.
