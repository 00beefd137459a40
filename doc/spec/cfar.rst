CFAR and candidate list
=======================

Each beam has one CFAR in dp_clk. It stores the power spectrum of a chirp as
the engine delivers it, scans the stored bins in order at one bin per cycle,
and sends up to nine candidate words and one list-end word toward the
candidate FIFO of its side. A bin becomes a candidate when it is a local
maximum of the log-compressed spectrum and its power exceeds a multiple of
the mean of its reference cells (cell-averaging CFAR). The eight strongest
main-band candidates are kept in a sorted list, and the strongest local
maximum of the low band is tracked apart.

The reference is ``model/fmcw/cfar.py``. The RTL must produce the same words
in the same order for the same spectrum, tag and settings. Every quantity
below is an integer.

Spectrum buffer
---------------

The buffer has two halves of 512 x 36 bits, each a PDPW16KD block RAM, and
each half is split into two pages of 256 words. The buffer alternates
between the pages, so one page can receive a spectrum while the other is
scanned. A page is taken when the end beat of its spectrum is queued, unless
the chirp is lost or its spectrum was dropped, and it is released when its
scan ends.

Within a page, the low half holds bins 0 to 255 at address ``k`` and the high
half holds bins 256 to 511 at address ``k - 256``. A spectrum beat with low
bin ``a`` writes ``power_low`` to the low half at ``a`` and ``power_high``
(bin ``512 - a``, or 256 for ``a`` = 0) to the high half at
``(256 - a) mod 256``, so both halves take one write per beat whatever the
beat order. The scan reads the low half for bins 0 to 255 and the high half
after.

Reference window
----------------

The cell under test is bin ``k``. It has ``G`` guard cells and ``N``
reference cells on each side, so the left window is bins ``k-G-N`` to
``k-G-1`` and the right window is bins ``k+G+1`` to ``k+G+N``. A window is
used only when it lies entirely within bins 1 to 511. Bin 0 holds the ADC
offset and is never a reference cell.

.. list-table:: Reference cells
   :header-rows: 1

   * - Condition
     - Sum ``S``
     - Cells ``M``
   * - both windows within bins 1 to 511
     - left + right
     - ``2N``
   * - left window reaches below bin 1
     - right
     - ``N``
   * - right window reaches above bin 511
     - left
     - ``N``

``N`` is 8 or 16 and ``G`` is 1 to 4, so the two windows never fail
together. The defaults are ``N`` = 16 and ``G`` = 2. The main lobe of the
Hamming window is four bins wide, so two guard cells keep the main lobe of a
target in the cell under test, or half a bin beside it, out of its own
reference cells. Sixteen cells per side give 32 cells over 37 bins (23 m of
range beat), which keeps the CFAR loss small while a second target 19 or
more bins away does not raise the threshold.

The right sum is a running sum. Each cycle the scan adds the bin that enters
the right window and subtracts the bin that leaves it. The left window of
bin ``k`` is the right window of bin ``k - N - 2G - 1``, so the left sum is the
right sum of that earlier bin.

Detection
---------

The threshold factor is ``alpha = (4 + m) x 2^e / 4`` with a 2-bit mantissa
``m`` and a 3-bit exponent ``e`` from 1 to 6. This covers 2 to 112 (3.0 dB
to 20.5 dB) in four steps per octave. A bin passes when

``4 x M x P[k] > (4 + m) x 2^e x S``

which is ``P[k] > alpha x S / M`` without a division. Because ``M`` is
``N`` or ``2N`` and ``N`` is a power of two, the factor ``4 x M`` is a
shift. The default is ``m`` = 1, ``e`` = 4, so ``alpha`` = 20 (13.0 dB).

Main-band bins (``SEARCH_FIRST`` to ``SEARCH_LAST``) use the main alpha and
low-band bins (1 to ``LOW_LAST``) use the low-band alpha, which has the same
format.

For independent exponential noise (chi-square with 2 degrees of freedom)
the false-alarm probability per cell is ``(1 + alpha/M)^(-M)``.

.. list-table:: False alarms with the default settings
   :header-rows: 1

   * - Cells
     - Probability per cell
     - Main-band bins
     - Per chirp
   * - 32 (two windows)
     - 1.79e-7
     - 475
     - 8.5e-5
   * - 16 (one window, bins 6 to 18 and 494 to 500)
     - 2.32e-6
     - 20
     - 4.6e-5

The local-maximum test lowers these figures only a little, because a noise
bin far above the mean is almost always a local maximum. Note that the
Hamming window correlates neighbouring bins, so the reference cells are not
independent and the true rate is higher than the figure. On windowed white
noise the model gives 1.6 times the figure at ``alpha`` = 8, and the ratio
grows with ``alpha``.

Magnitude
---------

The magnitude of a bin is ``log2 P`` in unsigned Q6.4 (10 bits, 0 to 576).
For ``P`` = 0 it is 0. Otherwise, with ``E`` the position of the leading one
(0 to 35) and ``F`` the six bits below it (zero-filled when ``E`` < 6),

``L = 16 x E + T[F]``, with ``T[F] = floor(16 x log2((129 + 2F) / 128) + 1/2)``.

``T`` is evaluated at the centre of each mantissa interval and runs from 0
to 16. An entry of 16 carries into the integer part, so the result is the
rounded logarithm. The error is below 0.041 in ``log2`` for every ``P`` from
1 up.

Local maximum
-------------

Bin ``k`` is a local maximum when ``L[k] > L[k-1]`` and ``L[k] >= L[k+1]``.
The test uses the magnitudes, not the powers, so two neighbours within one
magnitude step count as equal and the lower bin takes the peak. A plateau of
any length therefore gives one peak, at its lowest bin. A bin must be a
local maximum and pass the threshold to be a detection.

Interpolation
-------------

The fractional position of a peak comes from its two neighbours,
``D = L[k+1] - L[k-1]``. For a single tone with the Hamming window, ``D`` is
a function of the offset of the tone from the bin centre alone, and a table
inverts it.

``I[x] = round(64 x t)`` where ``t`` in ``[0, 1/2]`` solves
``16 x log2(W(t - 1) / W(t + 1)) = x``, for ``x`` from 0 to 91, and ``W`` is
the power response of the 1,024-point Hamming window of the engine
(``0.54 - 0.46 cos(2 pi n / 1023)``). ``D`` reaches 91.05 at ``t`` = 1/2, so
the table has 92 entries.

The fraction is ``+min(I[D], 31)`` for ``D > 0``, ``-I[-D]`` for ``D < 0``
and 0 for ``D = 0``, where ``I`` is 32 beyond the table. The position field
is ``64 k`` plus the fraction. On clean tones through the FFT model the error
is below 1/64 bin. Both tables are generated by the model
(``python3 -m fmcw.cfar --sv``) into ``rtl/cfar/cfar_tables.svh``.

Candidate list
--------------

Detections in the main band enter a list sorted by magnitude, strongest
first. Strength is the magnitude field, so two powers with the same
magnitude count as equal. A detection goes behind every entry of equal or
greater magnitude. The scan runs in bin order, so equal magnitudes are kept
in bin order and ties go to the lower bin. When the list already holds eight entries, either
the last entry or the new detection is dropped, and the overflow count
increases by one. The count equals the number of main-band detections
beyond eight and saturates at 255. The main band holds at most 255 local
maxima (bins 2 to 510), so the count reaches at most 247 and the saturation
is never used.

In the low band the CFAR keeps the local maximum of greatest magnitude (the
lower bin on a tie) and whether it passed the low-band threshold. Its
reference cells are the right window only, which lies in the first bins of
the main band (bins 4 to 23 with the defaults), so a strong target there
raises the low-band threshold. The test
applies to that peak only, so a weaker low-band peak that passes is never
reported in place of a stronger one that fails.

Output
------

A good chirp gives the main-band candidates in list order, then the low-band
candidate when its peak passed, then the list-end word. The words follow
the data formats section.

.. list-table:: Field sources
   :header-rows: 1

   * - Field
     - Source
   * - position
     - ``64 k`` plus the fraction
   * - magnitude
     - ``L[k]``
   * - low band
     - 1 for the low-band candidate
   * - direction, pixel, short tail, truncated
     - tag of the spectrum end beat
   * - beam
     - the CFAR instance
   * - lost
     - tag lost bit, or the spectrum was dropped
   * - count
     - candidate words sent before the list end, 0 to 9
   * - overflow
     - main-band detections beyond eight, saturating at 255

A lost chirp (end beat with lost set) gives the list-end word alone, with
lost set, count 0, overflow 0, and the pixel, direction, short tail and
truncated bits of its tag.

Ports
-----

The module is ``cfar`` in ``rtl/cfar/cfar.sv``. Its parameter ``BEAM`` (0 to
7) goes into every word it sends. The setting inputs carry the register
fields below unchanged.

.. list-table:: CFAR ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - clk
     - in
     - 1
     - dp_clk
   * - reset
     - in
     - 1
     - dp_clk domain reset, asserted asynchronously and released on a clock edge
   * - spectrum_valid, spectrum_last
     - in
     - 1 each
     - spectrum stream beat and end beat
   * - spectrum_bin
     - in
     - 8
     - low bin ``a`` of the beat
   * - spectrum_power_low, spectrum_power_high
     - in
     - 36 each
     - power of bins ``a`` and ``512 - a``
   * - spectrum_tag
     - in
     - 20
     - chirp tag, read on the end beat
   * - ref_cells, guard_cells
     - in
     - 5, 3
     - CFAR_WINDOW fields
   * - alpha_mantissa, alpha_exponent, low_alpha_mantissa, low_alpha_exponent
     - in
     - 2, 3, 2, 3
     - CFAR_ALPHA fields
   * - search_first, search_last, low_last
     - in
     - 9 each
     - CFAR_BAND and CFAR_LOW_BAND fields
   * - candidate_valid
     - out
     - 1
     - a word is offered
   * - candidate_ready
     - in
     - 1
     - the word is taken on a clock edge with valid and ready high
   * - candidate_word
     - out
     - 44
     - candidate or list-end word
   * - dropped_spectra, dropped_lists
     - out
     - 16 each
     - CFAR_DROPS counters of this beam

Settings
--------

The registers are held in the dp_clk register block, which drives the
setting inputs of all eight CFARs and reads their drop counters. The settings
are sampled when the scan of a chirp starts, so a register write takes effect
from the next scan. Settings outside the ranges below are not supported. The
RTL decodes only bit 4 of REF_CELLS and bits 1:0 of GUARD_CELLS, where 0
stands for 4.

.. list-table:: CFAR registers, dp_clk block 1
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x100
     - CFAR_WINDOW
     - 4:0 REF_CELLS, 10:8 GUARD_CELLS
     - 0x0000_0210
     - reference cells per side (8 or 16), guard cells per side (1 to 4)
   * - 0x101
     - CFAR_ALPHA
     - 1:0 ALPHA_MANT, 6:4 ALPHA_EXP, 17:16 LOW_MANT, 22:20 LOW_EXP
     - 0x0041_0041
     - main-band and low-band threshold factors, ``(4 + m) x 2^e / 4``, ``e`` from 1 to 6
   * - 0x102
     - CFAR_BAND
     - 8:0 SEARCH_FIRST, 24:16 SEARCH_LAST
     - 0x01F4_0006
     - first and last main-band bin, ``LOW_LAST < SEARCH_FIRST <= SEARCH_LAST <= 510``
   * - 0x103
     - CFAR_LOW_BAND
     - 8:0 LOW_LAST
     - 0x0000_0005
     - last low-band bin, the low band starts at bin 1
   * - 0x110 + beam
     - CFAR_DROPS
     - 15:0 SPECTRA, 31:16 LISTS
     - 0
     - read only, saturating: spectra dropped and reported lost, and end beats
       dropped without a list (beams 0 to 7 at 0x110 to 0x117)

The other offsets from 0x100 to 0x11F are reserved and read as zero.

Structure
---------

The scan reads one bin per cycle from both halves of the page and never
stalls. Wide values are kept in distributed RAM rather than in registers.
The window is formed by delay lines, and each block RAM read passes the
block's own output register, so no fabric register stands behind it. A scan
never reads the page that is being written, so the block RAMs need no
read-during-write rule.

Scan pipeline
~~~~~~~~~~~~~

The table gives the stages of bin ``k``, counted from the cycle in which the
bin is addressed. The scan addresses bin 0 in the cycle after it starts and
one more bin in each cycle after that. Bins addressed past 511 enter the
pipeline as zero.

.. list-table:: Stages of bin k
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - bin ``k`` addressed in both block RAMs
   * - 2
     - bin ``k`` at the block RAM output registers
   * - ``N + 2``
     - bin ``k`` leaves the right window
   * - ``N + G + 4``
     - right and left sums of bin ``k``, band and edge flags
   * - ``N + G + 5``
     - sum of the windows used, shift ``A`` and mantissa
   * - ``N + G + 6``
     - slices of ``S`` and the factor ``K`` in the MULT18X18D input
       registers
   * - ``N + G + 7``
     - products of the slices in the MULT18X18D output registers
   * - ``N + G + 8``
     - limit ``floor(S K / 128)``
   * - ``N + G + 9``
     - threshold result of bin ``k``
   * - ``N + G + 10``
     - local-maximum result and ``|D|``
   * - ``N + G + 11``
     - interpolation table entry and ``L[k]``
   * - ``N + G + 12``
     - list comparison result, detection and insertion, end of the scan after
       ``SEARCH_LAST``

The magnitude of bin ``k`` is computed from the leaving bin in four stages
(normalization by 32 or 16, by 8 and 4, by 2 and 1, then the table), so
``L[k]`` is complete in cycle ``N + 6``. A zero power takes every
normalization step, which wraps the exponent to 52, and an exponent of 48 or
more gives ``L`` = 0. The local maximum uses one comparison per cycle
(``L[k+1] > L[k]``), because ``L[k] >= L[k+1]`` is its negation one bin
later.

Delay lines
~~~~~~~~~~~

Every delay line is a 16-word distributed RAM written in every cycle. Its
read address is registered a cycle ahead from the settings, so in the cycle
after a scan starts it still follows the settings of the previous scan. No
read of that cycle is used.

.. list-table:: Distributed RAMs
   :header-rows: 1

   * - RAM
     - Bits
     - Written with
     - Delay
     - Read as
   * - ``leave_mem``
     - 36
     - block RAM output
     - ``N``
     - bin leaving the right window, input of the magnitude and of ``power_mem``
   * - ``power_mem``
     - 36
     - leaving bin
     - ``G + 6``
     - ``P[k]`` at the threshold comparison
   * - ``log_mem``
     - 10
     - magnitude
     - ``G + 2``
     - ``L[k+1]`` for the local maximum and the interpolation
   * - ``history_early``, ``history_late``
     - 40
     - right sum
     - ``N + 2G - 8``, then 8
     - left sum, the right sum of bin ``k - N - 2G - 1``
   * - ``entry_store``
     - 25
     - position and magnitude
     - none
     - list words (slots 0 to 7) and the low-band word (word 8)
   * - ``queue_entry``
     - 22
     - end-beat tag, page and dropped bit
     - none
     - job queue and the job in hand

The two history RAMs run in series, the first read asynchronously into the
second, so a delay of up to 24 cycles needs no bank multiplexer. With
``N`` = 16 and ``G`` = 4 the first RAM is read at the address written in the
same cycle, and the old word is the one wanted.

Words written before a scan are never used. The bin leaving the right window
is held at zero until bin 0 reaches it, the left sum is held at zero while
the left window is unused, and the other lines are read only for bins
outside both bands at that time. The right sum is cleared once its window
reaches past bin 511, so ``S`` is always the sum of the windows used.

Threshold
~~~~~~~~~

The test ``4 x M x P[k] > (4 + m) x 2^e x S`` is made exactly as

``P[k] > floor(S x K / 128)``, with ``K = (4 + m) x 2^(8 - A)`` and
``A = 3 + log2(N) + t - e``

where ``t`` is 1 when both windows are used. This follows from
``M = 2^(log2(N) + t)`` and holds because ``P[k]`` is an integer. ``A`` lies
in 0 to 7 for every supported setting, so ``K`` is an integer of at most 11
bits (1,792). A limit of ``2^36`` or more is held at ``2^36 - 1``, which no
power exceeds.

Three MULT18X18D multiply the 17-bit slices ``S0``, ``S1`` and ``S2`` of
the 41-bit sum ``S`` by ``K``, so the mantissa and the exponent need no
adder or shifter in the fabric. They are instances of ``fft_multiplier``
(``rtl/fft``) with their input and output registers and without the
pipeline register. The upper bits of ``S0 K`` and ``S2 K`` do not overlap,
so one 36-bit adder joins the three products as

``S K = (S1 K + S2 K 2^17 + floor(S0 K / 2^17)) 2^17 + (S0 K mod 2^17)``

and the limit is bits 7 and up of ``S K``. ``S``, the mantissa and the
shift are registered in the fabric, and ``K`` is formed from them on the
way into the input registers, because the band logic in front of ``K``
leaves no time for the route to the DSP row. The threshold result of bin
``k`` is ready three cycles before the detection, and ``power_mem`` delays
``P[k]`` to meet it.

The comparison is taken from the sign of a 37-bit difference, because Yosys
maps ``>`` with a LUT beside every carry cell and the difference alone uses
the carry chain.

Candidate list
~~~~~~~~~~~~~~

Each main-band detection keeps the slot it is written to, in the magnitude
registers and in ``entry_store``. Only the 3-bit slot numbers are kept in
rank order. A detection is compared with all eight slots a cycle before its
insertion, which is safe because two neighbouring bins are never both local
maxima. Its rank is the number of slots at least as strong, which puts it
behind every equal entry. The slot numbers from that rank on move down by
one, and a full list gives its last slot to the new entry or drops it.

Until the main band starts, slot 0 holds the strongest low-band magnitude,
so its comparator also serves the low band. The low-band word is kept in
word 8 of ``entry_store``. The list words are read in rank order through
the slot numbers, then word 8 when the low-band peak passed, then the list
end.

Job queue and settings
~~~~~~~~~~~~~~~~~~~~~~

The end-beat queue keeps its four entries in eight slots, so the slot of the
job in hand is not written again before its list end. The tag, page and lost
bit of the job in hand are read from the queue through one read port, which
serves the head while the CFAR is idle. A lost job skips the scan and goes
straight to its list end.

Each CFAR registers its own copy of the window and band fields at its input.
The copy is marked to be kept, so that synthesis does not merge the eight
copies and their bound logic into one copy that drives all eight CFARs
across the die.

Timing
------

With ready held high and the CFAR idle, the list-end word is taken
``SEARCH_LAST + N + G + C + 17`` cycles after the end beat, where ``C`` is the
number of candidate words. The last bin the scan needs is
``SEARCH_LAST + N + G``, the end of the right window of ``SEARCH_LAST``. The
scan starts two cycles after the end beat and addresses that bin
``SEARCH_LAST + N + G + 1`` cycles later. The scan ends 12 cycles after that
address, and the first word is taken two cycles after the end of the scan.

.. list-table:: List-end latency against the 640-cycle budget
   :header-rows: 1

   * - Case
     - Cycles
   * - Defaults, nine candidates
     - 544
   * - ``SEARCH_LAST`` = 510, ``N`` = 16, ``G`` = 4, nine candidates
     - 556
   * - Lost chirp
     - 3

Backpressure
------------

The list is drained by a valid/ready handshake, and a word is held until it
is taken. The scan of the next chirp starts once the list-end word of the
current chirp has entered the output register, so a stall delays the next
scan but loses nothing while a page is free for the spectrum after it. With
chirps 1,536 cycles apart and each spectrum arriving in the 270 cycles
before its end beat, the words of a list can be taken up to about 3,800
cycles (32 us) after its own end beat without loss, when the stall is
isolated.

When a spectrum begins to arrive while both pages are held, its beats are
dropped, and its end beat gives an empty list-end word with lost set, so
the arbiter still receives one list per chirp. The end beats wait in a queue
of four. When the queue is full, an end beat is dropped without a list. Both
events are counted in CFAR_DROPS.

Resources
---------

A CFAR takes two block RAMs (PDPW16KD), 54 distributed RAMs of 16 x 4 bits
(the end-beat queue, the list, the window delay lines and the history of
right sums) and three MULT18X18D for the threshold.

.. list-table:: One CFAR out of context (LFE5U-85F, speed 8, 160 MHz)
   :header-rows: 1

   * - Resource
     - Count
   * - LUT4, a CCU2C counted as two
     - 898
   * - The same with a TRELLIS_DPR16X4 counted as six
     - 1,222
   * - TRELLIS_COMB after packing
     - 1,324
   * - TRELLIS_FF
     - 732, of which 30 hold the settings copy
   * - TRELLIS_DPR16X4
     - 54
   * - DP16KD (PDPW16KD in the netlist)
     - 2
   * - MULT18X18D
     - 3
   * - Worst Fmax of seeds 1 to 4
     - 167.9 MHz

This is within the 900 LUT4 per CFAR of the resource plan, and the
out-of-context flow fails above 950. The threshold, with the sum of the
windows, the product and the comparison, takes about 143 LUT4 equivalents.
The resource plan gives the CFAR no multiplier, so the eight CFARs need 24
MULT18X18D beyond it. The floorplan does not place them, and their paths
from the fabric registers are timed out of context only. The runs are
recorded in ``runs/cfar-ooc-*.md``.

Reset
-----

A dp_clk reset empties the queue, releases both pages, stops a scan and
withdraws a word that was offered but not taken. The drop counters are
cleared. Beats that arrive while reset is asserted are ignored. A spectrum beat in the first cycle after the reset is written, so
a spectrum that starts there gives a normal list. The spectrum stream has no ready, and its engine is reset with
the same domain.
