Design review
=============

The architecture was reviewed before design work against the requirements,
by working concrete cases through it and recomputing its budgets. Each row
below is one fault with the case that shows it. Rows 1 to 11 are the faults
found in that review and rows A to D are cases found afterwards in the plan
itself. Rows E and K are changes of the architecture made during
implementation, and rows F to J and L to O are the cases raised when each
change was reviewed in the same way. High means wrong or missing points, a hang or a broken limit in
normal operation. Medium means an error in a limited case or one that is
flagged. Low means a budget or placement that could not be built as planned.

A row stays open until the test or run named in it has landed and passes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - 1
     - Eight up and eight down peaks in every beam give 768 readings per
       arbiter. Walked one beam after another they take over 768 pt_clk
       cycles against 360, and the latency reaches 36.2 us at grade 8 and
       41.3 us at grade 7.
     - high
     - One lane per beam, all four in parallel. Only the cheapest valid
       reading of each pair is ranked (64 entries a lane), with a quantized
       cost and an index tie-break, which leaves the greedy result
       unchanged. Row E later replaced the four lanes by two engines of
       two beams each, within a budget of 500 cycles.
     - max_load scene: pairing cycle count in the model, arbiter cycles and
       end-to-end latency in the top-level testbench
     - test passes in simulation (system run 2: at most 418 of 500 cycles
       and 28.76 us on max_load); the pairing unit does not yet fit the
       device (top synthesis run 3)
   * - 2
     - Beats f_u = 6 and f_d = 26 MHz come from a target at range beat 10
       and Doppler 16 MHz approaching, and equally from the direct reading
       with range beat 16 and Doppler 10. At a target's first pixel nothing tells them apart, and
       about half of the near-fold objects come out wrong.
     - high
     - Discriminators in a fixed order: envelope, ego-velocity prediction
       for static scenery, continuity with the previous pixel, and
       otherwise the direct reading flagged ambiguous and kept out of the
       history.
     - near-fold scenes with targets entering the beam in the fold region,
       a wrong reading counted as a wrong pair, model below 1 %
     - open: the test runs and misses the target (model figures 5: 3.78 % and
       4.22 % wrong pairs on the near-fold scenes)
   * - 3
     - A receding near-fold return leaves a lone up peak that was never
       recovered, while every lone down peak was recovered, so weak, merged
       and claimed peaks became wrong points.
     - high
     - Lone peaks of both chirps are treated alike and recovered only when
       the other chirp has a low-band peak. A beam emits at most eight
       points.
     - near_fold_approaching, near_fold_receding and weak_one_chirp scenes
     - test passes (weak_one_chirp without a wrong point, model figures 3;
       RTL equal to the model, system run 1)
   * - 4
     - Targets at (12, 2) and (15, 5) MHz both give f_u = 10 MHz. The up
       peaks merge, the walk uses the merged peak once and one return is
       lost for every pixel of the crossing.
     - high
     - Shared-peak pass: a lone peak may pair with a taken peak when a
       reading is valid and continuity supports two returns, and the point
       is flagged shared.
     - crossing scene, through the up-chirp and the down-chirp coincidence
     - open: the test runs and misses the target (model figures 3: crossing 4.70 %
       missed)
   * - 5
     - Crosstalk near the ratio threshold is claimed in one chirp and not in
       the other in about half of the pixels, and the surviving peak pairs
       into a ghost point.
     - medium
     - Claims are decided on pairs after pairing, using both chirps.
     - crosstalk scene with the coupling swept across the ratio register,
       ghost points counted as wrong pairs
     - open: the test runs and misses the target (model figures 5: crosstalk 1.71 %
       wrong pairs)
   * - 6
     - The window multiplies during collection and cannot borrow the
       butterfly multipliers, and a split pass of 145 cycles would need
       about 16 products and four spectrum writes a cycle.
     - low
     - Twelve multipliers per engine (nine for the butterfly in
       three-multiplication form, one window, two magnitude), the split at
       two bins a cycle on the idle butterfly multipliers, and an engine
       budget of 1,024 cycles.
     - out-of-context timing and cycle count of one engine, full-length
       run with every chirp done within 1,024 cycles
     - test passes (fft out-of-context run 4: 982 cycles, 186.6 to
       191.9 MHz; system run 2: at most 996 cycles)
   * - 7
     - The scanner clock is asynchronous, so at 100 ppm one pixel in five is
       2,047 samples. Framing at the first sample out of the dp_clk FIFO
       then depends on the clock phase, the down chirp gets 1,023 samples
       and the model cannot reproduce the framing.
     - high
     - The strobe is marked in each capture domain against that side's
       sample index. Short tails are zero-filled and counted, early strobes
       ignored, a missing strobe ends the pixel with a flag, and the
       first-sample index goes into the pixel record.
     - strobe_faults scene and the capture testbench with the scanner and
       ADC clocks offset in ppm, strobes early, late, missing and glitched,
       the index checked against the strobe time
     - test passes (capture testbench, system run 1 on strobe_faults)
   * - 8
     - The right DCO stops at sample 1,500. The engines keep a half-filled
       bank set, the up store waits for a down chirp that never comes, and
       the left arbiter waits for a list of beam 4 from an earlier pixel, so
       the good side stalls.
     - high
     - Lost and good travel in band per pixel. A lost side's chirps end
       lost and its CFARs send empty lists marked lost, so the arbiters and
       the framer always get one list per beam, chirp and pixel. Stale up
       store entries are dropped.
     - top-level testbench removing and restoring each DCO mid-chirp and
       breaking the FCO word with the clock running: the other side's
       points unchanged, recovery within 1 ms. ``make system-intake`` loses
       a side while the pixel before is still in the engines, so that a
       lost list end comes ahead of that pixel's lists on other beams, and
       ``make system-intake-offset`` loses a side at five phases of a pixel
       with both pixel offsets at 1,023, two pixels ahead of the record in
       hand
     - test passes (system run 1: adc_loss_left, adc_loss_right,
       fco_break_left; system-intake, which stopped the pairing unit
       before the list order fix, system-4 and system-8;
       system-intake-offset, which stopped it before the keep rule,
       system-11)
   * - 9
     - A pt_clk reset moves the frame ring write pointer while the MAC
       keeps sending stale frames. A ctl_clk reset that ends inside an SPI
       transaction turns its tail into a command. A later PLL unlock lets
       domains run off frequency.
     - high
     - Dual-clock FIFOs and the ring reset as one unit (reader empty, writer
       full until both sides are released). The SPI slave arms only on a
       CS_N falling edge seen out of reset. The requester waits for the
       acknowledge low. PLL lock drives the resets at all times.
     - each domain reset alone in mid-traffic with an access in the first
       cycle after release, a dp_clk reset at seven phases of a pixel
       (``make system-intake``), PLL lock loss injected, dual-clock FIFO
       testbench
     - open: the dp_clk, pt_clk, mac_clk, capture and ctl_clk resets pass
       (system runs 1 to 3 and 8, control testbench), and a REF_CLK stop
       that unlocks both PLLs passes (system-reference-stop, system-7).
       The lock loss of one PLL alone is not run
   * - 10
     - A bad CRC was found only after the table had been overwritten,
       leaving valid SECDED over wrong data. A scrub write-back could
       overwrite a host write to the same address.
     - medium
     - A CRC-only pass before the write pass, points uncalibrated until a
       good load. A scrub write-back is cancelled by any write to its
       address granted after its read. The outcomes are given in the
       interface document.
     - flash image with a bad CRC, a host write racing a scrub correction
       at one address, single and double bit errors injected
     - test passes in the unit testbenches (control loader, calibration
       store) and the ECC runs of system run 1; the bad image and the race
       were not run at the top level
   * - 11
     - The right half of the die holds 96 EBR and 72 multipliers, not 104
       and 78, so four engines of 13 multipliers do not fit the DSP row
       beside bank 3.
     - low
     - Floorplan by rows: two engines per side on DSP row 58 with EBR row
       70 and two on DSP row 34 with EBR row 46, calibration on EBR row 22,
       register stages on long multiplier-to-EBR paths.
     - full place and route with the row floorplan, routed timing of the
       engine paths
     - open: without the pairing unit the engines sit on their rows with
       spare sites and route (top-pnr-5, dp_clk 116.14 MHz on seed 1
       against 120 MHz); the whole design places with them but does not
       route (top-pnr-9)
   * - A
     - With the ego at rest, a windscreen and an interior at range beats
       100 and 110 bins with Doppler 10 give up peaks 90 and 100 and down
       peaks 110 and 120. Costed by distance from static scenery, the cross
       pair (100, 110) is cheaper than either true pair, the walk takes it
       and leaves (90, 120), and both points are wrong and unflagged.
     - high
     - The ego term saturates at its tolerance, and a joint check compares
       the two assignments of two up and two down peaks as a whole, with a
       Doppler spread term that favours the true pairs (pairing section).
     - moving_pair scene, with the joint check on and off in the model
     - test passes (moving_pair without a wrong pair, model figures 3; RTL
       equal to the model, system run 1)
   * - B
     - With the ego at rest, an oncoming target at range beat 20 and
       Doppler 30 gives f_u = 10 and f_d = 50. The direct reading (30, 20)
       and the true up-folded reading (20, 30) both pass the envelope and
       neither matches static scenery, so the pair is ambiguous. Kept out
       of the history, it is never resolved.
     - medium
     - The pair is kept as a tentative track with both readings and is
       resolved from later pixels and neighbouring beams. Until then the
       direct reading is emitted flagged ambiguous. The pairing section
       gives the time to a decision and the cases in which it may not come
       within one sweep, which remain a limitation.
     - folded_oncoming scene, ambiguous flag checked on every pixel before
       the decision and the true reading after it
     - test passes (folded_oncoming without a wrong pair, model figures 3);
       a folded return seen by one beam only stays ambiguous for its first
       pixels
   * - C
     - The left ADC loses its clock and the host reads a left capture
       register. No acknowledge ever comes, and because the requester waits
       for the acknowledge low before the next request, every later access
       hangs too.
     - high
     - Every access ends within 64 ctl_clk cycles, with an error when it
       does not complete. The channel is then cleared on both ends, and the
       responder must see the request low before it serves again, so a late
       acknowledge cannot complete a later access. The error shows in the
       SPI status byte and in STATUS (control section).
     - Murphi model of the register crossing (make model) and the control
       testbench stopping each domain clock during a request
     - test passes (control testbench, make model)
   * - D
     - The stale-frame check compares only the age at the start of a frame.
       A largest frame that starts 34.9 us after its last sample passes a
       40 us check, and its last byte leaves at 43.8 us.
     - high
     - A frame starts only if its age plus its own transmission time is
       within the limit, with a margin for the crossing of the time base,
       and is otherwise dropped and counted (framer section).
     - MAC stalls on either side of the limit in the model, and the
       top-level testbench pausing the MAC so that frames become ready at
       30 to 35 us
     - test passes (framer model tests, frame testbench on both sides of
       the limit, system run 1 mac_pause)
   * - E
     - Built as rows 1 and 2 ask (one lane per beam, four lanes of an
       arbiter in parallel, 24 slots searched for the nearest one in every
       pair), one arbiter takes 69,419 logic cells and 34,090 flip-flops.
       Both arbiters beside the other units, which take 57,323 cells and
       60,169 flip-flops, need 196,161 cells on a device of 83,640.
     - low
     - Each arbiter has two engines and each engine serves two beams in
       turn, costing the second beam while the first is walked. A pair
       continues the nearer of the two lowest history slots inside the
       window (row F), which needs one window test per peak and slot and
       two distance sums per pair instead of a sum and minimum per pair and
       slot (same pair records on every pixel of the committed scenes).
       Lists, tables, history and pair records are kept in distributed RAM.
       The pairing budget becomes 500 pt_clk cycles, which puts the latency
       at 33.50 us at grade 8 and 38.05 us at grade 7.
     - pairing unit testbench (worst case against 500 cycles), engine
       testbench, out-of-context runs of the engine and the arbiter, the
       whole-design pack and place and route with the arbiters, max_load
       latency in the top-level testbench
     - open: the testbenches pass (row K raised the budget to 560 cycles;
       unit worst 500, engine 438 of 440, system-3 at most 446 cycles and
       29.09 us), and the whole design fits (top-synth-5), but it does not
       route (top-pnr-9) and the unit misses pt_clk out of context
       (pair-ooc-17)
   * - F
     - Slots A (1004, 2000) and B (1100, 2000) of the previous pixel, and
       now A at (944, 2000) and B at (1064, 2000) under one merged down
       peak (positions in 1/64 bin, window 64). With the lowest matching
       slot, B's pair continues slot 0 like A's, so shared-peak recovery
       refuses it and B is lost without a flag. A crosstalk image
       (1056, 2000) that matches slot 8 of beam b - 1 before slot 16 of
       beam b + 1 is emitted as a shared point.
     - medium
     - Of the matching slots the two lowest are compared and the nearer
       one is continued (history section).
     - model spec test of close returns (merged down peak, image); pairing
       unit and engine testbenches against the model
     - test passes (model spec tests; engine and pairing unit testbenches
       bit exact with the model at 3cb03a7)
   * - G
     - Own slot 0 holds A (1000, 2000) direct and slot 16 of beam b + 1
       holds B (1050, 2050) up-folded. Now A is at (950, 1950) and B at
       (1050, 2050), 2.5 dB stronger. With the lowest matching slot, B
       continues A's track and is emitted direct (range and velocity
       swapped) without a flag.
     - medium
     - As row F.
     - model spec test of close returns (entering return)
     - test passes (model spec tests; engine and pairing unit testbenches
       bit exact with the model at 3cb03a7)
   * - H
     - A beam keeps every pair it emitted, so an ambiguous folded return
       emitted direct in pixel n would favour the direct reading from pixel
       n + 1 on.
     - medium
     - None needed. An ambiguous pair is written as not firm and the
       history term uses only firm entries (history section).
     - model spec tests of the oncoming car (ambiguous until the track
       decides)
     - test passes in the model
   * - I
     - No resource figure was given for the rebuilt arbiter. The figures
       of row E leave 26,340 LUT4 and 23,440 flip-flops for both arbiters
       on a full device, about 13,800 LUT4 at a fill of 85 %.
     - low
     - Targets of 4,000 LUT4 and 2,500 flip-flops per engine and 3,000 and
       2,500 per arbiter without its engines, and the CFAR, the FFT engine
       and control reduced in area.
     - out-of-context runs of the engine and the arbiter, whole-design pack
     - open: the engine meets its target at 3,637 LUT4 equivalents and
       2,289 flip-flops (pair-engine-ooc-7), the arbiter without its engines
       misses it at 6,468 (pair-ooc-16), and the whole design fits at
       71,009 logic cells (top-synth-5) but does not route (top-pnr-9)
   * - J
     - Found while checking row G. Two returns 100 apart in both chirps
       with equal strength (magnitudes equal after the window-loss
       correction), A direct with Doppler 500 and B up-folded with Doppler
       1550, ego at rest. The joint check takes the cross pairs, because
       the two true pairs differ by the spread cap in Doppler and the cross
       pairs by 200. Without the joint check the true pairs are taken. The
       nearest-slot rule gives the same result.
     - medium
     - None yet. The spread term assumes that two returns close in both
       chirps belong to one object.
     - model spec test of two close returns of different velocity (listed
       miss, expected to fail)
     - open, known issue
   * - K
     - With row E built, the whole design takes 101,312 LUT4 equivalents
       (LUT4, two per CCU2C, six per distributed RAM) on a device of
       83,640, and each arbiter spends 5,682 of them on two banks of eight
       pair comparators for the copy and fold tests.
     - low
     - One bank per arbiter serves both late beams of its side in four
       sub-passes of eight steps, with the fold test following the copy
       pass at once and the output pass in two lanes overlapping the last
       twelve fold steps. The pairing budget becomes 560 pt_clk cycles
       (latency 34.17 us at grade 8 and 38.85 us at grade 7). Stores move
       to block RAM where a read cycle is free, and every other unit was
       reduced in area at the same time.
     - pairing unit testbench (worst case against 560 cycles), system
       testbench, whole-design synthesis and pack, whole-design place and
       route
     - open: the unit's bound is 525 cycles (537 with late pixel records,
       500 measured) and the whole design packs into 71,009 logic cells
       (84.9 %) at cca29e9, but it does not route (top-pnr-9), and the
       pairing unit takes 28,005 of those cells
   * - L
     - Review of row K, as written in the change: each output lane sends its
       late beam first, so beam 3 would leave before the fold sums of its
       step 63 are complete and take the wrong fold reading.
     - high
     - None needed in the design, whose second lane outputs beam 2 first
       and loads the totals of beam 3 at output step 7, the first cycle in
       which they are complete (pairing unit documentation, cycle budget).
       The change as written stated the lane order wrongly.
     - pairing unit testbench cases fold_full and fold_last, which fail
       when the output pass starts one cycle early
     - test passes
   * - M
     - Review of row K: the engines' run time depends on the data, so an
       arbiter at light load would run its passes across beams 3 and 4
       long before the other arbiter has paired beam 3.
     - high
     - None needed. pair_top starts the copy pass of both arbiters in one
       cycle, after all four engines are done, and the fold and output
       passes follow in step.
     - pair_top's run sequence (the copy start waits for the done of all
       four engines), and pair-sim-full on every committed scene, where the
       loads of the two sides differ
     - read in the RTL and bit exact on the scenes; no test case was built
       to fail on a start that is not in step
   * - N
     - Review of row K: the right arbiter needs the pairs that beam 3
       emitted for the history of beam 4, and the left arbiter needs the
       unpaired peaks of beam 4 for the claims of beam 3.
     - high
     - None needed. Both cross the arbiters as streams (edge_history both
       ways, edge_list with every candidate of beam 4).
     - pairing unit testbench cases claims and fold_across across beams 3
       and 4, pair-sim-full on every committed scene
     - test passes
   * - O
     - Review of row K: a setting written during a pixel's run (for example
       copy_ratio between two copy steps, or continuity_window between the
       costing of two beams) takes effect within the run, so the pixel is
       paired partly with the old and partly with the new value and matches
       the model under neither. The interface section requires a setting
       to take effect at the unit's own boundary.
     - medium
     - Each arbiter must take its settings once per pixel, when the pixel
       record is accepted.
     - pairing unit testbench case settings_during_run, which writes every
       setting, the ego values and cos_elevation during 12 pixels
     - test passes (it failed 11 of its 12 pixels before the fix, pair-ooc-17)
