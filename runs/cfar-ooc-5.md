# CFAR out of context, run 5

Run of `make cfar-ooc` at commit 7fe2eed, which replaces the window chain,
threshold pipeline and list of run 4 (2d225a5) and places the spectrum
buffer in PDPW16KD cells. Out of context on the LFE5U-85F
(CABGA554, speed 8) with a 160 MHz target, seeds 1 to 4 side by side, two at
a time. All four seeds meet the target. The words, list ends, counters and
port timing are those of run 4 cycle for cycle (`make cfar-equiv`).

```
synthesis: LUT4 694, CCU2C 206, TRELLIS_DPR16X4 54, TRELLIS_FF 752, DP16KD 0, PDPW16KD 2
LUT4 equivalent (LUT4 + 2 x CCU2C): 1106
seed 1: 192.2 MHz meets 160 MHz, TRELLIS_COMB 1532, TRELLIS_FF 752, DP16KD 2, critical path bin_count_TRELLIS_FF_Q_1 -> left_inside_TRELLIS_FF_Q (1.48 ns cells, 3.73 ns routing)
seed 2: 185.4 MHz meets 160 MHz, TRELLIS_COMB 1532, TRELLIS_FF 752, DP16KD 2, critical path bin_count_TRELLIS_FF_Q_1 -> left_inside_TRELLIS_FF_Q (1.48 ns cells, 3.92 ns routing)
seed 3: 186.0 MHz meets 160 MHz, TRELLIS_COMB 1532, TRELLIS_FF 752, DP16KD 2, critical path scan_start_TRELLIS_FF_Q_DI_LUT4_D_Z_LUT4_Z_B_LUT4_C_Z_TRELLIS_FF_CE_1 -> candidate_word_TRELLIS_FF_Q_28 (1.48 ns cells, 3.90 ns routing)
seed 4: 183.4 MHz meets 160 MHz, TRELLIS_COMB 1532, TRELLIS_FF 752, DP16KD 2, critical path stronger_TRELLIS_FF_Q_1 -> entry_magnitude[6]_TRELLIS_FF_Q_4 (1.48 ns cells, 3.98 ns routing)
PASS
```

The limiting paths are the left-window edge (bin counter compare into its
flag), the list insertion (rank count into the slot registers) and the
output word, each with four LUT levels and under 4 ns of routing.

## What took the area

`syn/cfar/area.py` counts the flip-flops of the netlist by register and
shares every LUT and carry cell among the registers it feeds. On the netlist
of run 4 it gave the split below.

| Part | FF run 4 | FF run 5 | LUT4 eq run 4 | LUT4 eq run 5 |
|---|---|---|---|---|
| Window taps and delay lines | 828 | 57 | 172 | 52 |
| Block RAM read logic and output registers | 218 | 0 | 92 | 9 |
| Running sums | 197 | 120 | 136 | 103 |
| Threshold product and comparison | 335 | 134 | 375 | 344 |
| Sorted list and low-band peak | 159 | 125 | 336 | 189 |
| Peak, interpolation and bin pipeline | 167 | 87 | 168 | 113 |
| Job queue and job registers | 33 | 9 | 13 | 10 |
| Everything else | 284 | 220 | 340 | 285 |
| Total | 2,221 | 752 | 1,634 | 1,106 |

The window was a shift chain of sixteen 36-bit words with six more taps for
the guard setting and the cell under test. It is now three 16-word LUT RAM
delay lines: the bin leaving the right window, the power of the cell under
test when the threshold needs it, and its magnitude, whose log is computed
from the leaving bin. The left sum runs through two 16-word RAMs in series
read asynchronously one into the other, which removes the 40-bit bank
multiplexer of the 32-word history.

Yosys had added read-before-write logic to both inferred block RAMs (146
flip-flops and their multiplexers), because the scan reads and the spectrum
writes share a clock. A scan never reads the page being written, so the
halves are now PDPW16KD cells, as in the FFT banks, with their own output
register in place of the 72 fabric registers behind the reads. The
testbench checks the page rule on every beat.

The threshold carried the power and the sums through six stages of 36 to 44
bits. It now reads the power from its delay line three cycles after the sum,
forms `(4 + m) S` in one adder (`7S` as `8S + 1 + ~S`) and applies the
exponent as a right shift of `2 (4 + m) S`, which is exact because the power
is an integer. The comparison is the sign of a 37-bit difference, since yosys
builds `>` with a LUT beside every carry cell (22 CCU2C and 46 LUT4 for 45
bits, against 23 CCU2C for the difference). The list no longer shifts its eight
magnitudes in rank order. They stay in their slots, only 3-bit slot numbers
are kept in rank order, and the rank is the count of the eight comparisons.
The job queue keeps its four entries in eight slots of its LUT RAM, so the
entry of the job in hand is not written again before its list end, and the
tag, page and lost bit are read from it rather than copied into 21
registers.

## Before and after

| Figure | Run 4 (2d225a5) | Run 5 (7fe2eed) |
|---|---|---|
| LUT4 with carry cells counted as two | 1,634 | 1,106 |
| TRELLIS_COMB after placement | 1,956 | 1,532 |
| TRELLIS_FF | 2,221 | 752 |
| TRELLIS_DPR16X4 | 32 | 54 |
| DP16KD | 2 | 2 |
| Worst of four seeds | 170.3 MHz | 183.4 MHz |

Eight CFARs now need about 12,260 TRELLIS_COMB, 6,020 flip-flops and 16
EBR, against 15,650, 17,770 and 16 before. The flip-flop target of 900 per
CFAR is met. The LUT4 target of 1,100 is missed by 6. The threshold
product, its exponent shift and the comparison take 344 of the 1,106 LUT4
equivalents. They are exact over 36 to 45 bits with a 3-bit exponent, so a
barrel of three levels and two operand multiplexers remain. Further
attempts gave no lasting gain: a list comparator written as logic (13 LUT4
against 5 CCU2C), the shift written most significant level first (119
against 122), an interpolation table reached from one subtractor (99 LUT4
against 44), the bin counter's constant upper bits loaded by a synchronous
set (1,113 in all), and one increment shared by the two drop counters (1,105,
not kept for its 16-bit multiplexer). The DPR16X4 count rose by 22, and each
one occupies about six logic cells, which TRELLIS_COMB includes.

## Not checked

Hold timing is not reported by this nextpnr log. The CFAR inside the routed
top and a grade-7 run were not made. The system testbench of the top
(`system-ci`) passes on all eleven runs with this CFAR. Before the pairing
budget of the system check became 500 cycles, every run failed at its
360-cycle arbiter bound, with this CFAR and with that of run 4 alike. Built
from the same tree, the two gave identical checker output, frames and pair
monitor files on all eleven runs, with no frame mismatch.
