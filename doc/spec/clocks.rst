Clocks and resets
=================

Clock plan
----------

Two PLLs take the 25 MHz board reference (assumption) from pin PCLKT0_0.
PLL A makes the datapath and point clocks from one VCO, and PLL B makes the
MAC and control clocks. Each ADC clock enters on the PCLK pair of its own
bank, drives that bank's ECLKSYNCB as the edge clock and is divided by 2 in
a CLKDIVF for the capture logic.

.. list-table:: Clocks at grade 8
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Logic
   * - adc_l_eclk, adc_r_eclk
     - 240 MHz
     - DCO pin, ECLKSYNCB
     - IDDRX2F only
   * - adc_l_clk, adc_r_clk
     - 120 MHz
     - CLKDIVF, divide by 2
     - gearbox, FCO word check, strobe mark, sample index, sample FIFO
       write, block 4 or 5
   * - dp_clk
     - 120 MHz
     - PLL A CLKOP
     - sample FIFO read, pixel framing, engines, CFARs, scanner port,
       pixel sequencer, block 1
   * - pt_clk
     - 90 MHz
     - PLL A CLKOS
     - arbiters, solve, calibration store, framer, ring write, block 2
   * - mac_clk
     - 125 MHz
     - PLL B CLKOP
     - MAC, ring read, TXD and TX_CTL through ODDRX1F, block 3
   * - mac_txc
     - 125 MHz, 90 degrees after mac_clk
     - PLL B CLKOS
     - TXC through ODDRX1F only
   * - ctl_clk
     - 50 MHz
     - PLL B CLKOS2
     - SPI, register bus, flash, health, interrupt, alignment supervisor,
       block 0

.. list-table:: PLL settings
   :header-rows: 1

   * - Setting
     - PLL A, grade 8
     - PLL A, grade 7
     - PLL B, both grades
   * - CLKI_DIV
     - 5
     - 1
     - 1
   * - CLKFB_DIV (feedback from CLKOP)
     - 24
     - 4
     - 5
   * - CLKOP_DIV
     - 6 (dp_clk 120 MHz)
     - 6 (dp_clk 100 MHz)
     - 6 (mac_clk 125 MHz)
   * - CLKOS_DIV
     - 8 (pt_clk 90 MHz)
     - 8 (pt_clk 75 MHz)
     - 6 (mac_txc 125 MHz)
   * - CLKOS2_DIV
     -
     -
     - 15 (ctl_clk 50 MHz)
   * - Phase detector
     - 5 MHz
     - 25 MHz
     - 25 MHz
   * - VCO
     - 720 MHz
     - 600 MHz
     - 750 MHz

Every VCO lies inside the ECP5 range of 400 to 800 MHz. mac_txc lags
mac_clk by a quarter period (2.0 ns), which is 1.5 VCO cycles, so
CLKOS_CPHASE is one above CLKOP_CPHASE and CLKOS_FPHASE is 4. The RGMII budget relies on
this phase and nextpnr does not time it, so it is covered by the RGMII budget
in the interface document and by the PLL model in simulation.

Grade 7
-------

The capture clocks stay at 240 and 120 MHz because the ADC fixes them.
dp_clk and pt_clk are derived again from the sample rate and the cycle
budgets, with pt_clk kept at three quarters of dp_clk so that one VCO serves
both through dividers 6 and 8.

The engine must finish 1,024 cycles within a chirp and the sample FIFO must
drain at more than 80 M entries/s, so dp_clk must exceed 80 MHz. The latency
gives the tighter bound. The stages that do not scale with these clocks
take 10.74 us (capture 0.3, crossing 0.5, frame start 1.0 and transmission
8.94), and the rest take 1,664 dp_clk and 860 pt_clk cycles (560 for the
pairing and 300 for the solve). With pt_clk at 0.75 of dp_clk this is 2,810.7
dp_clk cycle times, so the 40 us limit needs dp_clk of at least 96.1 MHz.
dp_clk is therefore 100 MHz and pt_clk 75 MHz, which gives 38.85 us and 1,280
cycles per chirp.

Note that at 100 MHz the chirp stream carries on average four samples in
five cycles.

Reset plan
----------

Every clock domain has its own reset synchronizer with asynchronous
assertion and a three-stage synchronous release. Its input is the OR of:

* RESET_N, for every domain
* the loss of lock of the PLL that makes the clock, at all times and not
  only at power-on (PLL A for dp_clk and pt_clk, PLL B for mac_clk and
  ctl_clk)
* the domain's soft reset bit in block 0 (``RESET_CONTROL``)
* for a capture domain, the alignment supervisor

A loss of lock is counted in a domain of the other PLL, so that the counter
runs on a good clock while the event lasts. The PLL A count is in block 0
(ctl_clk) and the PLL B count is in block 1 (dp_clk). Both counters are
cleared only by RESET_N. When both PLLs lose lock together, which happens
when the reference stops, neither count is reliable.

The soft reset bits of the capture, datapath, point and MAC domains are
levels. A domain stays in reset while its bit is set, and the host clears the
bit to release it. ``RESET_STATUS`` shows each domain's reset as seen back in
ctl_clk and whether its register channel is ready. The bit for ctl_clk itself
gives a pulse of 16 ctl_clk cycles, because the register that holds it is
reset by it. A reset of ctl_clk clears the other soft reset bits, so it
releases every domain that the host held in reset.

Asynchronous assertion means that a capture domain can be reset while its
ADC clock is absent. Its release then waits for the clock, and the
alignment supervisor treats the side as lost until it has realigned it.

Dual-clock FIFOs and the frame ring
-----------------------------------

Every dual-clock FIFO (sample FIFOs, candidate FIFOs, pixel record FIFO,
descriptor FIFO) and the frame ring is reset as one unit. A reset of either
domain is synchronized into both sides. The reader shows empty and the
writer shows full until both sides have been released, and each side learns
of the other's release through a two-flop synchronizer. After both resets
end, the writer accepts its first entry at most three of its own cycles
after the reader's release, and the reader can see it two of its cycles
later. While the unit is held, a writer drops what it cannot write and
counts it with the overflows of that FIFO.

The readers of the candidate FIFOs and of the pixel record FIFO treat a
reset of their FIFOs as a flush, because pixel numbers restart after a
dp_clk reset. The arbiters drop every list that no started run uses, and the
pairing unit drops a pixel record whose run has not started. A run that has
started holds all its lists in pt_clk, so it finishes and its frame is
built. The solve and the framer therefore receive only whole pixels.

Reset of one domain
-------------------

The table gives the outcome of a reset of each clock domain alone. In every
case, no port accepts a transfer while the logic behind it is in reset. A
FIFO or the frame ring shows full to its writer and empty to its reader, and
the register channel of the domain ends an access with an error after the
time-out unless the reset ends first (see the control section).

.. list-table:: Reset of one clock domain
   :header-rows: 1

   * - Domain
     - The domain
     - Neighbours
   * - adc_l_clk or adc_r_clk
     - Gearbox, word boundary, strobe filter and sample index are cleared.
       Block 4 or 5 returns to its reset values. After release the alignment
       supervisor runs the realignment sequence and the side is good again
       at the next accepted strobe.
     - The side's framing in dp_clk sees the sample FIFO empty, ends the
       pixel in progress as lost after 64 dp_clk cycles and treats every
       later pixel of the side as lost. The engines drop their partial bank
       set and the CFARs emit empty lists marked lost. The arbiters and
       framer receive one lost list per beam and chirp, and the other side
       is unaffected.
   * - dp_clk
     - Pixel sequencer (pixel number and timestamp restart at 0), sample FIFO
       readers, pixel framing, engines, CFARs and block 1 are cleared. Block 1 returns to its
       reset values and must be written again. The PLL B lock-loss count is
       kept.
     - The capture sides see the sample FIFOs full and drop their entries,
       counted as overflows. pt_clk sees the candidate FIFOs and
       the pixel record FIFO empty and flushes, so a pixel whose pairing
       run has not started produces no frame. The first pixel after release
       is the first whose strobe is accepted after release.
   * - pt_clk
     - Arbiters (stores and history), solve, framer and block 2 are cleared.
       Block 2 returns to its reset values and must be written again.
       Calibration EBR contents and the slope table are kept, but CALIBRATED
       is cleared, so points are flagged uncalibrated until a load succeeds
       again. A loader write pass in progress ends with a register error.
     - The CFARs see the candidate FIFOs full and drop their lists, and the
       pixel sequencer drops its records. A spectrum that reaches a CFAR
       while both its pages still hold lists that the reset blocked is
       dropped with an empty lost list (counted in CFAR_DROPS), so the first
       pixels after the release can lack those points. The MAC sees the ring empty, and a
       frame in transmission is cut short without FCS so that the receiver
       discards it. The frame sequence restarts at zero.
   * - mac_clk
     - MAC and block 3 are cleared. TX_CTL and TXD are held low while in
       reset, and a frame in progress is cut short without FCS. TXC keeps
       running. The MAC is disabled at reset, so it drops every frame until
       the host enables it again.
     - The framer finds no free slot and drops each pixel, counted. The rest
       of the chain is unaffected.
   * - ctl_clk
     - SPI slave, register bus, flash loader, health counters of block 0
       (except the RESET_N-only counters), interrupt status and soft reset
       bits are cleared. IRQ_N is released, FLASH_CS_N is high and FLASH_D
       is released. The SPI slave arms only on a
       CS_N falling edge seen after release. The supervisor restarts in its
       monitoring state. The side good levels are cleared only by RESET_N or
       a detected loss, and the delay controls stay idle in reset, so both
       sides stay aligned and good.
     - The responder end of every register channel is reset with it, so no
       acknowledge survives. A write that the target had already taken is
       done, and one that it had not seen is not, and the host cannot tell
       which (the order is free). The flash loader releases the flash and
       runs its start-up load after release, first waiting until the flash
       reports that no program or erase is in progress. Every other domain
       keeps running.

A loss of lock of PLL A resets dp_clk and pt_clk together, and a loss of lock
of PLL B resets mac_clk and ctl_clk together. RESET_N resets every domain.

Crossings
---------

Every path from a register in one clock domain to a register in another is
in the table below, with its mechanism and its bound. All clocks are
treated as asynchronous to each other, including dp_clk and pt_clk, which
share PLL A. nextpnr ignores ``set_false_path``, so the routed delay of each
crossing path is taken from the timing report and checked against the
bound. The latency bounds are counted from the source register.

.. list-table:: Clock crossings
   :header-rows: 1

   * - From
     - To
     - Signals
     - Mechanism
     - Bound
   * - adc_l_clk, adc_r_clk
     - dp_clk
     - sample FIFO, one per side
     - dual-clock FIFO, Gray pointers, one-unit reset
     - pointer skew under 6 ns routed, entry visible within 1 write and
       3 read cycles
   * - dp_clk
     - adc_l_clk, adc_r_clk
     - sample FIFO read pointer and release flags
     - Gray pointer and two-flop synchronizers
     - pointer skew under 6 ns routed
   * - dp_clk
     - pt_clk
     - candidate FIFO per side, pixel record FIFO
     - dual-clock FIFO, Gray pointers, one-unit reset
     - pointer skew under 6 ns routed, entry visible within 1 write and
       3 read cycles
   * - pt_clk
     - mac_clk
     - frame ring data, descriptor FIFO
     - dual-clock EBR written before its descriptor is pushed, Gray
       pointers, one-unit reset
     - descriptor skew under 6 ns routed, ring data stable at least 3
       mac_clk cycles before the descriptor is seen
   * - mac_clk
     - pt_clk
     - ring release pointer
     - Gray pointer
     - pointer skew under 6 ns routed
   * - dp_clk
     - mac_clk
     - dp_clk time for the frame age check, 16 bits
     - Gray counter and two-flop synchronizer
     - counter skew under 6 ns routed, lag of at most 3 mac_clk cycles,
       covered by the margin of LATENCY_LIMIT
   * - ctl_clk
     - dp_clk, pt_clk, mac_clk, adc_l_clk, adc_r_clk
     - register channel request, address and write data
     - four-phase request/acknowledge, data held stable from before the
       request until the acknowledge is seen
     - data path under 6 ns routed, access completes within 64 ctl_clk
       cycles or ends in error
   * - dp_clk, pt_clk, mac_clk, adc_l_clk, adc_r_clk
     - ctl_clk
     - acknowledge, read data, channel ready
     - two-flop synchronizer on the acknowledge, read data held stable
       until the request falls
     - data path under 6 ns routed
   * - ctl_clk
     - adc_l_clk, adc_r_clk
     - slip request
     - toggle pulse synchronizer
     - seen within 3 capture cycles
   * - ctl_clk
     - adc_l_clk, adc_r_clk
     - FCO error limit
     - quasi-static level, written only while the side is lost
     - none needed
   * - ctl_clk
     - DELAYF, ECLKSYNCB, CLKDIVF, IDDRX2F
     - LOADN, MOVE, DIRECTION, STOP, RST
     - primitive control inputs driven from ctl_clk registers, STOP
       synchronized inside ECLKSYNCB
     - each level held at least 2 ctl_clk cycles, each step 16 cycles
   * - adc_l_clk, adc_r_clk
     - ctl_clk
     - activity bit, FCO flag, FCO error run, FCO error count
     - two-flop synchronizer, the count Gray-coded. The start of an error
       run also crosses through a toggle pulse synchronizer, because a run
       of ``FCO_ERROR_LIMIT`` + 1 words lasts less than a ctl_clk cycle
     - seen within 3 ctl_clk cycles, count skew under 6 ns routed
   * - ctl_clk
     - dp_clk
     - side good level per side
     - two-flop synchronizer
     - seen within 3 dp_clk cycles
   * - dp_clk, pt_clk, mac_clk, adc_l_clk, adc_r_clk
     - ctl_clk
     - interrupt events
     - toggle pulse synchronizer
     - seen within 3 ctl_clk cycles, events closer than 4 ctl_clk cycles
       merge (the counters stay in the source domain)
   * - ctl_clk, PLL lock, RESET_N
     - every domain
     - resets
     - reset synchronizer, asynchronous assertion, three-stage release
     - release within 3 destination cycles
   * - PLL A lock, PLL B lock
     - ctl_clk, dp_clk
     - lock-loss counters
     - two-flop synchronizer
     - losses shorter than 2 cycles of the counting clock can be missed
   * - PLL A lock, PLL B lock
     - ctl_clk
     - ``RESET_CAUSE`` bits 1 and 2
     - flop set asynchronously while the lock is low, two-flop synchronizer
     - seen within 3 ctl_clk cycles of ctl_clk running
   * - PIXEL_STROBE pin
     - adc_l_clk, adc_r_clk, dp_clk
     - pixel strobe
     - two-flop synchronizer and glitch filter
     - see the capture section
   * - ANGLE pins
     - dp_clk
     - angle word
     - two-flop synchronizer per bit, captured while stable
     - setup and hold given in the interface document
   * - SCK, CS_N, MOSI pins
     - ctl_clk
     - host SPI
     - two-flop synchronizer, oversampled
     - SCK limit given in the interface document
   * - DTR output
     - ctl_clk
     - temperature code
     - two-flop synchronizer, accepted when two samples agree
     - quasi-static

The toggle of a pulse synchronizer and the flops that carry it into the
target domain have no reset. They start at zero from configuration, so a
reset of either domain never changes a toggle level and can neither create
nor remove a pulse. A toggle change that reaches the target while the target
is in reset is taken up without a pulse. A ctl_clk reset therefore leaves the
word slip of each capture side where the supervisor put it.
