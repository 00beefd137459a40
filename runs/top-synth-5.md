# Top synthesis, run 5

The whole design with the pairing unit, synthesized twice from the same RTL: with the flow of 65f14e5 and with the carry map of cca29e9. The pack counts come from nextpnr-ecp5 with a pre-place script that counts the logic cells and the carry cells that the packer adds (`$nextpnr_CCU2C` names), stopped before placement.

```
make synth WITH_PAIRING=1                      # in a checkout of each commit
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/top-full/bamburgh_top.json \
    --lpf rtl/top/bamburgh.lpf --pre-place <count script> --placer static
```

## Cause

Runs 7 and 8 of the place and route did not converge, with congestion spread over the whole die. Of the 74,018 logic cells of the packed netlist of 65f14e5, 4,464 were carry cells that nextpnr had added, one feed-in and one feed-out CCU2C for each of the 1,116 carry chains. The packer adds a feed-in whenever the first CIN of a chain has a net, and Yosys ties it to the constant carry-in of the adder (590 chains to ground, 505 to VCC, 21 to logic). It adds a feed-out whenever the last COUT has a net, which Yosys always writes, also without a load. The feed-ins also carried the constant nets to 1,095 LUT inputs, and `$PACKER_VCC_NET` and `$PACKER_GND_NET` were among the three most congested nets of run 8.

## Fix

`syn/top/carry_map.v` maps every `$alu` of more than four bits with a constant carry-in. The first half of its chain generates the carry from its LUT2 (D0 tied high, which keeps the LUT4 at zero), so the chain does not depend on CIN, and bit k of the sum lies in half k + 1. An adder of odd width fills the half that the stock map leaves idle, and one of even width takes one more CCU2C, as many cells as the feed-in it replaces. `syn/top/open_carries.py` then sets the CIN of these chains and every COUT without a load to `x` in the netlist, so the packer adds neither cell. Adders with a carry-in from logic keep the stock map.

`make carry-map-check` (in CI) maps 252 adders (widths 5 to 17, three operand shapes, signed and unsigned, carry-in 0 and 1, B inverted, plain and selected by a signal) with the carry map and with the generic gate map, flattens the CCU2C through the simulation model of the Yosys library and proves each pair equal with `sat`. It failed on a map with the two generator values swapped and on one whose carry term from logic dropped the propagate of B.

## Results

| Figure | 65f14e5, stock | cca29e9, carry map |
|---|---|---|
| LUT4 | 43,261 | 43,268 |
| CCU2C | 9,492 | 10,156 |
| TRELLIS_DPR16X4 | 1,217 | 1,217 |
| LUT4 equivalents (CCU2C as 2, DPR16X4 as 6) | 69,547 (83.2 %) | 70,882 (84.7 %) |
| TRELLIS_FF | 55,064 | 55,061 |
| carry cells added by the packer | 4,464 | 120 |
| TRELLIS_COMB after packing | 74,018 (88.5 %) | 71,009 (84.9 %) |
| block RAM (DP16KD and PDPW16KD) | 189 | 189 |
| MULT18X18D | 134 | 134 |

The synthesis fit check counts LUT4 equivalents, so it reports the larger figure with the carry map, while the packed design is 3,009 logic cells smaller. Synthesis took 9 min 10 s.

## Not checked

The unit out-of-context scripts keep the stock map, so their figures still contain the added carry cells. No netlist simulation of the whole design was run with either map, and the carry map is proved only against the generic `$alu` of Yosys, not against the RTL.
