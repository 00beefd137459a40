# Out-of-context area and timing of the frame path after the area rework

The framer, frame ring and MAC (`frame_path`) took 3,679 LUT4 equivalents at the start of this run, against 2,500 in the specification's resource table. The figures here count a CCU2C as two LUT4 and a TRELLIS_DPR16X4 as six, as the whole-design fit check does. The earlier frame path records counted a DPR16X4 as four, which gives 3,475 before and 2,517 after. The rework keeps every field, check and counter and every cycle of the frame timing: the header still takes 16 pt_clk cycles from the end beat to the commit, and the MAC still decides in five cycles. All figures are from commit de62dde, placed and routed with `syn/backend/ooc.sh frame` at pt_clock 120 MHz and mac_clock 165 MHz, seeds 1 to 3.

## Causes and fixes

The largest single cost was the three 32-bit MAC counters. With an asynchronous reset and a synchronous write-to-clear, each bit needed a LUT for the clear, and each counter a 32-input AND for saturation. The counters now reset and clear synchronously through the flip-flop set/reset input, from a registered copy of the domain reset (Verilator rejects one reset net used both ways), and they stop on the carry out of the increment. The framer counters use the same reset. The MAC ran two byte-wide CRC steps, one for data and one for padding, and selected between them. One step a cycle is all that one byte a cycle needs, so the padding now zeroes the data input of the single step.

The start rule formed 25 a, 24 w and 25 LATENCY_LIMIT with seven adders. Because a and the limit are integers, 25 a + 24 w <= 25 L holds exactly when a + ceil(24 w / 25) <= L. The framer's frames are 82 + 16 n bytes, so w = 94 + 16 n, and ceil(24 w / 25) equals (983 n + 5839) / 64 rounded down for every n from 0 to 64 (checked for all 65 values). The framer sums 983 times each beam's count alongside the point count and passes the 11-bit wire time in the descriptor, which grows from 27 to 38 bits. The MAC keeps its five decision cycles and now adds the wire time to the age and compares the sum with the limit.

The IPv4 header checksum was an 11-term 20-bit sum in one cycle, with two folds, and the point count was eight parallel popcounts and an adder tree. Both are now serial within the existing header cycles: one beam is counted per cycle and one 16-bit term is added per cycle, with the carry wrapped round and two flush steps. The header words are now written in the order 0, 1, 4, 7, 8, 9, 10, 2, 5, 6, 3 and then the mask, so that the words that need the count come after it and the checksum word comes last.

The two held pixel records took 46 DPR16X4 and a 192-bit copy register. They are now two flip-flop records read in place, and the header is an AND-OR of one-hot word selects, with separate terms for the two records so that no 2:1 multiplexer precedes it. A record stays in use until its frame is committed, so the end beat of the pixel after next must not arrive within the 16 header cycles. The pairing unit delivers pixels hundreds of pt_clk cycles apart, and the testbenches space them by microseconds (run frame-ooc-2 shows what a closer burst did to this version). The point mask is cleared synchronously after each frame and each dropped pixel, and the lost beams are removed as the mask word is written. The registers are decoded from their offset within the block, and the high address bits are compared once for the hit.

In the MAC, the two-word buffer moved from LUT RAM to flip-flops. The next point slot came from a 64-bit mask with a bit cleared per point and a two-level priority encoder. The mask is now kept whole, a byte of beams still to visit and a byte of returns of the current beam are kept beside it, and the slot is ready at the same cycle as before.

## Failed runs

The first placement reached 85.07 MHz on pt_clock, because Yosys mapped the product 983 x count onto a MULT18X18D behind the byte multiplexer and the popcount:

```
Info: Max frequency for clock  'pt_clock': 85.07 MHz (FAIL at 120.00 MHz)
Info:      logic  3.07  9.57 Source framer.beam_count_MULT18X18D_B3.P1
```

The product is now a nine-entry table and the beam count is registered one cycle ahead, counted from the mask of the COUNT cycle with the side's lost flag applied there. The second placement met pt_clock (126.5 and 121.7 MHz) and missed mac_clock (161.6 and 160.6 MHz). One path ran from the next-beam priority encoder through the byte multiplexer into the returns byte, and the other was the Gray-to-binary conversion of the dp_clk time, six LUT levels in front of the age subtraction. The next beam is now registered one cycle behind the beams byte, and the conversion is split around its register: the register keeps, for each bit, the XOR of the Gray bits up to the top of its group of four, and the age subtraction starts one LUT level after it. The time still crosses in the same number of mac_clk cycles.

## Results

```
Info: Max frequency for clock  'pt_clock': 129.27 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'mac_clock': 171.70 MHz (PASS at 165.02 MHz)
```

| Version | LUT4 | CCU2C | DPR16X4 | LUT4 equivalent | FF | EBR | MULT18X18D |
|---|---|---|---|---|---|---|---|
| before (backend-ooc-2) | 2,605 | 231 | 102 | 3,679 | 1,511 | 8 | 0 |
| after (de62dde) | 1,977 | 186 | 42 | 2,601 | 1,786 | 8 | 0 |

| Unit, synthesized alone | Before | After |
|---|---|---|
| point_framer | 2,137 | 1,623 |
| frame_ring | 83 | 101 |
| mac_tx | 1,477 | 885 |

| Clock | Target | Before, seed 1 | seed 2 | seed 3 | After, seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|---|
| pt_clock | 120 MHz | 155.3 MHz | 152.9 MHz | 154.6 MHz | 135.0 MHz | 129.3 MHz | 135.3 MHz |
| mac_clock | 165 MHz | 172.9 MHz | 166.8 MHz | 178.6 MHz | 171.9 MHz | 177.1 MHz | 171.7 MHz |

The worst pt_clock path now runs from the header word select through the AND-OR into the ring write data register (7.74 ns on seed 2), and the worst mac_clock path through the fetch control from the read-flight flags (5.82 ns on seed 1). The frame testbench (32 frames), the chain testbench (12 scene frames), the four-state Icarus run and the system testbench (`make system-ci`) pass byte for byte. A wire time raised by 41 dp_clk cycles for a full beam was tried in the frame testbench and failed it, with two frames more than expected.

## Not checked

The 2,500 of the specification is still missed by 101 LUT4 equivalents. The framer's register read multiplexer (about 200 LUT4), the input queue (33 DPR16X4) and the header AND-OR are the largest parts left. The netlist testbench (`make backend-netlist`) was not run. As before, hold was not checked out of context, the clocks are not on global nets, and the crossing paths of the ring are not bounded here.
