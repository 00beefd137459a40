Window, FFT and squared magnitude
=================================

Each beam has its own engine in dp_clk. It takes its channel of the side's
chirp stream, windows every sample as it arrives and stores pairs of
windowed samples as complex words in bank set 0. When the chirp-end beat
arrives, pass 0 reads the chirp from set 0 into set 1 while the next chirp
is collected beside it in set 0, and the later passes work in place in set
1 only. Five passes (radix 4, 4, 4, 4 and 2) give the 512-point complex
spectrum of the packed chirp, a split pass turns it into the spectrum of
the 1,024 real samples, and the squared magnitude of every bin leaves on
the spectrum stream at two bins per cycle.

The reference is ``model/fmcw/fft.py``. The RTL must give the same spectrum
words as ``spectrum()`` for every chirp. Every quantity below is an integer,
and every right shift is arithmetic.

Formats
-------

.. list-table:: Engine word formats
   :header-rows: 1

   * - Quantity
     - Format
     - Range used
   * - Sample
     - signed 12 bits
     - -2,048 to 2,047
   * - Window coefficient
     - signed 18 bits, 131,071 for 1.0
     - 10,486 to 131,071
   * - Data word (windowed sample, pass output, split output)
     - signed 18 bits per part, real part in bits 17:0 and imaginary part
       in bits 35:18 of a bank word
     - see the bounds below
   * - Twiddle
     - signed 18 bits per part, 2^-16
     - -65,536 to 65,536
   * - Twiddle sums in a table word
     - ``P = wr + wi`` in bits 17:0, ``M = wi - wr`` in bits 35:18
     - -92,682 to 92,682
   * - Product
     - signed, 2^-3 data LSB (three fraction bits)
     - 21 bits
   * - Power
     - unsigned 36 bits, data LSB squared
     - below 2^33

Window
------

The coefficient of sample ``n`` (0 to 1,023) is

``c[n] = floor((0.54 - 0.46 cos(2 pi n / 1023)) * 131071 + 0.5)``

evaluated in float64. The window is symmetric (``c[n] = c[1023 - n]``), so
only 512 coefficients are stored, and its peak is 131,071 at ``n`` = 511 and
512. The windowed sample is

``x[n] = (s[n] * c[n] + 2^11) >> 12``

which is round half up to a scale of 32 data LSB per ADC code. It lies
between -65,535 and 65,504.

Packing and passes
------------------

Sample pairs form the packed chirp ``z[m] = x[2m] + j x[2m+1]`` for ``m`` = 0
to 511. The passes are decimation in time. Word ``z[m]`` is written to the
digit-reversed address ``a = r(m)``, where ``m = 128 e0 + 32 e1 + 8 e2 + 2 e3
+ e4`` gives ``a = e0 + 4 e1 + 16 e2 + 64 e3 + 256 e4`` (``e0`` to ``e3`` in 0
to 3, ``e4`` in 0 to 1). After the last pass, address ``k`` holds ``Z[k]``
in natural order.

Pass ``p`` = 0 to 3 is radix 4 with span ``L = 4^p``. Its butterfly ``c`` (0
to 127) takes the four addresses ``b + iL`` (``i`` = 0 to 3), where ``b``
is ``c`` with a zero digit inserted at position ``p``. Input ``i`` is
multiplied by ``W512^(2ui)``, where ``W512 = exp(-j 2 pi / 512)`` and ``u =
(c mod L) * 64 / L``, and the four products pass a 4-point DFT whose output
``q`` returns to address ``b + qL``. Pass 4 is radix 2 and runs two
butterflies per cycle. Cycle ``c`` takes addresses ``a = 2c``, ``a + 1``,
``a + 256`` and ``a + 257``, and forms ``y(a) = x(a) + W512^a x(a+256)``,
``y(a+256) = x(a) - W512^a x(a+256)`` and the same for ``a + 1`` with
``W512^(a+1)``.

.. list-table:: Passes
   :header-rows: 1

   * - Pass
     - Radix
     - Span
     - Twiddle steps
     - Output shift ``s``
   * - 0
     - 4
     - 1
     - none (all ``W^0``)
     - 2
   * - 1
     - 4
     - 4
     - 1/16 turn
     - 2
   * - 2
     - 4
     - 16
     - 1/64 turn
     - 2
   * - 3
     - 4
     - 64
     - 1/256 turn
     - 2
   * - 4
     - 2
     - 256
     - 1/512 turn
     - 1

Butterfly arithmetic
--------------------

A twiddle ``W = wr + j wi`` is ``wr = floor(cos(theta) * 65536 + 0.5)`` and
``wi = floor(-sin(theta) * 65536 + 0.5)``. The tables hold the sums ``P``
and ``M`` and the engine recovers ``wr = (P - M) >> 1`` exactly. A data
word ``a + j b`` is multiplied in three-multiplication form:

``t = wr (a + b)``, ``re = (t - b P) >> 13``, ``im = (t + a M) >> 13``

Only one operand is pre-added on the data side. The other two products take
the data parts as they are and the sums from the table. The three
MULT18X18D of a complex multiplier are its parts 0, 1 and 2, which form
``t``, ``b P`` and ``a M``. The products are exact integers and the shift
floors them to three fraction bits. Input 0 of a butterfly is not multiplied
and is scaled by 8 to match. In pass 4 the second input pair (``x(a+1)``)
goes through the first complex multiplier with ``W = 1``, which is exact.

The 4-point DFT is formed in two levels, ``u0 = s0 + s2``, ``u1 = s0 - s2``,
``u2 = s1 + s3``, ``u3 = s1 - s3``, then ``y0 = u0 + u2``, ``y1 = u1 - j
u3``, ``y2 = u0 - u2``, ``y3 = u1 + j u3``. In pass 4 the outputs are ``u0``
(address ``a``), ``u1`` (``a + 256``), ``u2`` (``a + 1``) and ``u3`` (``a +
257``). Every output is rounded half up:

``out = (y + 2^(2 + s)) >> (3 + s)``

The engine doubles the radix-2 sums, so every pass rounds with a shift of 5.
The total shift over the passes is 9, so ``Z`` is the 512-point DFT of
``z`` divided by 512, within the rounding error.

The engine adds the rounding offset to input 0 rather than to each output.
Every output of a radix-4 butterfly contains the scaled input 0 once with a
plus sign, so input 0 enters the DFT as ``8 (x0 + 2)`` and the write stage
only drops five bits. Each doubled output of pass 4 contains ``8 x(a)`` or
``8 x(a+1)`` twice instead, so its offset of 16 is one added to each of
these words. Pass 3 adds 48 instead of 16 in its butterflies ``c`` = 0 to
63, whose outputs lie below address 256, and so stores those words one
above the values defined here. Pass 4 reads exactly these words as
``x(a)`` and ``x(a+1)`` and adds no offset of its own. Every other stored
word and every output of pass 4 equals the value defined here, and the
raised words add at most 2 to a pre-added operand.

Real split
----------

Bins ``k`` and ``512 - k`` come from the pair ``A = Z[k]`` and ``B =
Z[512 - k]`` with ``W = W1024^k``:

``S = A + B*``, ``D = A - B*``, ``Q = W D`` (three-multiplication form,
floored to three fraction bits)

``X[k] = ((8S + 8) + (Qi, -Qr)) >> 4``

``X[512 - k] = ((8 Sr + 8 - Qi), (8 - 8 Si - Qr)) >> 4``

where the pair in parentheses is (real, imaginary) and ``Qr``, ``Qi`` are in
1/8 LSB. This is ``X[k] = (Z[k] + Z*[512-k])/2 - j W^k (Z[k] - Z*[512-k])/2``
and its mirror ``X[512 - k] = conj(S/2 + jQ/2)``, rounded half up. Bins 0 and
256 come from the self pairs ``(Z[0], Z[0], W^0)`` and ``(Z[256], Z[256],
W^256)``, whose products are exact, which reduces them to ``X[0] = Z0r +
Z0i`` and ``X[256] = conj(Z[256])``. The engine forms these two in beat 0
from ``A`` and ``B`` alone and does not use the product ``Q``. ``X`` is the
1,024-point DFT of the windowed samples divided by 512.

Only the powers leave the engine, so it forms the imaginary parts of
``X[512 - k]`` and ``X[256]`` with the opposite sign, as ``(8 Si + 7 + Qr)
>> 4`` and ``Z256i``. Because ``-floor(v / 16) = floor((15 - v) / 16)``,
each is exactly the negation of the value above. The first needs only the
difference ``Si = Ai - Bi``.

Squared magnitude
-----------------

``P[k] = Xr^2 + Xi^2`` is exact and is the spectrum word of the data formats
section.

Scaling and bounds
------------------

A radix-4 pass can grow a magnitude four times and the radix-2 pass twice,
and the output shifts cancel that growth in every pass. The windowed words
use the whole 18-bit range. That is the largest scale at which the
pre-added operand of pass 0 still fits, and it leaves the first rounding to
the output of pass 0.

The bounds hold for every 12-bit input. A data magnitude after pass ``p`` is
at most ``U + E``. ``U`` is the largest sum of ``|z[m]|`` over the inputs
that reach one node, scaled by the shifts so far, with ``|x[n]|`` at its
largest (``s = -2048``). Twiddles have unit magnitude and the DFT only adds,
so the exact value at a node cannot exceed ``U``. ``E`` bounds the rounding
error, with ``E' = (E + 3F) / 2^s + 0.71`` for a radix-4 pass (``E + F`` for
radix 2) and ``F = E (1 + d) + U d + 0.18``. Here ``d = 0.65 * 2^-16`` is the
largest twiddle error, 0.18 is the floor of a product (``sqrt(2)/8``) and
0.71 the final rounding (``sqrt(2)/2``). The window keeps ``U`` near 0.54
of the unwindowed figure at every pass, because each node sums samples
spread evenly over the chirp.

Every multiplier operand must fit 18 bits. The data parts are bounded by the
magnitude and the pre-added operand ``a + b`` by ``sqrt(2)`` times the
magnitude, and both must stay below 131,071. ``bound_table()`` in the model
computes the rows below and ``check_bounds()`` asserts them. The model also
checks every operand, sum and output width as it runs.

.. list-table:: Bounds in data LSB for any 12-bit input
   :header-rows: 1

   * - Stage
     - Exact value U
     - Error E
     - Magnitude bound
     - Pre-add bound
   * - Windowed word
     - 92,679
     - 0
     - 92,679
     - 131,068
   * - Pass 0 output
     - 50,014
     - 1.5
     - 50,016
     - 70,733
   * - Pass 1 output
     - 50,005
     - 2.7
     - 50,008
     - 70,722
   * - Pass 2 output
     - 50,005
     - 3.9
     - 50,009
     - 70,723
   * - Pass 3 output
     - 50,004
     - 5.1
     - 50,009
     - 70,724
   * - Pass 4 output ``Z``
     - 50,004
     - 6.2
     - 50,010
     - 70,725
   * - Split difference ``D``
     - 70,719
     - 12.4
     - 70,731
     - 100,029
   * - Split output ``X``
     - 70,719
     - 13.5
     - 70,733
     - squared, no pre-add

The largest multiplier operand is the pre-added operand of pass 0 at
131,068, three below the limit, because pass 0 multiplies the windowed words
by ``W^0``. Every other operand stays below 100,030. The sums before the
rounding follow from the same bounds: the first DFT level stays below 2^20
(16 x 50,016), the second below 2^21 (32 x 50,016) and the split sums below
2^21 (16 x 70,733), so they take 21, 22 and 22 bits, and a floored product
takes 21 bits. ``P`` is below 70,733^2 < 2^33 and fits its 36-bit word.

Pass 0 cannot shift by one bit only. Its output bound would be 100,030 and
its pre-add bound 141,464, and the model fails on a constant input of -2,048
when the shift is reduced.

Accuracy
--------

The error is measured against ``numpy.fft.fft`` of the same windowed
samples divided by 512, as the energy of the difference over the energy of
the reference, over bins 0 to 511.

.. list-table:: Error against numpy.fft
   :header-rows: 1

   * - Input
     - Error
     - Unit test limit
   * - Full-scale tone, 100.3 cycles per chirp
     - -68.8 dB
     - -66 dB
   * - Uniform noise over the full 12-bit range, 64 chirps
     - -66.8 dB
     - -64 dB

The error is close to white at 0.66 LSB rms per bin. Measured against a
float64 Hamming window instead of the coefficient table the tone figure
changes by less than 0.02 dB. For a full-scale tone the rounding floor lies
93 dB (tone between bins) to 99 dB (tone on a bin) below the peak bin.

Banks
-----

The engine has two bank sets, each of four 512 x 36 EBR banks with one read
and one write port. Address ``a`` of a chirp (9 bits, digits ``d0 =
a[1:0]``, ``d1 = a[3:2]``, ``d2 = a[5:4]``, ``d3 = a[7:6]``, ``d4 = a[8]``)
is placed in bank

``bank(a) = d0 ^ d1 ^ d2 ^ d3 ^ 2 d4``

at word ``a[8:2]`` of its region. Bit 8 goes to the high bank bit, so in
bits the bank is ``{a1 ^ a3 ^ a5 ^ a7 ^ a8, a0 ^ a2 ^ a4 ^ a6}``. Fixing the
other digits leaves ``d0`` to choose between the four banks, so every bank
holds exactly one of the four addresses that share ``a[8:2]``.

A radix-4 butterfly of pass ``p`` runs digit ``p`` through 0 to 3 with the
other digits fixed. The radix-2 cycle of pass 4 takes ``a``, ``a + 1``,
``a + 256`` and ``a + 257`` (``a`` even), which runs bit 0 of ``d0`` and
``d4``.
In every pass slot ``s`` of a butterfly therefore lies in bank ``b ^ s``,
where ``b`` is the bank of slot 0, and the four banks differ. The word of
slot ``s`` is the word of slot 0 with ``s`` in the place of digit ``p``. In
pass 4 the high bit of ``s`` is bit 6 of the word, and in pass 0 all four
words are equal.

Two levels of exchanges connect the banks with the slots, on the read side
and on the write side. The first level exchanges element ``e`` with ``e ^
1`` when bit 0 of ``b`` is set, and the second exchanges ``e`` with ``e ^
2`` when bit 1 is set.

The split needs ``Z[k]`` and ``Z[512 - k]``, which can share a bank
(addresses 4 and 508 both lie in bank 1). For ``k`` = 0 to 255, address
``511 - k`` is ``k`` with every bit inverted. That inverts all four low
digits, which cancel in the bank, and ``d4``, so ``bank(511 - k) =
bank(k) ^ 2`` always differs from ``bank(k)``. The split therefore reads
``A = Z[k]`` of beat ``k`` together with ``B = Z[511 - k]`` of beat ``k +
1`` and holds ``B`` for a cycle. ``B`` of beat 0 (``Z[256]``) is read in a lead
cycle before beat 0, and the word read beside beat 255 (address 256 again)
is not used. Slot 0 takes ``A`` through elements 0 and 2 of the first level
and slot 3 takes ``B`` through elements 1 and 3, each with its own selects,
so both reach any bank.

Bank sets
~~~~~~~~~

Set 0 collects the chirps and holds the tables, and set 1 computes. Set 0
keeps two chirps in two regions. Region 0 is words 0 to 127 of every bank.
Region 1 is words 128 to 255 of banks 0 and 3 and words 384 to 511 of banks
1 and 2, which keeps it clear of every table word that is read.

The collection writes one region. When a chirp is accepted for computing,
the collection moves to the other region, and pass 0 reads the chirp from
the region it was collected in and writes its outputs to words 0 to 127 of
set 1. Passes 1 to 4 and the split read and write set 1 only. A lost or
dropped chirp leaves the collection in its region, so the next chirp is
written over it. Pass 0 and the collection use different regions, so the
reads and writes of set 0 never meet on one word.

Tables
~~~~~~

The twiddle and window tables are loaded into both sets at configuration and
are never written. Passes 1 to 4 and the split read the twiddles through the
read ports of banks 0 to 2 of set 0, and the collection reads the window
through bank 3 of set 0. During pass 0 these read ports carry the chirp.
Pass 0 needs only ``W^0``, which is loaded into the table word registers as
the constant ``0xC_0001_0000`` (``P`` = 65,536, ``M`` = -65,536), and the
window is read from bank 3 of set 1, whose read port is free until pass 1.
The tables are generated by ``python3 -m fmcw.fft tables rtl/fft`` and are
committed with the RTL.

.. list-table:: Table words in every bank set
   :header-rows: 1

   * - Bank
     - Words
     - Contents
     - Read by
   * - 0
     - 256 + k, k = 0 to 255
     - ``W1024^k``
     - multiplier 1, passes 1 to 3 at ``k = 4u``, pass 4 at ``k`` = 0, split
   * - 1
     - 128 + u, u = 0 to 63
     - ``W512^(4u)``
     - multiplier 2, passes 1 to 3
   * - 1
     - 256 + v, v = 0 to 127
     - ``W512^(2v)``
     - multiplier 2, pass 4
   * - 2
     - 128 + u
     - ``W512^(6u)``
     - multiplier 3, passes 1 to 3 (the split reads ``u = 0``)
   * - 2
     - 256 + v
     - ``W512^(2v + 1)``
     - multiplier 3, pass 4
   * - 3
     - 256 + i, i = 0 to 255
     - ``c[2i]`` in bits 17:0, ``c[2i + 1]`` in bits 35:18
     - window

The generator also writes ``W512^(2u)`` to words 128 to 191 of bank 0, the
same values as words ``256 + 4u``. No pass reads them, and in set 0 they
are overwritten as part of region 1.

Sample ``n`` reads window word ``i = n[8:1]`` for ``n`` < 512 and ``i =
~n[8:1]`` above, and takes the high half when ``n[0] ^ n[9]`` is set.

Each bank is a PDPW16KD whose read data pass the block's own output register
(``REGMODE = OUTREG``). ``syn/fft/bank_init.py`` packs the four table files
into the INITVAL parameters of the banks, in the generated package
``rtl/fft/fft_tables_pkg.sv``. The committed package must equal a fresh
output of the generator, and every INITVAL of the engine must equal Yosys's
own mapping of the same files into an inferred memory.

Schedule
--------

A sample enters the input register, reads its coefficient, is multiplied,
rounded and paired with its neighbour, and the pair is written to bank
``bank(r(m))`` of set 0, in the region being collected. The chirp-end beat
follows the same seven stages. When it leaves them, the collection moves to
the other region and the first butterfly is issued.

Each step is listed in the cycle whose closing clock edge registers its
result, counted from the issue in cycle 0.

.. list-table:: Butterfly and split pipeline, cycles after issue
   :header-rows: 1

   * - Cycle
     - Butterfly
     - Split
   * - 0
     - slot 0 address registered
     - addresses of ``A = Z[k]`` and of ``B`` of the next beat (``Z[511 -
       k]``) registered
   * - 1
     - bank addresses, exchange selects and pass 0 mask registered
     - bank addresses and exchange selects registered
   * - 2
     - EBR read, table addresses registered
     - EBR read
   * - 3
     - EBR output register, table read
     - EBR output register, table address of ``W1024^k`` registered
   * - 4
     - banks to slots through the two exchange levels, pass 0 masking,
       table output register
     - banks to slots (``A`` in slot 0, next ``B`` in slot 3)
   * - 5
     - operand and table words registered (``W^0`` in pass 0)
     - ``D`` registered from ``A`` and the ``B`` held since the previous
       beat, next ``B`` held, operand and table words of multiplier 3
       (next ``B`` and ``W^0``) registered
   * - 6
     - pre-add and ``wr`` formed, MULT18X18D input registers, rounding
       offset added to input 0
     - operand and table words of multiplier 1 (``D`` and ``W1024^k``)
       registered
   * - 7
     - MULT18X18D pipeline registers
     - input registers of multiplier 1
   * - 8
     - MULT18X18D output registers
     - pipeline registers of multiplier 1
   * - 9
     - products combined and floored
     - ``8B`` of the next beat from multiplier 3, output registers of
       multiplier 1
   * - 10
     - first DFT level
     - ``8B`` of the next beat held, ``S``, ``X[0]`` and ``X[256]``
       formed, ``Q = W D`` floored
   * - 11
     - second DFT level, write words and banks
     - ``X[k]`` and ``X[512 - k]``
   * - 12
     - shift by 5, slots to banks through the two exchange levels, write
       register
     - magnitude operands
   * - 13
     - EBR write
     - MULT18X18D input registers
   * - 14
     -
     - squares formed in the pipeline registers
   * - 15
     -
     - MULT18X18D output registers
   * - 16
     -
     - power sums
   * - 17
     -
     - spectrum beat in the output register

Every multiplier is a MULT18X18D with its own input, pipeline and output
registers in use, because Yosys maps a multiplier without them. The pre-add
and the twiddle ``wr = (P - M) >> 1`` are formed between the operand and
table words of cycle 5 and the input registers, and the products are
combined behind the output registers. Only the MULT18X18D cells therefore
need to be placed on the DSP row.

Passes 0 to 3 issue a butterfly in each of 128 cycles and then wait 12.
Pass 4 waits 11, and the lead cycle of the split takes the place of its
last wait cycle, so the first split beat is still issued 700 cycles after
the first butterfly. The data need only the wait before the split. The last butterfly of pass 4 writes address 511
(bank 2, word 127) with the EBR write of its cycle 13, and split beat 0
reads it two cycles later. In the split every other address is read at
least three cycles after its write, and between the butterfly passes an
address is read again at least 33 cycles after its write.

The split issues one beat per cycle. ``B`` and its product ``8B`` from
multiplier 3 are each held one cycle, so that beat ``k`` meets its own
``B``. Multiplier 3 returns ``B`` as ``8B`` through the ``W^0`` word (word
128 of bank 2), and ``S`` is formed from it and from ``A`` in the delay
line of slot 0. The twiddle of multiplier 1 is read two cycles after the
data, one cycle later than in a butterfly.

.. list-table:: Cycle count of one chirp, between the cycles in which the beats are on the streams
   :header-rows: 1

   * - Step
     - Cycles
   * - Last sample to chirp-end beat (framing)
     - 1
   * - Chirp-end beat to the first butterfly issue
     - 7
   * - Five passes of 128 issues and 12 further cycles, the last of them
       the lead cycle of the split
     - 700
   * - First to last split issue (256 beats)
     - 255
   * - Last split issue to its bin beat
     - 18
   * - Bin beat to end beat
     - 1
   * - Total, last sample to spectrum end beat
     - 982

The engine budget is 1,024 cycles, which leaves 42. The testbench measures
982 for every chirp whose end beat follows its last sample directly. Pass 0
reads set 0 for the last time 136 cycles after the chirp-end beat, and the
last busy cycle of the engine is 980 cycles after it. A chirp-end beat
leaves the collection seven cycles after it arrives, so the next chirp is
accepted when its chirp-end beat comes 974 cycles or more after this one.
At one sample per cycle that is any chirp of 973 samples or more, and a
chirp from the capture has at least 1,022.

Multipliers
-----------

.. list-table:: MULT18X18D per engine
   :header-rows: 1

   * - Use
     - Count
     - Butterfly passes
     - Split pass
   * - Complex multiplier 1
     - 3
     - input 1 (pass 4: ``x(a+1)`` times 1)
     - ``W1024^k D``
   * - Complex multiplier 2
     - 3
     - input 2
     - parts 1 and 2 square ``X[512 - k]``
   * - Complex multiplier 3
     - 3
     - input 3
     - ``B`` of the next beat times ``W^0``
   * - Window
     - 1
     - sample times coefficient during collection
     -
   * - Magnitude
     - 2
     - idle
     - square ``X[k]``

Resources
---------

.. list-table:: One engine out of context (Yosys 0.69, nextpnr-ecp5 0.11)
   :header-rows: 1

   * - Resource
     - Count
   * - LUT4, a CCU2C counted as two and a TRELLIS_DPR16X4 as six
     - 2,522
   * - LUT4, CCU2C and TRELLIS_DPR16X4 cells
     - 1,432, 512 and 11
   * - TRELLIS_COMB after packing
     - 2,712
   * - TRELLIS_RAMW after packing
     - 11
   * - TRELLIS_FF
     - 2,119
   * - DP16KD (PDPW16KD in the netlist)
     - 8
   * - MULT18X18D
     - 12
   * - Worst Fmax of seeds 1 to 4 at a 160 MHz target
     - 205.3 MHz

The synthesis check of the engine fails above 2,600 LUT4 equivalents,
counted as in the first row, or 3,000 flip-flops, and unless it finds 12
MULT18X18D and 8 block RAMs. The runs are recorded in
``runs/fft-ooc-*.md``.

Ports
-----

.. list-table:: Engine ports (dp_clk)
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - in_valid, in_last, in_index, in_tag
     - 1, 1, 10, 20
     - in
     - chirp stream beat of the data formats section
   * - in_sample
     - 12
     - in
     - this engine's channel of the beat
   * - out_valid, out_last, out_bin, out_tag
     - 1, 1, 8, 20
     - out
     - spectrum stream beat of the data formats section
   * - out_power_low, out_power_high
     - 36 each
     - out
     - ``P[a]`` and ``P[512 - a]`` (``P[256]`` for ``a`` = 0)
   * - overrun
     - 1
     - out
     - one-cycle pulse when a chirp is dropped because the previous chirp
       is still being computed
   * - queue_overflow
     - 1
     - out
     - one-cycle pulse when an end beat is lost because four are already
       waiting

The bin beats leave in the order ``a`` = 0 to 255, one per cycle without a
gap, and are followed in the next cycle by the end beat with the tag of the
chirp-end beat. The engine has no registers on the register bus. The health
block counts overrun and queue_overflow.

Short, lost and dropped chirps
------------------------------

A chirp-end beat after fewer than 1,024 samples completes the chirp with
zeros. The engine records how many words were written and masks the others
to zero as pass 0 reads them. A pending even sample is written with a zero
imaginary part when the chirp-end beat arrives.

A chirp-end beat with lost set discards the samples collected so far, and
its end beat leaves alone with the tag unchanged. End beats leave in the
order of their chirp-end beats. An end beat that arrives while a spectrum is
being computed waits in a four-entry queue behind that spectrum.

A chirp-end beat without lost set that comes less than 974 cycles after the
previous one cannot occur while short tails are at most two samples, which
is the capture's limit. The engine then drops the chirp, passes its end beat
alone with the lost bit set, and pulses overrun.

Reset
-----

The engine has one reset, the dp_clk domain reset, asserted asynchronously
and released synchronously. Reset returns the collection to region 0,
empties the end-beat queue and stops the computation. The bank contents are not cleared, because
every word of a chirp is written or masked before it is read, and the tables
are never written. While reset is asserted the engine ignores the chirp
stream and its output is idle. After the release, samples are ignored
until one with index 0 arrives. A chirp-end beat before that passes alone
with the lost bit set, because the samples of its chirp are gone, so every
chirp still gives exactly one end beat.
