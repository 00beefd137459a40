# Control unit, out-of-context area, run 3

The control unit was synthesized and placed out of context with `make
BUILD=build/ctl ctl-ooc` (`syn/ctl/ooc.sh`, seed 1) on commit 658d85c, in the
two designs of runs 1 and 2: `ctl_top` on ctl_clk at 67 MHz and `ctl_dp_ooc`
(pixel sequencer, scanner port and one register responder) at 160 MHz. The
starting state (255a11e) was built again for the before figures. Area is
counted as LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4.

## Cause

Run 2 left 4,079 LUT4 equivalents against the 3,000 of the plan. The first
two attempts narrowed the logic: wide fields went into distributed RAM, the
per-channel copies and counters were merged, and compares were shortened. What
remained were the read multiplexers, about 740 LUT4 equivalents over the
block 0 map (306), the merge of block 0 and five channels in the bus (189),
the block 1 map with its twelve framing counters (208) and the flash
registers (37), besides the function of the unit. A multiplexer costs about
half a LUT4 per input bit, while a flop with a synchronous reset costs none.

## Fix

This run replaces multiplexers by flip-flops, of which 28,000 are spare.

- Every readable register has its own read flops. They load in the cycle
  after an access to the register and are zero otherwise through their
  synchronous reset, so the read data of a domain are an OR of all of them.
  This holds for block 0, the flash registers and block 1. The framing
  counters go straight into their read flops, which replaces the copy of all
  twelve that was registered every cycle for timing.
- The bus takes each channel's read data into its own flops in the cycle in
  which the requester sees the acknowledge, zero otherwise, instead of
  masking all five by the completion.
- Words 4 to 7 of the sequencer's side memories are never written and are
  initialized to the fields of a side that did not report (first index zero,
  lost). The record reads them for such a side, which removes 70 masking
  gates.
- The flash poll time counts the 1 ms ticks of the DTR timer in 9 bits
  instead of cycles in 25. A program or erase now fails between its limit and
  a millisecond after it.
- The payload CRC takes two bits a cycle over the four cycles between the
  bytes of a quad read, instead of a byte in one cycle.
- Both alignment supervisors count their realignment time in the ticks of
  one shared microsecond prescaler, so the time can be one above the whole
  microseconds. The start of the extended eye is taken from the FCO tap,
  which has just stepped below it, instead of from a decrement.
- Every saturating count stops on the carry out of its own increment, which
  the carry chain gives for nothing, instead of a test of all its bits. The
  supervisor's quiet count and sweep tap clear through the synchronous reset
  of their flops, and the DTR timer has the 16 bits that 50,000 needs.

The read data of blocks 1, 4 and 5 now last one cycle, as those of block 0
did after run 2. The responder takes them in that cycle. The unit testbench
of the sequencer sampled them a cycle late and was changed to look at both
cycles around the access, since the data are zero in the one it does not need.

After these changes the dp part failed at 148.99 MHz on the path that run 2
already left 0.33 ns inside the period:

```
clk-to-q  0.40  0.40 Source scan.retire_number_TRELLIS_FF_Q_24.Q
   setup  0.27  6.71 Source scan.right_memory.0.0$DPRAM_COMB3.WRE
Info: 2.29 ns logic, 4.42 ns routing
```

The group of four after the tail's (`next_group`) is now a counter beside
the retired pixel number, loaded when the number passes a multiple of four,
so the status compare starts at flops. This costs about 20 LUT4 equivalents.

## Results

| Figure | 255a11e (before) | 8bf4078 | acf8cf1 | 658d85c (after) |
|---|---|---|---|---|
| ctl_top LUT4, CCU2C, DP16KD | 2,484, 347, 2 | 2,164, 333, 2 | 2,162, 322, 2 | 2,056, 326, 2 |
| ctl_top LUT4 equivalents | 3,178 | 2,830 | 2,806 | 2,708 |
| ctl_top flip-flops | 2,000 | 2,492 | 2,486 | 2,483 |
| ctl_top TRELLIS_COMB | 3,504 | 3,156 | 3,120 | 3,022 |
| ctl_clk | 136.50 MHz | 131.29 MHz | 131.94 MHz | 125.22 MHz |
| dp part LUT4, CCU2C, TRELLIS_DPR16X4 | 462, 103, 38 | 332, 103, 38 | 332, 103, 38 | 299, 103, 38 |
| dp part LUT4 equivalents | 896 | 766 | 766 | 733 |
| dp part flip-flops | 628 | 774 | 774 | 774 |
| dp part TRELLIS_COMB | 934 | 804 | 804 | 771 |
| dp_clk | 163.24 MHz | 176.96 MHz | 176.96 MHz | 179.28 MHz |
| Unit, LUT4 equivalents | 4,074 | 3,596 | 3,572 | 3,441 |
| Unit, flip-flops | 2,628 | 3,266 | 3,260 | 3,257 |

The dp part of 8bf4078 placed with seed 2 as well reached 184.88 MHz, and
its path now runs from the tail pointer through a slot memory read into the
late flag. The ctl_clk path still starts at the page buffer output (4.26 ns
clock to output) and ends in the QSPI engine, so its spread between the runs
is placement. The crossing paths stay short:

```
Info: Max frequency for clock       'ctl_clk': 125.22 MHz (PASS at 67.00 MHz)
Info: Max delay <async>               -> posedge ctl_clk: 4.59 ns
Info: Max delay posedge domain_clk[2] -> posedge ctl_clk: 0.94 ns
Info: Max frequency for clock 'clk': 179.28 MHz (PASS at 160.00 MHz)
```

## Tests

`make BUILD=build/ctl ctl-lint ctl-regbus ctl-flash ctl-align ctl-scan
ctl-xcheck` passed before each commit, with the same worst access cycles as
before (channel 62, SPI 64 in the `stopped` and `resets` tests), the same
loader timing in `flash_good` and the same realignment time in `align`
(136.6 us). `make system-ci`, `make rtl-lint` and `make top-smoke` passed on a
tree of 255a11e with the files of 8bf4078 and those of capture-ooc-2, on
8bf4078 itself, on 7430086 with the supervisor change, and on 8988343 with
the changes of 658d85c.

`make ctl-mutants` on 8bf4078 and again on 658d85c caught all 22 rows but
`slave_arm`, which is listed as equivalent. The row `first_gate` follows its
fault to the read address of the side memory and is caught on the lost flags
of pixel 5. The sequencer testbench first failed 7 register reads with its old
read task, which sampled a cycle after the data. `make ctl-coverage` on 658d85c reached
94.5 % of the lines of rtl/ctl (1,195 of 1,265, against 93.8 % in run 2), and
`make ctl-model` passed on 8bf4078 with its four weakened models caught.

## Open points

The target of 3,000 is missed by 441 after three attempts of different kinds,
and stays listed with this figure. What remains is function rather than
selection: the two alignment supervisors with their lane compares (about 820
together), the flash loader with its QSPI engine and page buffer ports (about
580), the block 0 registers with their counters (about 450) and the read OR
that merges every source of the bus (about 220), and in the dp part the
sequencer's record memories (228 in distributed RAM) and the 64-bit time
base.

Two further changes were worked out and not built. Sharing one supervisor
between both sides by turns would need a multiplexer on every bit of the
state that a side keeps, about 250 LUT4 equivalents for a saving of about 470.
Keeping the block 0 counters in block RAM with a read-modify-write would save
about 100, but the host reads and the updates need separate ports, which
takes two more block RAMs of 18-bit ports, and a clear during an update needs
its own ordering rule.

Only seed 1 was placed for `ctl_top`. The crossing delays come from an
out-of-context placement. The flash poll time-out is not reached by any test,
and no test drives a counter to saturation.
