# Control unit, out-of-context area

The control unit was synthesized and placed out of context with `make
BUILD=build/ctl ctl-ooc` (`syn/ctl/ooc.sh`, seed 1) on commit 435c1bd, in the
same two designs as run 1: `ctl_top` on ctl_clk at 67 MHz and `ctl_dp_ooc`
(pixel sequencer, scanner port and one register responder) on dp_clk at 160
MHz. The dp_clk wrapper now drives the framing counters of both capture sides
into the sequencer. In run 1 they were left undriven, so synthesis removed
their read multiplexer. The starting state (commit 1cfea46) was built again
with the corrected wrapper to give the before figures. The area is counted as
LUT4 equivalents, LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4 from the Yosys
statistics, and nextpnr's TRELLIS_COMB count is given beside it.

## Where the area went

Each module was synthesized alone, and `make BUILD=build/ctl ctl-area`
(`syn/ctl/area.sh` with `syn/ctl/area_report.py`) shared the LUTs of each
whole netlist out among the flip-flops they feed. Abc drops the register
names, so the script takes them from the netlist written before LUT mapping. A
quarter of the unit was read multiplexers and counters: the block 0 read case
(about 390), the 6:1 priority chain that returned read data to the SPI slave
(330) and a second copy for the loader (64), six saturating counters with a
clear in front of the adder (about 55 each), seven time-out counters in the
register bus, and the 16-bit compare of each open pixel's deadline in the
sequencer (77). Each alignment supervisor spent about 180 on the lane targets
(an 8:1 trim multiplexer, an adder and clamp, eight stored targets and nine
7-bit compares). The flash page buffer was read-first, so Yosys emulated it
with 72 flip-flops and 110 LUTs around the block RAM.

| Module, synthesized alone | LUT4 eq. before | after | FF before | after |
|---|---|---|---|---|
| ctl_regs (block 0) | 1,059 | 706 | 489 | 446 |
| ctl_flash with the QSPI engine | 1,107 | 807 | 649 | 436 |
| ctl_bus with five requesters | 774 | 387 | 262 | 196 |
| ctl_align, one side | 671 | 577 | 236 | 237 |
| ctl_spi_slave | 134 | 134 | 195 | 195 |
| ctl_scan | 1,204 | 1,046 | 778 | 498 |

## What changed

The register bus keeps one age counter per master (SPI and loader), cleared
when the access reaches the bus. The wait for the channel and the channel
requester both end the access when it reaches 61, the cycle in which the old
per-channel counter reached 63, so every completion keeps its cycle (worst SPI
access 64 cycles in the `stopped` and `resets` tests, as before). The
requester and responder states, the channel clear and the arming rules are
unchanged, and the Murphi model, which treats the time-out as possible at any
step, still describes the crossing. Block 0 and the flash registers return
read data for one cycle only, zeroed by the synchronous reset of their flops,
so the bus merges all sources with an OR. The loader takes the responder's
held read data directly. The block 0 map is indexed by the low six address
bits, with the higher offsets zeroed by the same reset. SCRATCH and the four
lane trim words, which only the host writes, are read back from a copy in a
second block RAM (the plan gives the unit two). A word of the copy reads as
zero until it has been written since the last reset, through the output reset
of the RAM, and the lane trims stay in flops for the supervisors.

The saturating counters (`ctl_counter`) clear through the synchronous set and
reset input of the flops, with bit 0 kept separate so that a clear and an
event in one cycle still leave one. Only internal state was moved to a
synchronous reset, which needs clock edges while the reset is held. The domain
reset synchronizers give at least two before they release, and no register is
read in reset. The flops that drive ports, the status and the interrupt keep
their asynchronous reset. The PHY reset counts ten DTR periods, which is
exactly 500,000 cycles.

A data lane now steps while the stride less the centre is below its trim,
which with the stride stopping at 127 gives the clamped target without a
stored target or an adder per lane. The trims are latched in the first cycle
of the phase in which the targets used to be worked out. The realignment time
is cleared by a synchronous reset, and nine bits of the FCO error count are
compared, since a window holds at most 262 words.

The flash page buffer is marked `no_rw_check`, because the word read in a
write cycle is never used, and a page read writes each byte into its lane. The
header is checked byte by byte against the expected magic, version and length,
and the QSPI engine reports whether the stream ran to its last byte. The
engine takes its command, address, mode and length from the state of the host
command or the loader instead of held copies.

The sequencer reads the record from the slot memories while the record is
valid, and compares only the tail's timestamp with the side limit. Pixels are
accepted at least 3,060 cycles apart and each retires by its own limit, so no
other open pixel can reach it first. A side status is matched by the group of
four numbers of the tail (or the next group for a slot below the tail),
without stored pixel numbers.

New cases cover what the tests did not reach: lanes stepped to both ends of
the line (`align`), a wrong first version byte and a wrong middle length byte
(`flash_version`, `flash_length`), every copied word written and read back
with a write beyond the block 0 map in between (`blocks`), SCRATCH and a trim
word read as zero after a ctl_clk reset (`ctlreset`, which before read only a
never-written SCRATCH), a silent side recorded exactly 6,145 cycles after the
pixel's issue, the first-sample fields of every record, a silent side on a
slot that an earlier pixel filled, and a status of the next group while the
last slot waits (`sides`). Each failed once on a planted fault, and the faults
are kept in `sim/ctl/mutants.txt` (`lane_clamp`, `header_sticky`,
`first_gate`, `group_wrap`, `copy_reset`, `copy_alias`). The rows whose lines
were rewritten (`no_timeout`, `magic_skipped`, `silent_side`) follow the same
fault on the new line. The limit compare planted one cycle early was caught by
the same timing check.

## Results

| Figure | 1cfea46 (before) | 435c1bd (after) |
|---|---|---|
| ctl_top LUT4, CCU2C, DP16KD | 3,430, 428, 1 | 2,494, 347, 2 |
| ctl_top LUT4 equivalents | 4,286 | 3,188 |
| ctl_top flip-flops | 2,086 | 1,767 |
| ctl_top TRELLIS_COMB | 4,652 | 3,514 |
| ctl_clk | 114.89 MHz | 137.76 MHz |
| dp part LUT4, CCU2C, TRELLIS_DPR16X4 | 642, 99, 38 | 457, 103, 38 |
| dp part LUT4 equivalents | 1,068 | 891 |
| dp part flip-flops | 811 | 532 |
| dp part TRELLIS_COMB | 1,102 | 929 |
| dp_clk | 180.77 MHz | 168.89 MHz |
| Unit, LUT4 equivalents | 5,354 | 4,079 |
| Unit, flip-flops | 2,897 | 2,299 |
| Unit, TRELLIS_COMB | 5,754 | 4,443 |

Run 1 recorded 4,664 and 1,003 TRELLIS_COMB on the older wrapper. A small
change in one module moves the LUT count of the whole netlist by up to about
30 through abc, so differences below that are noise.

```
Info: Max frequency for clock       'ctl_clk': 137.76 MHz (PASS at 67.00 MHz)
Info: Max delay posedge domain_clk[2] -> posedge ctl_clk: 0.94 ns
Info: Max delay <async>               -> posedge ctl_clk: 4.65 ns
Info: Max frequency for clock 'clk': 168.89 MHz (PASS at 160.00 MHz)
Info:   clk-to-q  0.40  0.40 Source scan.retire_number_TRELLIS_FF_Q_31.Q
Info:      setup  0.27  5.92 Source scan.left_memory.0.8$DPRAM_COMB3.WRE
```

The ctl_clk path starts at the page buffer output (4.26 ns clock to output)
and ends in the shift register of the QSPI engine. The dp_clk path now runs
from the retired pixel number through the group increment and the status
compare to the write enable of a slot memory, 0.33 ns inside the period.

## Tests

The unit tests (`make BUILD=build/ctl ctl-lint ctl-regbus ctl-flash ctl-align
ctl-scan ctl-xcheck`, with `ctl-flash` now also running the version and length
images) passed before each of the three commits, and that command passed again
on the final tree. On 435c1bd `ctl-mutants` caught all 23 rows but
`slave_arm`, which is listed as equivalent, and `ctl-coverage` reached 93.8 %
of the lines of rtl/ctl (1,144 of 1,219). `ctl-model` passed with its four
weakened models caught. The access cycle counts that the unit testbench prints
(worst channel access 62 cycles, worst SPI access 64) are the same as before
the change.

## Open points

The target of 3,000 LUT4 equivalents is missed by 1,079. What remains is
mostly function: the block 0 read map over about 340 register bits (about
300), the sequencer's record memories (228) and its read multiplexer over
twelve framing counters (about 210), the two supervisors (about 470 each with
their lane compares) and the flash loader with its CRC (about 630). Moving the
block 0 counters into distributed RAM was estimated at about 50 saved, since
they are few and wide and each needs a read-modify-write. Keeping the counters
in the block RAM copy as well would need a read-modify-write beside the host's
one-cycle reads and was not built. Neither closes the gap.

Only seed 1 was placed. The system testbench (`system-ci` and `system-sweep`)
passed on the committed tree with the control changes. On the shared working
tree, which held uncommitted pairing changes, `system-short` failed on the
arbiter budget (417 and 421 cycles against 360) with and without the control
changes. The counters were not driven to saturation by any test, and the read
of a counter in the cycle of its clear was not tested.
