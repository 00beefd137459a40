Solve
=====

The solve turns each pair record into a point record. It computes the range
at the turn of the chirp and the radial velocity from the two signed beats
of the reading, corrects the chirp slope for the scan angle, applies the
calibration word of the pixel, and forms X, Y and Z from the corrected
azimuth and elevation. The solve runs in pt_clk, accepts one pair every two
cycles, and uses 13 MULT18X18D and 4 EBR.

The reference is ``model/fmcw/solve.py`` (``solve``). The RTL must match it
bit for bit. Its float64 counterpart ``solve_exact`` evaluates the exact
equations below on the same inputs and is the basis of the error bound.

Signal model
------------

A pixel is an up chirp from ``t = 0`` to ``T`` followed by a down chirp from
``T`` to ``2T``, with ``T`` = 12.8 us. The transmitted frequency is
``f0 + k t`` on the up chirp and ``f0 + 2kT - k t`` on the down chirp, where
``f0`` is the carrier (193.4 THz, the frequency at the start of the up
chirp) and ``k = k0 (1 + epsilon(theta))`` is the slope at the pixel's angle
bin. The target is at range ``R(t) = R_T + v (t - T)`` with ``v`` positive
receding, so ``R_T`` is its range at the turn. Light received at ``t`` left
the sensor at ``t - tau(t)``, where

.. math::

   \tau(t) = \frac{2 R(t)}{c + v}, \qquad
   \tau'(t) = \alpha = \frac{2 v}{c + v}.

The beat is the transmitted phase less the received phase, so its
instantaneous frequency is
``f_b(t) = f(t) - f(t - tau) (1 - alpha)``. An FFT over a chirp measures
the beat at the middle of that chirp, because the beat changes linearly
(by at most 32 Hz across a chirp). Both middles, ``T/2`` and ``3T/2``, see
the transmitted frequency ``f_c = f0 + kT/2``. The signed beats are

.. math::

   F_u = (1 - \alpha)\, k\, \tau(T/2) + \alpha f_c, \qquad
   F_d = -(1 - \alpha)\, k\, \tau(3T/2) + \alpha f_c .

Their difference and sum separate range and velocity. The range migration
``v T/2`` cancels in the difference because ``R_T`` is taken at the turn:

.. math::

   F_u - F_d = \frac{4 k R_T (1 - \alpha)}{c + v}, \qquad
   F_u + F_d = 2 \alpha f_0 + \alpha^2 k T .

They invert exactly to

.. math::

   \alpha = \frac{F_u + F_d}{f_0 + \sqrt{f_0^2 + k T (F_u + F_d)}}, \qquad
   v = \frac{c\, \alpha}{2 - \alpha}, \qquad
   R_T = \frac{(F_u - F_d)(c + v)^2}{4 k (c - v)} .

Readings
--------

The candidates carry beat magnitudes ``f_u`` and ``f_d``. The reading of the
pair record gives their signs.

.. list-table:: Signed beats of each reading
   :header-rows: 1

   * - Reading
     - Code
     - ``F_u``
     - ``F_d``
     - ``F_u - F_d``
     - ``F_u + F_d``
   * - direct
     - 0
     - ``+f_u``
     - ``-f_d``
     - ``f_u + f_d``
     - ``f_u - f_d``
   * - up-folded
     - 1
     - ``-f_u``
     - ``-f_d``
     - ``f_d - f_u``
     - ``-(f_u + f_d)``
   * - down-folded
     - 2
     - ``+f_u``
     - ``+f_d``
     - ``f_u - f_d``
     - ``f_u + f_d``

Code 3 is solved as direct. In position units (1/64 bin, 1,220.7 Hz) the
difference is ``D`` and the sum is ``S``. ``D`` is clamped at zero, so a
reading that gives a negative range yields range zero.

Velocity-dependent terms
------------------------

Against the small-Doppler forms ``R = c (F_u - F_d)/(4k)`` and
``v = c (F_u + F_d)/(4 f_0)``, the exact solution has the terms below. The
sizes are at the corner of the envelope (180 m, 10 m/s) and are given in
output LSB (range 2^-12 m, velocity 2^-10 m/s).

.. list-table:: Velocity-dependent terms
   :header-rows: 1

   * - Term
     - Relative size
     - At the corner
     - Fixed point
   * - ``(1 + v/c)^2 / (1 - v/c)`` on range
     - ``3 v/c``, 1.0e-7
     - 0.074 LSB
     - kept, multiplier M4
   * - Range migration ``v T/2`` between chirp middles
     - cancelled by taking range at the turn
     - 0.26 LSB
     - removed exactly
   * - ``alpha^2 k T`` in the sum
     - ``k T (F_u + F_d) / (4 f_0^2)``, 4e-14
     - 4e-10 LSB
     - dropped
   * - ``2/(2 - alpha)`` on velocity
     - ``v/c``, 3.3e-8
     - 0.0003 LSB
     - dropped

Every term is below one output LSB. The position unit (4.9 mm of range and
0.47 mm/s of velocity per unit of ``D`` and ``S``) is far coarser than any of
them. The fixed point keeps the largest term because its cost is one
multiplier, and the float64 evaluation keeps all of them, so the dropped
terms are part of the error bound below.

Fixed-point datapath
--------------------

Every value is an integer and every shift is arithmetic. ``round_shift(x,
n)`` is ``(x + 2^(n-1)) >> n``.

Range and velocity
~~~~~~~~~~~~~~~~~~

The range gain is ``G0 = c/15e6 = 19.98616`` output LSB per position unit of
``D``. It is split into a constant and the slope table entry, so that one
entry holds the whole angle dependence:

.. math::

   G(\theta) = \frac{G_0}{1 + \epsilon(\theta)}
   = \frac{163727}{2^{13}} + \frac{g(\theta)}{2^{18}} .

.. list-table:: Multipliers
   :header-rows: 1

   * - Multiplier
     - Operands
     - Product
   * - M1
     - ``D`` (unsigned 16) x 163,727 (unsigned 18)
     - range, 2^-13 LSB
   * - M2
     - ``D`` (signed 18) x ``g(theta)`` (signed 18)
     - range correction, 2^-18 LSB
   * - M4
     - ``Rc`` (signed 18) x ``S`` (signed 18)
     - coupling term before scaling
   * - M5, M6
     - ``delta_r`` (signed 18) x table entry ``>> 10`` (signed 18), twice per point
     - interpolation of elevation, then azimuth
   * - M7
     - ``R_hi`` (unsigned 18) x ``T_hi`` (unsigned 18) of the elevation
       versine, then of its sine
     - horizontal range, then Z
   * - M8
     - ``H_hi`` (unsigned 18) x ``T_hi`` (unsigned 18) of the azimuth versine,
       then of its sine
     - X, then Y

The velocity gain is exactly ``lambda x 1,220.7 Hz / 4 x 2^10 = 31/64``
output LSB per unit of ``S``, which is 126,976 / 2^18, so the velocity is
``round_shift(S x 126976, 18)``. It cannot overflow 16 bits because
``|S|`` is at most 65,534. Because 126,976 is 2^17 - 2^12, the product with
its rounding half is formed without a multiplier as ``(31 S + 32) >> 6``,
which equals it for every ``S``.

The range in 2^-18 LSB is ``Rf = (M1 << 5) + M2``. The coupling term uses
``Rc = min(Rf >> 21, 2^17 - 1)`` (2^-9 m) and is
``(M4 x 83) >> 23``, formed with shifts and adds. The constant 83 is
``8 x 3 x 31/64 x 2^8 / c x 2^23`` rounded (83.27). The range offset
``o`` of the calibration word is added, and the sum is rounded to 2^-14 m
and clamped to the 22-bit unsigned range (0 to 256 m):

.. math::

   R_{14} = \mathrm{clamp}(\mathrm{round\_shift}(R_f + ((M_4 \cdot 83) \gg 23) + (o \ll 18),\ 16),\ 0,\ 2^{22} - 1).

Angles
~~~~~~

Angles are in units of 120/2^18 degree (0.000458 degree), so a quarter turn is
196,608 units. The azimuth is ``4 A - 2^17 + a`` for the angle word ``A``
and the azimuth correction ``a``. The elevation is ``E_b + e`` for the
elevation correction ``e``, with the nominal elevations of the beams rounded
to units:

.. list-table:: Nominal beam elevation ``E_b``
   :header-rows: 1

   * - Beam
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Units
     - -15,292
     - -10,923
     - -6,554
     - -2,185
     - 2,185
     - 6,554
     - 10,923
     - 15,292

X is forward, Y is to the left and Z is up. The azimuth is positive to the
left and the elevation is positive upwards:
``X = R cos(el) cos(az)``, ``Y = R cos(el) sin(az)``, ``Z = R sin(el)``.

Sine table and interpolation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sine table has 769 entries ``s[i] = round(sin(i x 256 units) x
2^26)`` for ``i`` = 0 to 768, one every 0.117 degree, in two EBR as a
1,024 x 27 ROM. An angle's magnitude ``m`` gives ``i = (m + 128) >> 8`` and
``delta = m - 256 i`` (-128 to 127). The entry pair ``s[i]`` and
``s[768 - i]`` is the sine and cosine at the table point, so both ports of
the ROM serve one angle per cycle, elevation in the first cycle of a point
and azimuth in the second. The corrections of the calibration word are 16
bits, so ``i`` stays below 641 and the sine stays below 1.

The interpolation is a second-order Taylor step, all in 2^-26:

.. math::

   \delta_r &= (\delta \cdot 34315 + 32) \gg 6 \\
   q &= (\delta^2 \cdot 2246 + 2^{19}) \gg 20 \\
   \sin &= s_i + ((\delta_r (c_i \gg 10)) \gg 16) - (((s_i \gg 18)\, q) \gg 8) \\
   \mathrm{vers} &= (2^{26} - c_i) + ((\delta_r (s_i \gg 10)) \gg 16) + (((c_i \gg 18)\, q) \gg 8)

where ``s_i = s[i]``, ``c_i = s[768 - i]``, ``delta_r`` is the angle step in
2^-26 rad and ``q`` is ``delta_r^2 / 2``. Both results are clamped to 0 and
2^26 - 1. The solve uses the versine ``1 - cos`` rather than the cosine,
because the cosine near zero angle needs 2^26 itself, which does not fit the
18-bit operand of the following multiplier. The small 9 x 6 bit products
with ``q`` are formed in multipliers.

Products
~~~~~~~~

A length ``L`` in 2^-14 m times a ratio ``T`` in 2^-26 is formed in 2^-28 m
from one multiplier and two small products, which replace the bits that the
18-bit operands drop and are formed in multipliers of their own:

.. math::

   P(L, T) = (L \gg 4)(T \gg 8) + (((L \mathbin{\&} 15)(T \gg 18)) \ll 6)
   + (((L \gg 14)(T \mathbin{\&} 255)) \ll 2) .

Because a pair comes at most every other cycle, one product unit forms
both elevation products of a point in consecutive cycles, and a second one
both azimuth products. The outputs follow, with the signs of Z and Y taken
from the signs of the elevation and azimuth:

.. math::

   H_{14} &= R_{14} - \mathrm{round\_shift}(P(R_{14}, \mathrm{vers}_{el}), 14) \\
   Z &= \pm\, \mathrm{round\_shift}(P(R_{14}, \sin_{el}), 16) \\
   X &= \mathrm{round\_shift}((H_{14} \ll 14) - P(H_{14}, \mathrm{vers}_{az}), 16) \\
   Y &= \pm\, \mathrm{round\_shift}(P(H_{14}, \sin_{az}), 16)

Intensity
~~~~~~~~~

The intensity is the mean of the two log2 magnitudes in Q8.8 plus the gain
``w`` of the calibration word (signed Q8.8, log2 of the power gain),
clamped to 0 and 65,535: ``I = clamp(8 (m_u + m_d) + w, 0, 65535)``.

Calibration and flags
---------------------

The solve reads the calibration word at ``beam x 1,536 + angle bin`` (see
the calibration section). When the store is uncalibrated or the word has an
uncorrectable error, zero correction is applied, and flag 3 or flag 4 of the
point is set. An uncalibrated store sets flag 3 only, whatever the word
read. The ambiguous, near fold and shared flags are copied from the
pair record. Flags 5 to 7 (short tail, truncated, candidate overflow) are
copied from pair record bits 0, 1 and 2.

Error bound
-----------

The unit tests hold the fixed point against ``solve_exact`` on 4,000 random
pairs inside the envelope, with random slope errors within 2 %, random
calibration words and random angle words. The bound is less than 1 LSB for
X, Y, Z (0.24 mm) and less than 1 LSB for velocity (0.98 mm/s), and the
intensity is exact. The largest errors in that set are 0.70, 0.65 and 0.52
LSB in X, Y and Z and 0.50 LSB in velocity, and 50,000 pairs give no XYZ
error above 0.77 LSB. Half an LSB is the output rounding, and the rest comes mainly
from the slope table (at most 0.125 LSB), the rounding of the horizontal
range to 2^-14 m and the dropped third-order terms of the sine step.

Interfaces
----------

.. list-table:: Solve ports (pt_clk)
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - pair_valid, pair_ready
     - 1, 1
     - in, out
     - transfer when both are high. Ready is low in the cycle after a
       transfer, so at most one pair is taken every two cycles
   * - pair_last
     - 1
     - in
     - 0 for a pair beat, 1 for the end beat of a pixel
   * - pair_data
     - 64
     - in
     - pair record on a pair beat
   * - pixel
     - 192
     - in
     - pixel record on the end beat, and the angle word on every beat
   * - point_valid, point_last
     - 1, 1
     - out
     - a point, or the end beat of the pixel with its pixel record
   * - point_data
     - 128
     - out
     - point record, byte 0 in bits 127:120
   * - point_pixel
     - 192
     - out
     - pixel record on the end beat

All pairs of a pixel come before its end beat, in any order. The solve keeps
the order of its input, and the end beat leaves after the last point of its
pixel. An end beat must come at least 26 cycles after the previous one,
because the solve holds one pixel record while an end beat passes the
pipeline. The pairing unit sends one end beat per pixel. The output has no ready, because the framer always accepts a beat.

A pair leaves the pipeline 26 cycles after it is taken. The 64 pairs of a
full pixel therefore take at most 2 x 63 + 26 = 152 cycles from the first
pair to the last point, within the 300-cycle budget. The solve reads the
calibration word in its first stage and uses it in its sixth, because the
store answers five cycles after a read.

.. list-table:: Register port of the solve, the store and the framer (own clock)
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - reg_valid, reg_write
     - 1, 1
     - in
     - an access, and its direction
   * - reg_address, reg_write_data
     - 16, 32
     - in
     - full register address, write data
   * - reg_ready
     - 1
     - out
     - the access is taken in a cycle with reg_valid and reg_ready high. Low
       only while a word or table entry written earlier still waits for its
       RAM port
   * - reg_read_data, reg_hit
     - 32, 1
     - out
     - read data in the cycle of the access, and whether the unit decodes
       the address

A pt_clk reset clears the pipeline and drops the pixel in flight. The pair
port shows ready low while the domain is in reset.

Registers
---------

The slope table (1,536 x 18 bits in 2 EBR) is written through block 2. A
write waits for a cycle in which the solve does not read the table, which
comes at most one cycle later, so a point never sees a half-written entry.

.. list-table:: Solve registers, block 2
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Meaning
   * - 0x250
     - SLOPE_ADDRESS
     - read, write
     - angle bin of the next slope access, 0 to 1,535, incremented after each
       SLOPE_DATA write
   * - 0x251
     - SLOPE_DATA
     - write
     - ``g(theta)`` in bits 17:0, written at SLOPE_ADDRESS
   * - 0x252
     - SOLVE_POINTS
     - read, write to clear
     - points solved since reset or clear

The table entry is ``g = round((G0/(1 + epsilon) - 163727/2^13) x 2^18)``,
which lies within +/-107,500 for +/-2 % slope error.
