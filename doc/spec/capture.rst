ADC capture and pixel framing
=============================

Each side has its own capture unit. Its lanes are sampled on the side's own
clocks, its samples cross into dp_clk through the sample FIFO, and its pixels
are framed from its own strobe marks. Nothing in one side waits for the
other, so a side that loses its ADC never stalls the other.

Lane capture
------------

Every lane (eight data lanes and the FCO lane) passes through a DELAYF and an
IDDRX2F clocked by the side's edge clock (adc_l_eclk or adc_r_eclk, 240 MHz)
and capture clock (adc_l_clk or adc_r_clk, 120 MHz). The IDDRX2F delivers four
bits per capture cycle, oldest first. A 4-to-6 gearbox collects them into
6-bit lane words, two words in every three capture cycles. A slip request
moves the word boundary of all nine gearboxes of the side by one bit, and
six slips return it to where it started.

Lane ``2 c`` carries bits 11 to 6 and lane ``2 c + 1`` bits 5 to 0 of channel
``c``, most significant bit first. The FCO lane is sampled like data, and
its word is ``111000`` when the word boundary is right. A sample instant
gives the four 12-bit samples of the side together with a flag that says
whether the FCO word was right.

Every sample instant of a side gets a 32-bit free-running sample index,
which starts at 0 when the capture domain leaves reset. The index travels
with the samples and goes into the pixel record as the first-sample index of
each pixel. It wraps after 53.7 s, so the testbench compares it modulo 2^32.

Sample FIFO
-----------

Each sample instant is written as one 83-bit entry of the side's sample
FIFO, 16 entries deep, from the capture clock into dp_clk. The depth and its
margin are derived in the rates section.

.. list-table:: Sample FIFO entry
   :header-rows: 1

   * - Bits
     - Field
   * - 82
     - gap mark
   * - 81
     - FCO word right
   * - 80
     - strobe mark
   * - 79:48
     - sample index
   * - 47:0
     - samples of channels 0 to 3, channel 0 in bits 11:0

An entry carries the gap mark when it is the first one written after a
refused write or after a reset of the capture domain. These are the only ways
in which a sample instant can go missing, because the FIFO delivers its
entries in the order they were written. A reset of the FIFO from the dp_clk
side shows the FIFO full to the writer for at least five capture cycles, so
an entry lost to that reset is also followed by a marked one.

The framing described below runs on the dp_clk side of the FIFO. It counts
the entries it reads instead of comparing their indices, and it takes an
entry without the gap mark as the successor of the entry before it. Its
decisions therefore depend only on the sample at which the strobe was seen
and not on the clock phase at which the entries arrive.

Strobe marks
------------

PIXEL_STROBE passes through a two-flop synchronizer in each capture domain
and is sampled once per sample instant. The sample at which it has been seen
high at four consecutive sample instants is marked. A pulse seen high at
fewer than four is a glitch and is counted. The strobe must be low at a
sample instant before it can be marked again, and after a reset of the
capture domain it must be low at a sample instant before it can be marked or
counted at all.

Pixel framing
-------------

The first sample of a pixel is the marked sample plus the side's offset
(``LEFT_OFFSET`` or ``RIGHT_OFFSET``, 0 to 1,023 samples). A pixel is 2,048
samples, the first 1,024 being the up chirp and the rest the down chirp. The
rules below are counted in samples of the side from the first sample of the
previous pixel.

.. list-table:: Framing rules
   :header-rows: 1

   * - Next first sample
     - Outcome
   * - 2,048 to 2,056
     - The previous pixel is complete. Normal operation.
   * - 2,040 to 2,047
     - The previous pixel's down chirp ends early. Its missing tail of one to
       eight samples is zero and its chirp-end beat has short tail set.
       Every short tail is counted, and a tail of more than two samples is
       counted separately as well.
   * - below 2,040
     - The mark is ignored and counted as an early strobe. The previous pixel
       continues.
   * - none by 2,056
     - The previous pixel is complete at 2,048 samples and is flagged
       truncated. Samples after it are dropped until the next mark.

Because the scanner clock is asynchronous to the ADC, the strobe period
differs from 2,048 samples by a sample or two, so tails of at most two
samples are expected. A longer tail points to a scanner fault. The down
chirp's end beat can be issued only when the next start is known, which is
at most eight samples (0.1 us) after the last sample and is part of the
capture stage in the latency budget.

Pixel sequencer and marker matching
-----------------------------------

The pixel sequencer in dp_clk samples PIXEL_STROBE through its own two-flop
synchronizer and glitch filter (high for 6 dp_clk cycles at 120 MHz or 5 at
100 MHz, both 50 ns). It accepts a strobe that comes at least 3,060 dp_clk
cycles (2,550 at grade 7) after the last accepted one, which is the 2,040
sample rule in dp_clk. The filter counts only once the synchronized pin has
been low after the last dp_clk reset, so a strobe that is already high when
the reset ends is not accepted, counted early or counted as a glitch. For
each accepted strobe it issues a pixel with:

* the pixel number, 32 bits, from 0 after a dp_clk reset
* the angle word, captured from ANGLE when the strobe is accepted
* the timestamp, 64 bits, dp_clk cycles since the dp_clk reset

The framing of each side matches its marks to the sequencer's pixels. A mark
takes the pixel issued in the last 64 dp_clk cycles, or holds its entry and
waits up to 12 dp_clk cycles for one (eight sample instants at 120 MHz). A
mark that finds no pixel is counted as unmatched and its pixel is not
framed. A pixel that no mark of a side has taken 64 dp_clk
cycles after its issue is lost for that side. The two decisions can differ
only for strobes that come within a sample or two of the 2,040 sample limit,
and then the pixel is lost or dropped on one side and counted.

The sequencer issues the pixel record (see the data formats section) when
both sides have ended the down chirp of the pixel, lost or not, or 6,144
dp_clk cycles after it accepted the strobe, whichever comes first. The
record carries each side's first-sample index and its lost, short tail and
truncated flags. A side that has not ended the pixel by then is recorded as
lost, with a first-sample index of zero.

Lost and good
-------------

Lost and good travel in band, per pixel and side. A side is lost for a pixel
when:

* no mark of the side takes the pixel (no matching marker)
* an entry of the pixel has a wrong FCO word or carries the gap mark
* no entry arrives for 64 dp_clk cycles while a pixel of the side is in
  progress (the ADC clock or the capture domain stopped)
* the side is not good (see below)

A lost pixel ends each of its chirps with a chirp-end beat marked lost.
Samples already sent for the chirp are discarded by the engines, and the
CFARs emit an empty list marked lost. The samples of the side are dropped
until its next mark. The arbiters and the framer therefore receive exactly
one list per beam, chirp and pixel, and the good side never waits.

The alignment supervisor sets a side good after realignment. The side's
framing takes the level through a two-flop synchronizer into dp_clk, and
only a pixel that starts after it is seen is framed as good, so the side
becomes good at the next accepted strobe.

Loss and realignment
--------------------

The alignment supervisor runs on ctl_clk so that it works while an ADC clock
is absent. It watches each side through a bit of the capture domain that
toggles every 64 capture cycles (activity) and through the run of wrong FCO
words.

.. list-table:: Loss detection
   :header-rows: 1

   * - Event
     - Detected when
     - Bound
   * - ADC clock stops
     - the activity bit has not toggled for 64 ctl_clk cycles
     - 1.28 us plus 0.53 us
   * - Frame alignment lost
     - more than ``FCO_ERROR_LIMIT`` consecutive FCO words are wrong (a
       field of ``ALIGN_CONTROL``, default 16)
     - 0.21 us at the default (17 words)

On a loss the supervisor clears the side's good level, counts the event in
``LEFT_LOSSES`` or ``RIGHT_LOSSES`` and sets the side's lost bit in
``STATUS``. After a frame alignment loss the realignment starts at once.
After a clock stop the supervisor waits until the activity bit is seen to
toggle again. The budget from the recovered clock to good is 1 ms and the
plan is 200 us.

.. list-table:: Realignment sequence, worst case of one attempt
   :header-rows: 1

   * - Action
     - ctl_clk cycles
     - Step in the status
   * - Stop the edge clock (ECLKSYNCB STOP), reset CLKDIVF and the IDDRX2F,
       restart, 16 cycles each
     - 48
     - 2 to 4
   * - Release the capture reset and see two toggles of the activity bit
     - 57
     - 5
   * - Sweep the FCO delay over 128 taps. Each tap takes a step and
       settling (11), a count of FCO word errors over 24 cycles, the
       decision (2) and a slip when the word is wrong (12)
     - 6,272
     - 6
   * - Extend the widest run downwards. Reload the FCO delay (4), step to
       the start of the run at 4 cycles per tap (508), find the FCO word
       there with at most five slips (342), then step down one tap at a
       time while the word stays right, 36 cycles per tap (216 for six
       taps)
     - 1,070
     - 8
   * - Reload every delay (4), take the lane trims (8), then step the FCO
       delay to the centre of the run and each data lane to the centre plus
       its trim (``LEFT_LANE_TRIM`` or ``RIGHT_LANE_TRIM``), all nine
       together, 128 strides of 4 cycles
     - 524
     - 7
   * - Find the FCO word at the centre, a count over 24 cycles after a
       settling of 8, with at most five slips of 24 cycles
     - 318
     - 9
   * - Check that no FCO word error is counted over 164 cycles (about 262
       words)
     - 165
     - 10
   * - Total of one attempt, timed by ``LEFT_ALIGN_TIME`` or
       ``RIGHT_ALIGN_TIME``
     - 8,454 (169 us)
     -
   * - Set the side good, which takes effect at the next accepted strobe
       (at most 2,056 samples)
     - 1,285
     - 0

After a clock stop the supervisor first waits for two toggles of the
activity bit (step 1, about 57 cycles) and times the sequence from there. A
clock that goes away in step 5 or later sends the supervisor back to that
wait. Step 0 is monitoring. ``LEFT_ALIGN_STATUS`` and
``RIGHT_ALIGN_STATUS`` show the step in bits 7:4, together with the last
centre tap, the eye width and the count of failed attempts.

A tap is good when no FCO word error is counted in its 24 cycles (about 38
words). The sweep slips at every tap whose word is wrong, so it can find the
start of the eye up to five taps late, which the extension step recovers.
Six taps are allowed for the extension in the total. The DELAYF step is taken
as 25 ps (assumption, to be confirmed from the ECP5 data sheet), so 128 taps
span 3.2 ns, more than the 2.08 ns bit period, and the sweep finds at least
one whole eye. If the widest run is shorter than ``ALIGN_EYE_MIN`` taps (a
field of ``ALIGN_CONTROL``, default 8), the FCO word is not found at the
centre within five slips or the final check fails, the attempt is counted as
failed and the sequence starts again from its first step. An attempt takes
at most 169 us, so five attempts and the wait for the strobe (871 us) fit in
the 1 ms budget. In the control testbench each side is realigned in 131 to
139 us, as read from ``LEFT_ALIGN_TIME`` and ``RIGHT_ALIGN_TIME``.

While a capture domain is held in reset or its clock is stopped, accesses
to its register block end with an error (see the control section).
