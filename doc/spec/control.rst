Control
=======

The control unit runs on ctl_clk (50 MHz). It contains the SPI slave, the
register bus with one request/acknowledge channel per clock domain, the
flash loader and flash commands, the health counters, the DTR temperature
reading, the interrupt and the alignment supervisor of the capture section.
The registers of block 0 and the SPI transaction format are given in the
interface document.

SPI slave
---------

The host is the SPI master, in mode 0 (SCK low when idle, data sampled on the
rising edge and changed after the falling edge), most significant bit first.
SCK, CS_N and MOSI pass through two-flop synchronizers into ctl_clk and their
edges are found there, so the slave never uses SCK as a clock. MOSI is taken
at each rising edge of SCK, and MISO is driven from a ctl_clk register after
each falling edge. MISO is high impedance while CS_N is high.

The slave arms only on a falling edge of CS_N that it sees while out of
reset. After a ctl_clk reset it ignores SCK and MOSI until CS_N has been seen
high and then low, so a reset that ends inside a transaction never turns the
tail of that transaction into a command. A rising edge of CS_N ends the
transaction at any point. A transaction cut short before its last address
bit does nothing, and a write is carried out only once its 32 data bits are
complete.

Register bus
------------

The bus carries 16-bit word addresses and 32-bit data. Bits 15:12 select the
block, and each block lies in one clock domain (see the data formats
section). It has two masters, the SPI slave and the flash loader, and serves
one access at a time. The SPI slave wins when both request in the same
cycle. An access to block 0 completes in two ctl_clk cycles. An access to an
address that no block decodes completes at once with the unmapped error and
reads as zero.

Each of blocks 1 to 5 is reached through its own channel, a four-phase
request/acknowledge handshake between a requester in ctl_clk and a responder
in the block's domain. The requester holds the address, direction and write
data stable from before it raises the request until it has seen the
acknowledge, and the responder holds the read data stable from the
acknowledge until it has seen the request fall. The requester issues only
after it has seen the acknowledge low and the responder alive.

.. list-table:: Requester states (ctl_clk)
   :header-rows: 1

   * - State
     - Request
     - Leaves when
   * - CLEAR
     - low, channel clear asserted
     - acknowledge and alive are both seen low, to WAKE
   * - WAKE
     - low
     - alive is seen high with the acknowledge low, to IDLE
   * - IDLE
     - low
     - an access is issued, to BUSY
   * - BUSY
     - high
     - the acknowledge is seen high, to DRAIN with the access complete. Alive
       is seen low or the time-out ends, to CLEAR with an error completion
   * - DRAIN
     - low
     - the acknowledge is seen low, to IDLE. The time-out of a waiting
       access ends, to CLEAR with an error completion

.. list-table:: Responder states (block domain)
   :header-rows: 1

   * - State
     - Acknowledge, alive
     - Leaves when
   * - RESET
     - low, low
     - the domain reset and the channel clear are both released, to ARM
   * - ARM
     - low, low
     - the request is seen low, to IDLE with alive high
   * - IDLE
     - low, high
     - the request is seen high, to ACCESS with the access presented to the
       block
   * - ACCESS
     - low, high
     - the block is ready, to CAPTURE
   * - CAPTURE
     - low, high
     - the read data are captured, to ACKED
   * - ACKED
     - high, high
     - the request is seen low, to IDLE

The access is carried out once, in ACCESS. The read data of blocks 1, 4 and
5 are valid only in the cycle after the access, as those of block 0 are, and
the responder captures them in that cycle and holds them through ACKED and
through a reset of the channel. The bus in turn takes a channel's read data
in the cycle in which the requester sees the acknowledge.

The channel clear and the domain reset put the responder in RESET
asynchronously, so they act while the domain clock is stopped. The
responder's request synchronizer resets to high, so that ARM must see the
request low before it can take one. A request raised before a reset is
therefore never taken for a new access after it.

Access to a stopped or reset domain
-----------------------------------

Every access to blocks 1 to 5 ends within 64 ctl_clk cycles (1.28 us) of
being presented to the bus, either complete or with an error. The time-out
counts from that moment, so it includes any wait for the other master or for
a channel that is not yet IDLE. A normal access to the slowest domain
(pt_clk at 75 MHz) completes in about 10 ctl_clk cycles.

An error completion is followed by CLEAR on that channel, which resets both
ends before the channel is used again. A late acknowledge of the failed
access cannot complete a later one, because the responder is reset and must
see the request low before it serves again. While the channel is not IDLE,
each access to its block ends with the time-out error after 64 cycles and
accesses to other blocks are unaffected.

Take the case in which the left ADC loses its clock and the host reads a
left capture register (block 4). The requester raises the request and no
acknowledge comes. After 64 cycles the access ends with the time-out error,
the read returns zero and the status byte of the SPI response shows the
time-out. The channel goes to CLEAR, which resets the responder at once, and
to WAKE, where it stays until the capture domain runs and leaves reset
again after realignment. Until then every access to block 4 ends with the
time-out error after 64 cycles, and the bus never hangs.

The host sees an error in two places:

* the status byte of each SPI read, which reports that read and any write
  that failed since the previous status byte
* ``STATUS`` in block 0, with a sticky bit for the unmapped error and one
  for the time-out of each block, which can raise the interrupt, together
  with ``BUS_ERROR_ADDRESS`` and ``BUS_TIMEOUTS``

The register crossing, with clock stops, domain resets and ctl_clk resets at
any point, is model-checked with Murphi (``sim/ctl/regbus.m``, run by ``make
model``). The model checks that no access is carried out twice or after it
has ended, that no completion carries another access's data, that a request
is raised only on a clear channel, and that the requester always returns to
IDLE. Four variants with one safeguard removed each fail the check. They
drop the channel clear, the arming after reset or the wait for the
acknowledge low, or clear the read data with the responder reset. The model leaves out the data
widths and the time-out length, which it treats as possible at any step.

Register writes while running
-----------------------------

Settings are sampled by their units at a defined boundary, given in each
unit section (the CFAR at the start of a scan, the framer addresses in the
header cycles of each frame). A write that completes close to a boundary may
take effect at that boundary or at the next one, and the order is free.

Flash
-----

The flash is a 16 MiB QSPI NOR device with 3-byte addresses (assumption).
Its clock is ctl_clk divided by 2 (25 MHz), driven onto the configuration
clock pin through USRMCLK. The loader reads with the quad output fast read
command (0x6B). Host commands use read (0x03), page program (0x02), 4 KiB
sector erase (0x20), write enable (0x06) and read status (0x05). The flash
layout and the calibration region are given in the calibration section.

The loader runs after ctl_clk leaves reset and on the LOAD command. It first
reads the flash status until no program or erase is in progress, then runs
the CRC-only pass and the write pass of the calibration section. Its writes
go through the block 2 channel. A register error during the write pass ends
the load with that error and leaves CALIBRATED clear. At 25 MHz a pass reads
104,464 bytes in about 8.4 ms, and the write pass, about 26,000 register
writes, overlaps its reading, so a load takes about 17 ms. While the loader
waits for the register bus it holds SCK low at a byte boundary, so a pass can
take longer than its byte count at 25 MHz.

The host reaches the flash through ``FLASH_COMMAND``. A page program writes
``FLASH_LENGTH`` bytes (1 to 256) of the 256-byte page buffer to the page at
``FLASH_ADDRESS``, and a sector erase clears 4 KiB. Both are preceded by the
write enable command, and the unit then polls the flash status until the
write is done. The poll time is counted in the 1 ms ticks of the DTR timer,
and the limit is 10 ms for a program and 500 ms for an erase (assumed flash
figures). A write that is still in progress when more than the limit of
ticks has passed ends the command with a failure, so the failure comes
between the limit and 1 ms after it. A read fills the page buffer from
``FLASH_ADDRESS``.

One flash operation runs at a time. A host command that arrives while the
loader or another host command runs is refused (``FLASH_STATUS`` bit 16) and
is not queued. A LOAD that arrives while a host command runs waits until
that command has ended.

Health and interrupt
--------------------

Block 0 holds the counters that belong to ctl_clk. They count PLL A lock
losses, bus time-outs and load failures, and per side the clock and frame
alignment losses, failed realignments and FCO word errors. The counters of
other domains stay in their own blocks (overflows and framing events in
block 1 and blocks 4 and 5, ECC, pairing and frame counters in block 2, MAC
counters in block 3), and the register map lists them all. A counter
saturates unless its register table says that it wraps.

A free-running timer of 50,000 ctl_clk cycles ticks every 1 ms. The tick
starts the DTR, times the PHY reset and counts the flash poll time. The two
alignment supervisors share a free-running prescaler that ticks every 1 us
and count their realignment time (``LEFT_ALIGN_TIME``, ``RIGHT_ALIGN_TIME``)
in its ticks. Because the prescaler is not restarted with a realignment, the
time can read one above the whole microseconds.

The first DTR conversion starts when ctl_clk leaves reset, and one more at
every 1 ms tick. When the conversion is done (DTROUT7
high) its code (DTROUT5 to DTROUT0) is accepted after two equal samples and
shown in ``TEMPERATURE``. A code at or above ``TEMPERATURE_LIMIT`` sets the
temperature bit of ``STATUS``.

IRQ_N is low while any bit of ``STATUS`` is set whose bit in ``IRQ_ENABLE``
is set. An event sets its bit, and the host clears it by writing one.
Events from other domains reach ctl_clk through pulse synchronizers, and two
events of one kind closer than four ctl_clk cycles set the bit once. The
counters in the source domain still count both.

Reset
-----

A ctl_clk reset is described in the reset plan. It clears block 0 except the
counters and cause bits that only RESET_N clears (``PLL_A_LOSSES`` and
``RESET_CAUSE``), resets the responder end of every channel, disarms the SPI
slave and restarts the loader. The alignment supervisors keep the good level
of each side, the FCO tap, the last centre tap, the eye width and the failed
attempts, which only RESET_N clears, so a good side stays good and is not
realigned. Their step returns to monitoring and ``LEFT_ALIGN_TIME`` and
``RIGHT_ALIGN_TIME`` are cleared.
