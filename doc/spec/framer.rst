Point framer and MAC
====================

The framer builds one UDP frame per pixel from the points of all good beams
and writes it into a 16 KB dual-clock ring. A descriptor FIFO with Gray-coded
pointers hands each finished frame to the MAC in mac_clk, which sends the
preamble, the frame, the FCS and the inter-frame gap on RGMII, or drops the
frame when it would finish too late. The reference is
``model/fmcw/framer.py`` (``build_frame``, ``wire_bytes``, ``may_start``).

Frame
-----

A frame is an Ethernet II frame carrying an IPv4 datagram (no options, the
header checksum computed) with one UDP datagram (checksum zero). All fields
are big-endian.

.. list-table:: Frame layout
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0 to 5
     - destination address
     - DEST_MAC
   * - 6 to 11
     - source address
     - SRC_MAC
   * - 12 to 13
     - EtherType
     - 0x0800
   * - 14
     - version and header length
     - 0x45
   * - 15
     - type of service
     - IP_TTL_TOS bits 15:8
   * - 16 to 17
     - total length
     - 68 + 16 n
   * - 18 to 19
     - identification
     - frame sequence, low 16 bits
   * - 20 to 21
     - flags and fragment offset
     - 0x4000 (do not fragment)
   * - 22
     - time to live
     - IP_TTL_TOS bits 7:0
   * - 23
     - protocol
     - 17
   * - 24 to 25
     - header checksum
     - ones' complement of the ones' complement sum of bytes 14 to 33
   * - 26 to 29, 30 to 33
     - source, destination address
     - SRC_IP, DEST_IP
   * - 34 to 35, 36 to 37
     - source, destination port
     - UDP_PORTS
   * - 38 to 39
     - UDP length
     - 48 + 16 n
   * - 40 to 41
     - UDP checksum
     - 0
   * - 42 to 81
     - payload header
     - below
   * - 82 onwards
     - ``n`` point records of 16 bytes
     - data formats section

.. list-table:: Payload header (byte offsets from its start)
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - format version, 1
   * - 1
     - point count ``n``, 0 to 64
   * - 2
     - lost beams, bit ``b`` set when beam ``b`` belongs to a lost side
   * - 3
     - pixel record bits 7:0 (side lost, short tail and truncated flags)
   * - 4 to 7
     - frame sequence
   * - 8 to 11
     - pixel number
   * - 12 to 19
     - pixel timestamp
   * - 20 to 21
     - angle word
   * - 22 to 23
     - reserved, zero
   * - 24 to 27
     - left first-sample index
   * - 28 to 31
     - right first-sample index
   * - 32 to 35
     - points per beam, four bits each, beam 0 in bits 31:28
   * - 36 to 39
     - reserved, zero

The points are ordered by beam and then by return index. A point of a lost
beam is dropped, and when two points of a pixel have the same beam and
return index, the later one stays. The frame sequence counts pixels from
zero after a pt_clk reset, including pixels whose frame is later dropped,
so the receiver sees every lost frame as a gap.

A frame with no points is 82 bytes, above the 60-byte minimum before the FCS,
so padding is never inserted in practice. The MAC still pads any shorter
frame with zero bytes to 60. On the wire a frame is preceded by seven 0x55
bytes and the start delimiter 0xD5, and followed by the FCS (the CRC-32 of
IEEE 802.3 over destination address to the last data byte, least
significant byte first) and at least 12 idle byte times.

.. list-table:: Frame sizes
   :header-rows: 1

   * - Points
     - Frame with FCS
     - Preamble to last FCS byte
     - Time at 1 Gb/s
   * - 0
     - 86 bytes
     - 94 byte times
     - 0.75 us
   * - 16
     - 342 bytes
     - 350 byte times
     - 2.80 us
   * - 64
     - 1,110 bytes
     - 1,118 byte times
     - 8.94 us

Framer
------

The framer takes the point stream of the solve in pt_clk (point_valid,
point_last, point_data and point_pixel of the solve section) without
backpressure. Beats wait in a 16-entry queue while a header is written. The
first beat of a pixel opens the next ring slot, and each point is written at
its place in the slot as it leaves the queue, in two cycles of one word. The
end beat completes the frame. The framer writes the headers and the point
mask, fills in the descriptor and advances the write pointer.

The pixel record of an end beat is kept in a waiting register from its
arrival until the end beat leaves the queue. It is then copied to the record
that the header reads, which frees the waiting register for the next pixel.
An end beat that arrives while the waiting register still holds the record
of the previous end beat has its pixel dropped. This needs two end beats
closer than the queue delay of the first, at most about 30 pt_clk cycles,
and the pairing unit delivers pixels hundreds of cycles apart.

The header takes 16 pt_clk cycles from the end beat leaving the queue to the
next beat. The first cycle takes the lost flags of the two sides from the
record. In the next cycles the points of one beam are counted per cycle,
without the beams of a lost side, which gives the per-beam counts, the point
count ``n`` and the wire time of the descriptor. The IPv4 header checksum is
summed over the same cycles, one 16-bit term a cycle with the carry added
back in. Header words 0, 1, 4, 7, 8, 9, 10, 2, 5, 6 and 3 are then written in
this order, so that the words that hold the count come after it and the
checksum word comes last, and the point mask follows with the commit.

Each slot is 2 KB, laid out in 64-bit words (byte 0 of the frame in bits
63:56 of a word):

.. list-table:: Ring slot
   :header-rows: 1

   * - Words
     - Contents
   * - 0 to 10
     - bytes 0 to 81 of the frame, starting at byte 6 of word 0
   * - 15
     - point mask, bit ``8 b + r`` set when beam ``b`` return ``r`` is present
   * - 16 to 143
     - point record of beam ``b`` return ``r`` in words ``16 + 2 (8 b + r)``
       and the next

The header starts at byte 6 so that it ends on a word boundary and the point
records stay aligned. The ring is 2,048 x 64 bits in eight EBR and holds
eight slots.

The descriptor FIFO has one 38-bit entry per slot.

.. list-table:: Descriptor
   :header-rows: 1

   * - Bits
     - Field
   * - 37:27
     - wire time, dp_clk cycles (see the latency limit)
   * - 26:16
     - frame length without FCS, bytes
   * - 15:0
     - age reference

Its write pointer and the ring's read pointer are 4-bit Gray counters, each
crossing through two flops. A slot is free while the write pointer is less
than eight ahead of the synchronized read pointer. When the first beat of a
pixel (or the end beat of a pixel without points) finds no free slot, the
whole pixel is dropped. The MAC advances the read pointer only after the
last byte of a frame has been read from the ring, or when it drops the
frame.

Every dropped pixel is counted in FRAMES_DROPPED and uses its frame
sequence number. A pixel is dropped when it finds no free slot, when its end
beat came while the previous record was still waiting, and when the ring is
reset while its frame is built (see the reset below).

Latency limit
-------------

The last byte of a frame must leave TXD within 40 us of the last down-chirp
sample of its pixel. The MAC decides at the moment it could start a frame,
that is with the frame at the head of the FIFO and the gap after the
previous frame complete. It drops the frame when its age at that moment
plus its own transmission time would exceed the limit. Checking the age
alone is not enough: a frame that starts 35 us after its last sample and
takes 8.94 us ends at 43.9 us.

The age reference is the dp_clk time of the last down-chirp sample. The
framer forms it from the pixel timestamp as
``(timestamp + AGE_OFFSET) mod 2^16``. The MAC reads dp_clk time through a
16-bit Gray counter that runs in dp_clk from the same reset as the pixel
timestamp, crosses through two flops and is converted back to binary in
mac_clk. The age is ``a = (now - reference) mod 2^16`` in dp_clk cycles.
The wire length is ``w = 8 + max(length, 60) + 4`` in mac_clk cycles, one
byte per cycle and 24/25 of a dp_clk cycle each. The MAC starts the frame
only if

.. math::

   a + \left\lceil \frac{24\, w}{25} \right\rceil \le \mathrm{LATENCY\_LIMIT} .

Because ``a`` and LATENCY_LIMIT are whole cycles, this holds exactly when
``25 a + 24 w <= 25 LATENCY_LIMIT``, which is the rule of the model. The
framer's frames are ``82 + 16 n`` bytes, so ``w = 94 + 16 n``, and the
framer forms the wire time as ``(983 n + 5839) >> 6``, which equals
``ceil(24 w / 25)`` for every ``n`` from 0 to 64. It adds 983 times each
beam's count while it counts the beams and passes the result in the
descriptor, and the MAC adds it to the age.

Otherwise the MAC drops the frame and counts it in FRAMES_STALE. The decision
takes five mac_clk cycles (load the descriptor, age, cost, compare, act),
after which the next frame is judged by the same rule. While MAC_CONTROL
pause is set, a frame that passes the rule is held at the head and judged
again every six cycles, so it is dropped as soon as it turns stale.

LATENCY_LIMIT is 4,786 dp_clk cycles at reset, which is 40 us less 14
cycles (117 ns). The margin covers what the rule does not see:

.. list-table:: Margin of LATENCY_LIMIT
   :header-rows: 1

   * - Item
     - Time
   * - dp_clk time lag in mac_clk, two flops and one dp_clk count
     - 33 ns
   * - Age taken five cycles before the first preamble byte leaves the
       output register, and the ODDRX1F stage
     - 48 ns
   * - Strobe seen in dp_clk against the sample it marks, up to three dp_clk cycles
     - 25 ns
   * - Total
     - 106 ns

AGE_OFFSET is the number of dp_clk cycles from the pixel
timestamp to the last down-chirp sample, 1.5 x (pixel start offset + 2,047)
rounded down, which is 3,094 at reset for a start offset of 16 samples.
Rounding down makes the age err on the old side.

.. list-table:: Stalls on either side of the limit (largest frame, 8.94 us)
   :header-rows: 1

   * - Case
     - Start after the last sample
     - Outcome
   * - Normal budget
     - 25.2 us
     - sent, last byte at 34.2 us
   * - Pause ends
     - 30.0 us
     - sent, last byte at 38.9 us
   * - Pause ends
     - 30.9 us
     - sent, last byte at 39.8 us
   * - Pause ends
     - 35.0 us
     - dropped during the pause at 30.9 us, would end at 43.9 us
   * - Second frame queued behind a paused first frame
     - 25 us + 9.09 us
     - dropped

Early frames
~~~~~~~~~~~~

A frame can be completed before the sample that its reference marks. When
both sides lose a pixel at its strobe, its record reaches the framer without
points about 3 us after the strobe, while the last down-chirp sample is still
22.8 us away. The age ``a`` then wraps to a value near 2^16. An age of 57,344
or more (``a[15:13]`` all set) is therefore taken as a reference up to 8,192
cycles (68.3 us) ahead of the dp_clk time, and the rule is applied with
``a = 0``. Such a frame is sent unless the limit is below its own
transmission time.

The window must cover the largest lead of a reference. A frame is completed
after its strobe, so the lead is at most AGE_OFFSET, which is 4,605 cycles
for the largest pixel start offset of 1,023 samples. AGE_OFFSET must not be
set above 8,192.

The window must also never contain the age of an old frame, which would need
a true age of at least 57,344 cycles (477.9 us). The true age at a decision
is bounded as follows:

* the framer completes a frame about 23 us after its last sample (27 us at
  grade 7),
* at most seven frames wait ahead of it in the eight-slot ring, and each
  leaves the head within 1,136 mac_clk cycles (9.09 us) when it is sent
  (decision 6, frame 1,118 and gap 12),
* a frame ahead that is held by a pause is dropped when its own age passes
  the limit, which happens before the age of the newer frame behind it does,
* at the head, a frame is sent or dropped at once, or judged every six
  cycles while paused, and a disabled MAC drops it at once.

A frame is therefore judged at a true age below 27 + 7 x 9.09 = 90.6 us. To
reach the window, a frame would have to be completed more than 414 us (16
pixels) after its last sample, while the pixel record FIFO holds four. At
grade 7 the same cycle counts give a window of 81.9 us and an old-frame
bound of 573 us, so the margins grow.

The bound holds within one run of the dp_clk time base. A frame that is
still in the ring when dp_clk is reset carries a reference of the old time
base and is judged by an age that is meaningless, so it can be sent late or
dropped. The pixel numbers restart at the same reset, so the host can
recognize such a frame.

MAC
---

The MAC sends one byte per mac_clk cycle. For RGMII it outputs, per cycle,
the low nibble for the rising edge of TXC and the high nibble for the
falling edge, and TX_CTL for both edges (TX_EN on the rising edge, TX_EN
XOR TX_ER on the falling edge; TX_ER is never asserted). The ODDRX1F cells
and the 90-degree TXC are at the top level.

.. list-table:: MAC ports
   :header-rows: 1

   * - Signal
     - Width
     - Clock
     - Meaning
   * - txd_rise, txd_fall
     - 4, 4
     - mac_clk
     - data nibbles of this cycle
   * - tx_ctl_rise, tx_ctl_fall
     - 1, 1
     - mac_clk
     - TX_CTL for each edge
   * - dp_time_gray
     - 16
     - dp_clk
     - Gray-coded dp_clk time, from the time counter in dp_clk

Reset
-----

The ring and the descriptor FIFO are reset as one unit. A reset of pt_clk
or mac_clk is synchronized into both sides, and until both are released the
framer sees no free slot and the MAC sees an empty FIFO. A frame that the
framer is building when the ring is reset is dropped and counted in
FRAMES_DROPPED, and the MAC cuts short the frame it is sending. A frame cut
short has no FCS, so the receiver discards it. A pt_clk reset also clears
the framer registers to their reset values, so the host writes the
addresses again, and restarts the frame sequence at zero. A mac_clk reset
leaves the MAC disabled until the host sets MAC_CONTROL enable.

Model check
~~~~~~~~~~~

The ring's pointers, their synchronized copies, the one-unit reset, the
framer and the MAC are model-checked with Rumur (``make model``,
``sim/backend/frame_ring.m``). Each synchronized copy takes its source in a
step of its own, which covers every synchronizer delay, and either domain
may be reset alone, twice at most. The model has two slots, the smallest
ring in which the framer can wrap onto a slot that the MAC still reads. It
checks that the MAC sends only committed frames, in commit order, that the
framer never writes the slot on the wire and never commits into a full ring.
It explores 23,888 states. Three planted variants each fail: no full check,
a reset of only its own end of the ring, and a MAC that finishes its frame
through a ring reset. The model leaves out the stale-frame rule, which only
releases a slot without sending it, and the frame contents. The ring-full
drop and the reset of each domain in mid-frame are also testbench cases.

Registers
---------

.. list-table:: Framer registers, block 2
   :header-rows: 1

   * - Offset
     - Name
     - Reset
     - Meaning
   * - 0x260
     - DEST_MAC_HIGH
     - 0xFFFF
     - destination address bytes 0 and 1 in bits 15:0
   * - 0x261
     - DEST_MAC_LOW
     - 0xFFFFFFFF
     - destination address bytes 2 to 5
   * - 0x262
     - SRC_MAC_HIGH
     - 0x0200
     - source address bytes 0 and 1
   * - 0x263
     - SRC_MAC_LOW
     - 0
     - source address bytes 2 to 5
   * - 0x264
     - SRC_IP
     - 0
     - source IPv4 address
   * - 0x265
     - DEST_IP
     - 0xFFFFFFFF
     - destination IPv4 address
   * - 0x266
     - UDP_PORTS
     - 18000, 18000
     - source port in bits 31:16, destination port in bits 15:0
   * - 0x267
     - IP_TTL_TOS
     - 64, 0
     - time to live in bits 7:0, type of service in bits 15:8
   * - 0x268
     - AGE_OFFSET
     - 3,094
     - dp_clk cycles from the pixel timestamp to the last down-chirp sample
   * - 0x269
     - FRAMES_BUILT
     - 0
     - frames written to the ring, 32 bits, wrapping, read, write to clear
   * - 0x26A
     - FRAMES_DROPPED
     - 0
     - pixels dropped by the framer, 32 bits, wrapping, read, write to
       clear

All registers are read and write unless stated. The upper half of a 16-bit
register reads as zero. The header words and the checksum read the address
registers in the header cycles, so a write takes effect with the next frame
whose header starts after it. A write during the 16 header cycles of a frame
can reach some of its header words and not others. For ``SRC_IP``,
``DEST_IP`` and ``IP_TTL_TOS`` the header checksum can then disagree with the
header, and the receiver discards the frame.

FRAMES_BUILT and FRAMES_DROPPED wrap from 2^32 - 1 to zero. The general
rule of the register map, that counters saturate, does not hold for them.

.. list-table:: MAC registers, block 3
   :header-rows: 1

   * - Offset
     - Name
     - Reset
     - Meaning
   * - 0x000
     - MAC_CONTROL
     - 0
     - bit 0 enable, bit 1 pause (no frame starts while set, stale
       frames are still dropped)
   * - 0x001
     - LATENCY_LIMIT
     - 4,786
     - limit of the start rule in dp_clk cycles
   * - 0x002
     - FRAMES_SENT
     - 0
     - read, write to clear
   * - 0x003
     - FRAMES_STALE
     - 0
     - frames dropped by the start rule, read, write to clear
   * - 0x004
     - FRAMES_DISABLED
     - 0
     - frames dropped while enable is clear, read, write to clear
   * - 0x005
     - MAC_STATUS
     - 0
     - bit 0 sending, bits 11:8 frames waiting

While MAC_CONTROL enable is clear, every frame at the head of the FIFO is
dropped and counted in FRAMES_DISABLED, so stale frames never build up.
FRAMES_SENT, FRAMES_STALE and FRAMES_DISABLED saturate at 2^32 - 1.
