# Capture side out of context, run 2

After run 1 the capture side held about 1,523 LUT4 equivalents (LUT4 plus two
per CCU2C) against the 1,200 of the plan, and the whole design must shed
about 30,000. This run takes area out of the side without changing a single
beat, status or event that it produces.

## Where the area went

The side was synthesized alone and `syn/ctl/area_report.py` shared the LUTs
out among the flip-flops they feed. The gearbox words took 331 LUT4
equivalents, because the word was cut from the joined lane bits by a shift of
a four-bit amount and then chosen between a slipped and an unslipped copy.
The FIFO read side compared every entry's 32-bit index with a 32-bit
successor kept for the entry in hand and one kept for the entry moved in
before it (about 160 with the two adders). The register read multiplexer,
the two counters cleared in front of their adders and the lost count with two
adders took about 170 more.

## What changed

- The gearbox word is `joined[shift + 5 : shift]` with a two-bit shift that
  all nine lanes share, cut in two steps of one and two bits. A slip lowers
  the shift by one, which is the same word as before.
- The capture side marks an entry written after a refused write or after a
  reset of the domain. Those are the only ways an index can be skipped,
  because the FIFO delivers entries in the order they were written, so the
  framing takes `!gap` for "follows the entry before it" and compares no
  index. A reset of the FIFO from either side shows full at the writer for at
  least five capture cycles, so an entry lost to it is always followed by a
  marked one. The FIFO grows from 82 to 83 bits in the same 21 DPR16X4.
- Each capture register has its own read flops, zero outside the cycle after
  their read, and the read data are their OR.
- FIFO_OVERFLOWS and STROBE_GLITCHES saturate, as the register map requires
  (they wrapped before), with a synchronous reset and clear on the flops.
- The lost count has one incrementer, enabled by a lost down-chirp end or a
  lost queue entry. `issue_age` and `stall` are six bits, because they stop at
  63 (the match window and the stall limit less one).
- In a second step (876d10c) the zero first-sample index of a lost pixel's
  status comes from the synchronous reset of its flops, and a tail is long
  when `position < 2,046`, which equals `2,048 - position > 2` for the
  positions of an active pixel and needs no subtraction. In a third
  (658d85c, with the control unit) the two register counters stop on the
  carry out of their increment instead of a test of all sixteen bits.

Two changes are for timing. The first version failed dp_clk on two seeds of
four (158.9 and 155.3 MHz) on the usual path from the action decode into
enables. The ends of those paths were the 64 flops of the lost queue, with the
push decision as their enable, and the 176 flops of `first`, `number`,
`end_number`, `end_first` and `chirp_sample`, loaded on single actions. These
now follow their source while nothing holds them. The pixel fields load while
no pixel is active, which includes the start, and the beat fields while no
chirp end is owed, which includes every action that owes one. The free slot of
the lost queue takes the push number in every cycle and only the write pointer
waits for a push. `chirp_sample` carries the head's samples in every cycle,
and the engines read it only with `chirp_valid`.

```
seed 2 (before the timing change): dp_clk: 154.6 MHz against 160 MHz FAILS,
  framing.head_fco_ok -> ... lost_numbers CE (1.48 ns cells, 4.99 ns routing)
seed 3 (final): dp_clk: 160.5 MHz against 160 MHz meets,
  framing.lost_pop ... -> ... M (1.48 ns cells, 4.76 ns routing)
```

## Results

Both runs used `syn/capture/ooc.sh` with seeds 1 to 4, two at a time. The
before figures are those of run 1 (commit 99fc1b2, unchanged since), and
seeds 1 and 2 were run again and gave the same figures.

| Figure | Before (99fc1b2) | 2d699cb | 876d10c | After (658d85c) |
|---|---|---|---|---|
| LUT4 | 1,075 | 709 | 675 | 667 |
| CCU2C | 224 | 187 | 181 | 183 |
| TRELLIS_DPR16X4 | 21 | 21 | 21 | 21 |
| LUT4 + 2 x CCU2C | 1,523 | 1,083 | 1,037 | 1,033 |
| LUT4 + 2 x CCU2C + 6 x DPR16X4 | 1,649 | 1,209 | 1,163 | 1,159 |
| TRELLIS_COMB after placement | 1,779 | 1,331 | 1,281 | 1,277 |
| TRELLIS_FF | 1,395 | 1,352 | 1,352 | 1,352 |
| dp_clk, seeds 1 to 4 (MHz) | 165.4, 160.6, 165.8, 172.0 | 167.3, 173.1, 160.5, 162.2 | 163.1, 175.7, 177.8, 166.1 | 173.8, 165.3, 167.9, 169.1 |
| dco, seeds 1 to 4 (MHz) | 210.4, 217.9, 213.2, 201.2 | 202.0, 203.8, 205.9, 210.7 | 212.3, 206.9, 218.9, 212.5 | 269.6, 258.3, 255.0, 230.5 |

Each side is 490 LUT4 equivalents smaller, 980 for the two, and meets the
1,200 of the plan when the FIFO's distributed RAM is left out as in run 1
(1,159 with it). The critical dp_clk path is still the action decode, now
into the head and valid flags, with six LUT levels. The dco path moved from
the gearbox to the FIFO write pointer.

## Tests

`make capture-sim` passes on both commits, and the beats, statuses, issues,
events and summaries of both runs (strobes and faults) are byte for byte those
of the previous RTL, including the cycle of every event. `make system-ci` (the
checker tests, the three short runs and the eight fault runs) and `make
rtl-lint top-smoke` passed on a tree of 255a11e with these files and the
control changes of run ctl-ooc-3, again on 8bf4078, for 876d10c on 5ab8a5c
with its one changed file, and for 658d85c on 8988343.

No test reached a refused write outside a reset, so a side that never marked
a gap after one passed every check of `capture-sim`, and so would the old
index compare with its check removed. The fault run now also stops dp_clk for
1 us inside pixel 19, without a reset, and the FIFO refuses 51 writes. The
previous RTL and 2d699cb give identical outputs on that run, and the side
without the mark fails it:

```
FAIL  chirp samples equal the model pixel 19: samples differ; pixel 19: samples differ
FAIL  faults made lost pixels 4 lost
```

## Not checked

- The whole design was not placed again, so the in-context dp_clk is open.
- Hold timing is not reported by this nextpnr log.
- No test drives a capture counter to saturation.
- The framing counters of block 1 (EARLY to LONG_TAILS) cannot be cleared by
  a write as the register map says, because no clear reaches the capture
  side from block 1. This was so before this run and needs a port at the top
  level.
- `make top-four-state` still stops on `rtl/pair/pair_top.sv`, so no
  four-state run covers the new flops. The capture RTL compiles under Icarus.
