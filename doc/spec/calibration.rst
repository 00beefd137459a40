Calibration store
=================

The calibration store holds one 64-bit calibration word per beam and angle
bin, protected by eight SECDED check bits. There are 8 x 1,536 = 12,288
words of 72 bits, which is 884,736 bits and fills 48 EBR exactly (twelve
rows of four 1,024 x 18 blocks). The word of a point is at address
``beam x 1,536 + angle bin``, where the angle bin is
``(angle word x 1,536) >> 16``.

The store has one port in pt_clk. The solve, register writes from the host
and from the flash loader, and the scrubber share it, with the solve at the
highest priority. The reference is ``model/fmcw/calibration.py``
(``Store``, ``encode``, ``decode``).

Calibration word
----------------

.. list-table:: Calibration word
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 63:48
     - range offset, added to the range
     - signed, 2^-12 m (+/-8 m)
   * - 47:32
     - azimuth correction
     - signed, 120/2^18 degree (+/-15 degree)
   * - 31:16
     - elevation correction
     - signed, 120/2^18 degree
   * - 15:0
     - intensity gain, added to the intensity
     - signed Q8.8, log2 of the power gain

The words are made from measured corrections (metres, degrees and a linear
power gain) by ``quantize``. The elevation field is the rounded total
elevation less the nominal beam elevation of the solve section, so the
rounding of the nominal elevation does not add to the rounding of the
correction.

Check bits
----------

The code is a (72,64) Hsiao code. Data bit ``i`` has an 8-bit column
``h_i``. Columns 0 to 55 are the 56 vectors of weight 3 in lexicographic
order of their bit positions (bits {0,1,2}, {0,1,3}, ... {5,6,7}), and
columns 56 to 63 are the first eight vectors of weight 5 in the same order
({0,1,2,3,4}, {0,1,2,3,5}, ... {0,1,2,4,7}). Check bit ``j`` is the XOR of
the data bits whose column has bit ``j`` set, which gives these masks over
data bits 63:0:

.. list-table:: Check-bit equations
   :header-rows: 1

   * - Check bit
     - Data mask
     - Inputs
   * - 0
     - ``FF00_0000_001F_FFFF``
     - 29
   * - 1
     - ``FF00_000F_FFE0_003F``
     - 29
   * - 2
     - ``FF00_3FF0_03E0_07C1``
     - 29
   * - 3
     - ``0F0F_C0F0_3C20_7842``
     - 25
   * - 4
     - ``7171_C711_C443_8884``
     - 25
   * - 5
     - ``92B6_5926_488C_9108``
     - 24
   * - 6
     - ``A4DA_AA4A_9115_2210``
     - 24
   * - 7
     - ``48ED_348D_221A_4420``
     - 23

On a read, the syndrome is the stored check byte XOR the check byte
recomputed from the stored data.

.. list-table:: Decoding
   :header-rows: 1

   * - Syndrome
     - Outcome
   * - zero
     - clean
   * - equal to a data column ``h_i``
     - single error, data bit ``i`` is inverted
   * - a single bit set
     - single error in a check bit, data used as stored
   * - any other value
     - uncorrectable (every double error has an even syndrome and lands here)

A corrected read is counted. An uncorrectable read by the solve gives zero
correction for that point and sets flag 4 of the point record.

Port and priority
-----------------

At most one access uses the port in a cycle. The granted access is
registered on its way to the 48 EBR, and the bank multiplexer, the syndrome
and the correction each take a register stage, so decoded data are ready
five cycles after the grant.

.. list-table:: Port priority, highest first
   :header-rows: 1

   * - Request
     - Source
   * - Solve read
     - solve, at most every other cycle
   * - Write
     - host or loader register write, one at a time through the register crossing
   * - Host read
     - HOST_READ command
   * - Scrub write-back
     - scrubber, after a corrected read
   * - Scrub read
     - scrubber timer

Because the solve takes a pair at most every other cycle, a register write
waits at most one cycle behind it. The register crossing delivers
one access at a time, so a host write and a loader write never meet at the
port. They have their own address and data registers, so their sequences
can interleave word by word. When both write the same address, the write
that is committed later stays.

.. list-table:: Requests that meet on one address
   :header-rows: 1

   * - Case
     - Outcome
   * - Solve read and write in the same cycle
     - the read is granted and sees the old word, and the write follows a
       cycle later
   * - Write after a scrub read of the same address, before its write-back
     - the write-back is cancelled and counted, and the written word stays
   * - Write to the same address in the cycle of the scrub write-back
     - the write is granted first, which cancels the write-back
   * - Write to another address
     - no effect on the scrub
   * - Solve read of an address with a write-back pending
     - the solve decodes the stored word itself and gets corrected data

Scrubber
--------

The scrubber reads every word in address order, 0 to 12,287, and wraps to
0. It issues one read when its timer reaches SCRUB_INTERVAL cycles (256 at
reset), so one pass takes 12,288 x 256 cycles, 35 ms at 90 MHz. A clean
read moves to the next address. A corrected read is written back as the
corrected data with new check bits, unless a write to that address has been
granted since the scrub read was granted, in which case the write-back is
dropped. An uncorrectable read is counted and left in place, because only a
new write can repair it. The timer restarts when the scrubber moves to the
next address, and it stops while SCRUB_ENABLE is clear.

Model check
~~~~~~~~~~~

The port and the scrubber are model-checked with Rumur (``make model``,
``sim/backend/calib_port.m``). One rule is one clock cycle with the solve
read, a register write arriving, the scrub timer and a bit error as free
inputs, under the rule that the solve reads at most every other cycle. One
word is watched, and a write elsewhere only takes the port. The model holds
the priority table above, the five-cycle scrub decode, the write-back and
its cancel, and two bit errors at most. It checks that the watched word
always holds the value of the last write and that a register write waits at
most one cycle. It explores 9,996 states. Three planted variants each fail:
no cancel, no cancel once the write-back is waiting, and the write-back
ahead of register writes at the port (the write then waits two cycles).
The model leaves out host reads, which only take the port below writes,
and the data and check bits themselves, which the testbench covers against
the model's decoder. The two cancel cases are also testbench passes: a
write that lands during the decode and one that lands while the write-back
waits behind solve reads.

Flash region and loading
------------------------

The flash holds two configuration images and the calibration region. The
reference is ``model/fmcw/flash.py``.

.. list-table:: Flash layout (16 MiB)
   :header-rows: 1

   * - Address
     - Size
     - Contents
   * - 0x000000
     - 4 MiB
     - configuration image 0
   * - 0x400000
     - 4 MiB
     - configuration image 1
   * - 0x800000
     - 1 MiB
     - calibration region
   * - 0x900000
     - 7 MiB
     - free

.. list-table:: Calibration region (big-endian)
   :header-rows: 1

   * - Offset
     - Bytes
     - Contents
   * - 0
     - 4
     - magic 0x464D434C
   * - 4
     - 2
     - version, 1
   * - 6
     - 2
     - reserved, zero
   * - 8
     - 4
     - payload length, 104,448
   * - 12
     - 4
     - CRC-32 of the payload (IEEE 802.3, as for Ethernet)
   * - 16
     - 98,304
     - 12,288 calibration words of 8 bytes, in address order
   * - 98,320
     - 6,144
     - 1,536 slope table entries of 4 bytes, angle bin order, the 18-bit
       entry of the solve section sign-extended

The loader works in two passes. The first reads the header and the whole
payload and computes the CRC-32, writing nothing. If the magic, the version,
the length or the CRC is wrong, the load ends with that error, and the store,
the slope table and the CALIBRATED bit are left as they were. Otherwise the
second pass clears CALIBRATED, writes the words (LOAD_ADDRESS once, then
LOAD_DATA_HIGH and LOAD_DATA_LOW for each word), writes the slope table
(SLOPE_ADDRESS once, then SLOPE_DATA for each entry) and sets CALIBRATED
again. Points are flagged uncalibrated and get zero correction during the
second pass, because the table then holds old and new words side by side.

The loader owns the flash from the start of its first pass to the end of
its second. A host page program or erase command that arrives in that time
is refused with the flash busy status and is not queued. A load command that
arrives while a host program or erase runs waits until the flash is ready.

Reset
-----

A pt_clk reset clears CALIBRATED, the counters, the scrub position and any
pending write or write-back. The EBR contents are kept, but points are
flagged uncalibrated until a load succeeds again. While the domain is in
reset, the register block does not acknowledge accesses.

Registers
---------

.. list-table:: Calibration registers, block 2
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Meaning
   * - 0x240
     - CAL_CONTROL
     - read, write
     - bit 0 SCRUB_ENABLE (1 at reset), bit 1 CALIBRATED (0 at reset)
   * - 0x241
     - CAL_STATUS
     - read
     - bit 0 write pending, bit 1 write-back pending, bits 29:16 scrub address
   * - 0x242
     - HOST_ADDRESS
     - read, write
     - word address, 0 to 12,287, incremented after each HOST_DATA_LOW write
   * - 0x243
     - HOST_DATA_HIGH
     - read, write
     - data bits 63:32 of the next host write
   * - 0x244
     - HOST_DATA_LOW
     - write
     - data bits 31:0; the write commits the word at HOST_ADDRESS
   * - 0x245
     - HOST_READ
     - write
     - any value reads the word at HOST_ADDRESS into READ_HIGH, READ_LOW and
       READ_CHECK
   * - 0x246
     - READ_HIGH
     - read
     - corrected data bits 63:32
   * - 0x247
     - READ_LOW
     - read
     - corrected data bits 31:0
   * - 0x248
     - READ_CHECK
     - read
     - bits 7:0 stored check bits, 15:8 syndrome, 17:16 outcome (0 clean, 1
       corrected, 2 uncorrectable), bit 31 valid
   * - 0x249
     - HOST_CHECK
     - read, write
     - when bit 8 is set, the next host write stores bits 7:0 as its check
       bits instead of the computed ones and clears bit 8. This injects
       errors for test
   * - 0x24A
     - LOAD_ADDRESS
     - read, write
     - as HOST_ADDRESS, for the loader
   * - 0x24B
     - LOAD_DATA_HIGH
     - read, write
     - as HOST_DATA_HIGH, for the loader
   * - 0x24C
     - LOAD_DATA_LOW
     - write
     - as HOST_DATA_LOW, for the loader
   * - 0x24D
     - SCRUB_INTERVAL
     - read, write
     - cycles between scrub reads, 4 to 65,535, 256 at reset
   * - 0x24E
     - SOLVE_ECC
     - read, write to clear
     - bits 15:0 corrected, 31:16 uncorrectable reads by the solve.
       Every read by the solve is counted, also while CALIBRATED is clear
   * - 0x24F
     - SCRUB_ECC
     - read, write to clear
     - bits 15:0 corrected, 31:16 uncorrectable reads by the scrubber
   * - 0x253
     - SCRUB_CANCELLED
     - read, write to clear
     - write-backs dropped because of a write to the same address

Counters saturate. A HOST_DATA_LOW or LOAD_DATA_LOW write that arrives while
an earlier word still waits for the port is held (reg_ready low) until the
port has taken that word, which is at most two cycles.
