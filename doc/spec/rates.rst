Rates and budgets
=================

The sample rate fixes every other rate. Each beam is sampled at 80 MS/s and
a chirp is 1,024 samples, so a chirp lasts 12.8 us and a pixel (up and down
chirp) 25.6 us. A beam makes 39,062.5 pixels per second and the sensor
312,500.

Lanes and gearing
-----------------

A sample has 12 bits and a channel has two lanes, so each lane carries 6 bits
per sample at 480 Mb/s. The bit clock (DCO) runs at 240 MHz and both of its
edges are used. The frame clock (FCO) runs at the sample rate.

Each lane enters an IDDRX2F on the 240 MHz edge clock and leaves it as 4 bits
per cycle of the 120 MHz capture clock (X2 gearing), again 480 Mb/s. A 4-to-6
gearbox turns three 4-bit words into two 6-bit lane words, so each channel
delivers two samples every three capture cycles. The capture clock is the
edge clock divided by 2 and is tied to its ADC, so it stays at 120 MHz on
both speed grades.

.. list-table:: Rates
   :header-rows: 1

   * - Quantity
     - Value
   * - Lane rate
     - 480 Mb/s
   * - DCO, edge clock
     - 240 MHz
   * - Capture clock (adc_l_clk, adc_r_clk)
     - 120 MHz
   * - Samples per channel per capture cycle
     - 2/3
   * - Chirp
     - 1,024 samples, 12.8 us
   * - Pixel
     - 2,048 samples, 25.6 us
   * - dp_clk cycles per chirp
     - 1,536 at 120 MHz, 1,280 at 100 MHz (grade 7)
   * - pt_clk cycles per pixel
     - 2,304 at 90 MHz, 1,920 at 75 MHz (grade 7)

Sample FIFO
-----------

The four channels of a side share one dual-clock FIFO from the capture clock
into dp_clk, 16 entries in distributed RAM. An entry holds the four samples
of one sample instant with its sample index, FCO flag and strobe mark. The
writer puts one entry per sample instant, which is two entries in three
capture cycles. The reader takes one entry in every dp_clk cycle in which
the FIFO is not empty. It never stalls, because the chirp stream into the
engines has no ready signal.

An entry becomes visible to the reader at most one capture cycle and three
dp_clk cycles after it is written (write pointer register and the two-flop
Gray pointer synchronizer, with one cycle of phase). That is 33 ns at grade 8
and 38 ns at grade 7, in which the writer can add at most four entries. The
occupancy therefore never exceeds five entries, and the writer, which sees
the read pointer up to three capture cycles late, never sees more than
eight. The depth of 16 leaves eight entries of margin.

The read capacity is 1.5 times the write rate at grade 8 and 1.25 times at
grade 7. The ADC clocks and dp_clk come from independent oscillators and
drift by their own tolerance, which is taken as 100 ppm each (assumption).
A drift of 0.02 % does not erode a surplus of 25 %, so the occupancy cannot
build up over time and the FIFO never overflows. A write into a full FIFO is
still counted, and the testbench fails on any that is not caused by a reset
of dp_clk or of the capture domain, which refuses a few writes in the cycles
around its release at every realignment (see the reset plan).

Engines and CFAR
----------------

An engine has two bank sets. One collects the next chirp while the other is
computed, so the computation of a chirp must end before the next chirp has
been collected. The engine budget is 1,024 dp_clk cycles from the last
sample of a chirp to the last spectrum word. The architecture estimate is
640 butterfly cycles (four radix-4 passes and one radix-2 pass over 512
points at one radix-4 butterfly per cycle, 5 x 128), 60 pipeline cycles and
270 cycles for the split pass (256 bin pairs at two bins per cycle and 14
cycles of pipeline), 970 cycles in all. The FFT section gives the schedule
of the engine as built against the same budget.

The CFAR budget is 640 dp_clk cycles from the spectrum being complete to the
last candidate of the chirp. It scans 512 bins at one bin per cycle and
holds each spectrum in its own double buffer, so it is free again long
before the next spectrum.

.. list-table:: Engine and CFAR margins
   :header-rows: 1

   * - Figure
     - Grade 8
     - Grade 7
   * - Chirp, dp_clk cycles
     - 1,536
     - 1,280
   * - Engine budget and estimate
     - 1,024 and 970
     - 1,024 and 970
   * - Margin of the budget within a chirp
     - 512
     - 256
   * - CFAR budget
     - 640
     - 640
   * - Margin of the CFAR within a chirp
     - 896
     - 640

Candidate FIFO
--------------

A CFAR sends at most nine candidate words and one list-end word per chirp,
so the four CFARs of a side send at most 40 words per chirp into that
side's candidate FIFO. The FIFO has 64 entries of 44 bits. It holds a whole
chirp of the side with room for the pointer synchronization, so the reader
in pt_clk may be busy for up to a chirp (12.8 us) without the CFARs ever
seeing the FIFO full. The four CFARs share the write port in dp_clk, so the
last list of a side can leave its CFAR up to 30 dp_clk cycles after the
first. This wait is part of the crossing stage in the latency budget.

The pixel record FIFO beside it holds four records of 192 bits. A record is
written when both sides have ended the pixel and is released when the framer
closes that pixel's frame, about 25 us later at grade 8 and 29 us at grade 7
(the stages from the engine to the frame). With a pixel every 25.6 us at
most two records wait, and two entries are spare.

Pairing and solve
-----------------

The pairing budget is 560 pt_clk cycles per pixel, from the last down-chirp
list of the pixel to the last pair out. The architecture gave 360 cycles to
one lane per beam with the four lanes of an arbiter in parallel. Built that
way, one arbiter needs about 69,000 logic cells, so the two do not fit beside
the rest of the design. Each arbiter therefore has two engines, and each
engine serves two beams in turn (design review row E). The budget was then
raised from 500 to 560 cycles so that each arbiter can run its copy and fold
tests on one bank of comparators instead of two (design review row K). The
pairing section gives the count of its design against this budget.

The solve accepts one point every two pt_clk cycles. A pixel has at most 64
points (eight per beam), which take 128 cycles to issue. The budget for the
solve and calibration of 64 points is 300 pt_clk cycles, which leaves 172
cycles for the pipeline. The calibration store gives the solve the highest
priority at its port, so the solve never waits for it.

Output bandwidth
----------------

A frame carries the points of one pixel of all good beams. The largest frame
has 64 points and the payload header is 40 bytes (framer section).

.. list-table:: Largest frame
   :header-rows: 1

   * - Part
     - Bytes
   * - Ethernet header
     - 14
   * - IPv4 header
     - 20
   * - UDP header
     - 8
   * - Payload header
     - 40
   * - 64 point records
     - 1,024
   * - Frame check sequence
     - 4
   * - Frame, destination address to FCS
     - 1,110
   * - Preamble and start delimiter
     - 8
   * - Inter-frame gap
     - 12
   * - Link occupancy
     - 1,130

The last byte of the largest frame leaves TXD 1,118 byte times (8.94 us)
after the first preamble byte. One such frame per pixel period needs
351 Mb/s, about 35 % of the link. At two returns per beam a frame has 16
points and 342 bytes, and the output is about 110 Mb/s, of which the point
records are 80 Mb/s.

Latency
-------

The limit is 40 us from the last down-chirp sample of a pixel at the ADC
pins to the last byte of that pixel's frame on TXD. The stages are in series
because each waits for the whole down chirp of the pixel.

.. list-table:: Latency budget
   :header-rows: 1

   * - Stage
     - Cycles
     - Grade 8
     - Grade 7
   * - Capture, gearbox and sample FIFO
     -
     - 0.3 us
     - 0.3 us
   * - FFT, split and magnitude
     - 1,024 dp_clk
     - 8.5 us
     - 10.2 us
   * - CFAR and candidates
     - 640 dp_clk
     - 5.3 us
     - 6.4 us
   * - Candidate crossing, waiting for both sides
     -
     - 0.5 us
     - 0.5 us
   * - Claims and pairing
     - 560 pt_clk
     - 6.2 us
     - 7.5 us
   * - Solve and calibration of 64 points
     - 300 pt_clk
     - 3.3 us
     - 4.0 us
   * - Frame completion to first preamble byte
     -
     - 1.0 us
     - 1.0 us
   * - Transmission of the largest frame
     - 1,118 bytes
     - 8.9 us
     - 8.9 us
   * - Total
     -
     - 34.0 us
     - 38.8 us

The crossing stage holds when the pixel offsets of the two sides differ by
at most 24 samples (0.3 us), because the arbiters wait for the lists of both
sides before the cross-beam claims.

Because the limit applies to the last byte on TXD, the MAC counts the
transmission of a frame in its age check. A frame starts only if its age
plus its own transmission time is within the limit, and is otherwise
dropped and counted (framer section).

Resources
---------

.. list-table:: Resource budget on the LFE5U-85F
   :header-rows: 1

   * - Unit
     - LUT4
     - EBR
     - MULT18X18D
   * - ADC capture and alignment (2)
     - 2,400
     - 0
     - 0
   * - Window, FFT and squared magnitude (8)
     - 30,400
     - 64
     - 96
   * - CFAR and candidate list (8)
     - 7,200
     - 16
     - 0
   * - Pairing arbiter (2)
     - 5,000
     - 8
     - 4
   * - Solve
     - 3,500
     - 4
     - 12
   * - Calibration store
     - 600
     - 48
     - 0
   * - MAC and point framer
     - 2,500
     - 8
     - 0
   * - Control, scanner port and health
     - 1,800
     - 2
     - 0
   * - Total
     - 53,400
     - 150
     - 112
   * - Device
     - 83,640
     - 208
     - 156
   * - Use
     - 64 %
     - 72 %
     - 72 %
   * - Grade 7 ceiling, every unit grown by a tenth
     - 58,740 (70 %)
     - 165 (79 %)
     - 123 (79 %)

The EBR counts follow from the storage. An engine has two bank sets of four
512 x 36 banks (8 EBR), and its window and twiddle tables sit in spare words
of the banks (FFT section). A CFAR double-buffers its 512-bin spectrum of 36-bit
words (2 EBR). The calibration store holds 8 beams x 1,536 angle bins x 72
bits, which is 884,736 bits or exactly 48 EBR of 18,432 bits. The 16 KB frame
ring is 2,048 x 64 bits in eight EBR, which gives the framer an 8-byte write
path.

An engine has 12 multipliers, nine for three complex multipliers in
three-multiplication form, one for the window and two for the magnitude.
The right half of each DSP row holds 24 multipliers, so each half of rows
58 and 34 is filled by its two engines with none to spare.

Figures that differ
-------------------

Where the arithmetic gives a different figure from the architecture, the
architecture figure is kept in the tables above and the arithmetic is
recorded here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Architecture
     - Arithmetic
     - Where
   * - Largest frame on the wire
     - 1,110 bytes, 8.9 us
     - 1,110 bytes from destination address to FCS. The last byte leaves
       1,118 byte times (8.944 us) after the first preamble byte
     - Output bandwidth
   * - Link rate of the largest frame per pixel
     - 351 Mb/s
     - 346.9 Mb/s for the frame alone, 353.1 Mb/s with preamble and gap
     - Output bandwidth
   * - Output at two returns per beam
     - about 110 Mb/s (the requirements give about 80 Mb/s)
     - 113.1 Mb/s on the link, 80.0 Mb/s of point records
     - Output bandwidth
   * - Latency at grade 8
     - 34.0 us
     - 34.17 us without rounding the stages
     - Latency
   * - Latency at grade 7
     - about 38.8 us
     - 38.85 us without rounding the stages
     - Latency
