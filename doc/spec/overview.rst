Point former
============

The point former turns the beat samples of eight lidar beams into calibrated
XYZ points. It is an LFE5U-85F (CABGA554), closed first on speed grade 8 and
then on grade 7 at the same sample rate, point rate and latency.

Two quad-channel 12-bit ADCs deliver 80 MS/s per beam on LVDS, each channel
on two lanes with a bit clock (DCO) and a frame clock (FCO). The left ADC
carries beams 0 to 3 and the right ADC beams 4 to 7, channel ``c`` of a side
being beam ``4 s + c`` for side ``s`` (0 left, 1 right). Beams are adjacent
in index order, so beams 3 and 4 are neighbours across the two ADCs. The
scanner controller supplies a 16-bit angle word and a pixel strobe, and the
host microcontroller reaches the register bus over SPI. Points leave as
16-byte records in UDP frames on a gigabit RGMII PHY, one frame per pixel.
A QSPI flash holds two configuration images and the calibration tables.

Each beam sweeps a triangular chirp. A pixel is 1,024 up-chirp samples
followed by 1,024 down-chirp samples. Every chirp is windowed (Hamming) and
transformed as a 512-point complex FFT of packed real samples, and its power
spectrum is searched by cell-averaging CFAR for up to eight peaks and one
low-band peak. Per pixel and beam, up-chirp and down-chirp peaks are paired.
Range follows from the sum of the two beats and radial velocity from their
difference, with the sign folding of fast targets resolved by ordered
discriminators. The solve applies the exact range-Doppler coupling, the
scan-angle-dependent slope correction and the per-pixel calibration, and
forms XYZ.

The chain is the same for both sides up to the pairing arbiters. A side that
loses its ADC clock or frame alignment is marked lost per pixel and the
other side keeps producing points. The solve, calibration store and framer
are shared.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Instances
     - Clock
     - Function
   * - ADC capture and alignment
     - 2
     - adc_l_clk or adc_r_clk, dp_clk
     - DELAYF and IDDRX2F per lane, 4-to-6 gearbox, FCO word alignment,
       pixel framing, sample FIFO, chirp stream
   * - Window, FFT and squared magnitude
     - 8
     - dp_clk
     - one engine per beam
   * - CFAR and candidate list
     - 8
     - dp_clk
     - one per beam, eight strongest peaks and the low-band peak per chirp
   * - Pairing arbiter
     - 2
     - pt_clk
     - beams 0 to 3 and beams 4 to 7, two engines of two beams each, cross-beam claims
   * - Solve
     - 1
     - pt_clk
     - range, velocity, slope correction, calibration, XYZ
   * - Calibration store
     - 1
     - pt_clk
     - per-pixel calibration in EBR with SECDED and scrubbing
   * - Point framer and MAC
     - 1
     - pt_clk, mac_clk, mac_txc
     - UDP frame per pixel, frame ring, RGMII transmit
   * - Control
     - 1
     - ctl_clk, dp_clk
     - SPI slave, register bus, flash loader, health, interrupt and alignment
       supervisor in ctl_clk, scanner port and pixel sequencer in dp_clk

The left arbiter serves beams 0 to 3 and the right arbiter beams 4 to 7.
They exchange the pairs of beams 3 and 4 for cross-beam claims. The unit
sections below give each unit's behaviour, and the word formats that cross
unit boundaries are given once in the data formats section.
