Verification
============

Planted faults
--------------

The CI target ``plant-check`` shows that the checks can find bugs. Each row
of ``tests/cases/planted_faults.csv`` names one line of the RTL, the
constraints or the flow scripts, one fault from a fixed list of operators,
and the CI target expected to catch it. ``tools/plant.py run`` copies the
tree once for each row into ``build/plant/<id>/tree``, changes the line in
the copy, and runs the named target there with its own build folder. The
live tree is never changed. A row passes when its target fails. The copy
holds the files that git lists as tracked or untracked but not ignored, so
in a clean checkout it is the checkout itself.

A fault in ``doc/pins.csv``, ``rtl/top/clocks.lpf`` or
``syn/top/make_lpf.sh`` is carried into ``rtl/top/bamburgh.lpf`` of the copy
by running ``syn/top/make_lpf.sh`` there, as ``make lpf`` is run before a
commit. The target then judges the constraint itself and not the
regeneration. When the generator fails on the fault, the committed
``bamburgh.lpf`` is kept, and the target meets the same failure in its
first step, which runs the generator again.

Each target is also run once in an unchanged copy. A row whose target
fails there too cannot show anything, so it is reported as a failure of
its own. Rows and unchanged runs go four at a time. Ten rows take about
30 s.

``plant-check`` fails when any active row has an outcome other than
caught, when fewer than three rows are active, or when no active row lies
in the constraints or the flow scripts.

.. list-table:: Outcomes of a row
   :header-rows: 1

   * - Outcome
     - Meaning
     - plant-check
   * - caught
     - the target fails with the fault and passes without it
     - passes
   * - not caught
     - the target passes with the fault
     - fails
   * - no longer builds
     - the target fails and its logs show a compile or parse error
     - fails
   * - anchor lost
     - the line cannot be found again, or the fault leaves it unchanged
     - fails
   * - timed out
     - the target gives no result within 600 s
     - fails
   * - check fails without the fault
     - the target also fails in the unchanged copy
     - fails
   * - check not in CI
     - the target is not listed by ``make print-ci-tests``
     - fails

Table
~~~~~

The table must be committed before it is run. ``run`` compares every row
with the committed version and stops when a row is new, was removed, or
differs in any column other than ``line``, ``status`` and ``note``.

.. list-table:: Columns of planted_faults.csv
   :header-rows: 1

   * - Column
     - Content
   * - ``id``
     - ``P01``, ``P02`` and on, in order of drawing
   * - ``draw``, ``seed``
     - number of the draw and its random seed
   * - ``file``, ``line``
     - file and line number at the draw (the number is only a hint)
   * - ``anchor``
     - the drawn line, stripped of leading and trailing blanks
   * - ``before``, ``after``
     - the nearest non-blank lines above and below, stripped
   * - ``operator``, ``site``, ``target``
     - the operator, which of its matches on the line, and the matched text
   * - ``replacement``
     - the line with the fault, stripped
   * - ``check``
     - the make target in ``CI_TESTS`` that must fail
   * - ``follow_anchor``, ``follow_before``, ``follow_after``,
       ``follow_replacement``
     - a rewritten line that the row was carried to by hand, its
       neighbours, and that line with the same fault (empty for most rows)
   * - ``status``
     - drawn, caught, not caught, equivalent, no longer builds or logic
       deleted
   * - ``note``
     - the reason for a status set by hand

``run --record`` writes caught or not caught into ``status``. The other
statuses are set by hand with a note. Rows marked equivalent, no longer
builds or logic deleted stay in the table and are not run. The follow
columns count as part of the fault, so they too must be committed before a
run.

Drawing
~~~~~~~

``tools/plant.py draw --rtl N --constraints M`` adds ``N`` rows from the RTL
and ``M`` rows from the constraints and flow scripts. The seed is taken from
the clock unless ``--seed`` is given, and it is written into every new row.
A line can be drawn when at least one operator applies to it, its text and
neighbours are unique in its file, and it is not already in the table. The
line is chosen with equal weight among all such lines of its group, then
the operator among those that apply to it, then the match on the line.
``--file PATH=N`` adds ``N`` rows from one file, chosen in the same way
among the lines of that file, so that a check that covers a small file can
be given rows of its own. A draw only appends. It stops when a drawn row has
uncommitted changes.

.. list-table:: Files that can be drawn
   :header-rows: 1

   * - Files
     - Target
   * - ``rtl/cfar/cfar.sv``
     - ``cfar-sim``
   * - ``rtl/fft/*.sv``
     - ``fft-sim``
   * - ``rtl/pair/*.sv``
     - ``pair-sim``
   * - ``rtl/calib/*.sv``
     - ``backend-calib-tb``
   * - ``rtl/solve/*.sv``
     - ``backend-solve-tb``
   * - ``rtl/framer/*.sv``, ``rtl/mac/*.sv``
     - ``backend-frame-tb``
   * - ``rtl/capture/*.sv``
     - ``capture-sim``
   * - ``rtl/common/*.sv`` except ``pulse_sync.sv``
     - ``common-fifo``
   * - ``rtl/common/pulse_sync.sv``, ``rtl/ctl/*.sv`` not listed below
     - ``ctl-regbus``
   * - ``rtl/ctl/ctl_scan.sv``
     - ``ctl-scan``
   * - ``rtl/ctl/ctl_align.sv``
     - ``ctl-align``
   * - ``rtl/ctl/ctl_flash.sv``, ``rtl/ctl/ctl_qspi.sv``
     - ``ctl-flash``
   * - ``rtl/top/clocks.lpf``, ``doc/pins.csv``
     - ``lpf-check``
   * - ``syn/top/make_lpf.sh``
     - ``lpf-check``

Files that start with a "generated by ... do not edit" line (the pairing
and CFAR tables and ``rtl/top/bamburgh.lpf``) are left out, and so are the
hex files, because the next run of their generator undoes a fault made in
them. Rows drawn in ``bamburgh.lpf`` before this rule are still planted
there and run against ``lpf-check``.

.. list-table:: Operators
   :header-rows: 1

   * - Operator
     - Applies to
     - Change
   * - ``invert-condition``
     - RTL
     - ``if (c)`` becomes ``if (!(c))``
   * - ``eq-ne``
     - RTL
     - ``==`` and ``!=`` are exchanged
   * - ``off-by-one``
     - RTL
     - a number outside brackets gains one, or loses one when a sized
       literal would overflow
   * - ``swap-subtraction``
     - RTL
     - ``a - b`` becomes ``b - a`` where neither operand binds to a
       neighbouring operator
   * - ``drop-reset``
     - RTL
     - a non-blocking assignment in a reset branch becomes ``;``
   * - ``bit-index``
     - RTL
     - a constant bit-select ``x[k]`` becomes ``x[k-1]``, or ``x[1]`` for
       ``k`` = 0
   * - ``move-pin``
     - constraints
     - the pin moves to a free pin of the same bank, or to a free A/B pair
       for a differential port
   * - ``io-type``
     - constraints
     - LVDS becomes LVCMOS25, LVCMOS25 becomes LVCMOS33, LVCMOS33 and
       LVCMOS18 become LVCMOS25
   * - ``frequency``
     - constraints
     - a clock target is scaled by 0.9
   * - ``drop-command``
     - flow scripts
     - one complete command becomes ``:``

A reset branch is an ``if`` on a signal whose name contains ``rst`` or
``reset``, negated when the name ends in ``_n``. Comments and strings are
ignored by every RTL operator.

Finding the line again
~~~~~~~~~~~~~~~~~~~~~~

Other work moves and edits the drawn lines, so a row is found by its text
and not by its number. A line with the anchor text is used wherever it now
lies, and ``before`` and ``after`` decide between equal lines. Runs of
blanks count as one space in every comparison, so realigned columns still
match. When no line
has the anchor text, the row follows a rewritten line in the same place.
That line must be at least 0.5 similar to the anchor and its neighbours
must together score at least 1.6 of 2 against ``before`` and ``after``
(``difflib`` ratio), and the best line must lead the next by at least 0.1.
The operator is then applied to that line at the match closest to
``target``. When the file is gone, the anchor is searched in the other
files that can be drawn. A row that is followed is planted as usual, and
the report names the line that was used. If nothing qualifies, the row is
reported as anchor lost.

When a line was rewritten so far that the row cannot follow it (the
operator has no match on the new line, or the neighbours changed), the
same fault is carried to the new line by hand in the follow columns, with
the reason in ``note``, and the drawn columns stay as drawn. Such a row is
found by its follow columns under the same rules. If the new line is
rewritten again, the text between the parts that ``follow_anchor`` and
``follow_replacement`` share is replaced as in ``follow_replacement``,
provided that the line still begins and ends with those parts.

``tools/plant.py show`` (``make plant-show``) prints where each row lands in
the live tree without running anything.

Misses and equivalent faults
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A row that is not caught stays in the table as not caught, and
``plant-check`` fails until a check finds it. The checks are never eased to
make it pass. When the fault is shown to leave the behaviour unchanged, the
row is set to equivalent with the reason in ``note``, and one more row is
drawn in its place. A row that no longer builds, or whose logic was deleted
by its owner, is set to that status in the same way and also replaced by a
new draw.

Constraint rows
~~~~~~~~~~~~~~~

``lpf-check`` runs three steps, and the first that fails names the fault:

.. list-table:: Steps of lpf-check
   :header-rows: 1

   * - Step
     - Fails when
   * - ``syn/top/make_lpf.sh`` into the build folder and ``diff`` with
       ``rtl/top/bamburgh.lpf``
     - the plan fails the pin plan check while the file is generated, or the
       committed file differs from its sources
   * - ``tools/pinplan.py check-lpf``
     - a port breaks the pin plan rules against the Trellis database, or the
       constraint file disagrees with the plan
   * - ``tools/clockplan.py check``
     - a FREQUENCY line of ``clocks.lpf`` or ``bamburgh.lpf``, or an EHXPLLL
       or CLKDIVF of the RTL, disagrees with the clocks section

P05 and P06 were drawn in the generated ``bamburgh.lpf`` and stay in the
table, because their lines still build and their logic is in place. They
show only that the first step finds a generated file that no longer matches
its sources. The rows of draw 2 (P07 to P10) were drawn in ``clocks.lpf``
and ``doc/pins.csv`` and reach the later steps through the regenerated
file.

Clock constraints
~~~~~~~~~~~~~~~~~

``tools/clockplan.py`` reads the clock table and the PLL table of the clocks
section of the specification and fails on a row or cell it cannot read, on
a clock of the RTL with no row, and on a row with no clock in the RTL. The
RTL is elaborated from ``bamburgh_top`` down far enough to find every
EHXPLLL, ECLKSYNCB and CLKDIVF and the nets on their pins.

.. list-table:: Comparisons of the clock check
   :header-rows: 1

   * - Item
     - Compared with
   * - every column of the PLL table
     - its own arithmetic: reference as phase detector times CLKI_DIV, equal
       in every column, VCO from CLKFB_DIV and the feedback divider and
       within the ECP5 range, each output frequency from its divider
   * - the PLL table's grade 8 and both-grade columns
     - the clock table (each output's clock, source and frequency)
   * - each EHXPLLL (``pll_a`` is PLL A)
     - CLKI_DIV, CLKFB_DIV, FEEDBK_PATH, the CLKFB net, and each enabled
       output's net and divider, against its column
   * - each EHXPLLL output
     - the frequency from the reference, and the phase from CPHASE and
       FPHASE (zero phase is CPHASE = DIV - 1, FPHASE in eighths of a VCO
       cycle), against the clock table, which gives zero unless it states a
       phase
   * - each CLKDIVF and its ECLKSYNCB
     - the divide ratio and the DCO pin, against the rows of the divided
       clock and of its edge clock (``adc_l_eclk`` for ``adc_l_clk``)
   * - every FREQUENCY NET line
     - the clock table
   * - every FREQUENCY PORT line
     - the reference (for the CLKI pin of a PLL) or the edge clock (for a
       DCO pin), and no other port
   * - ``bamburgh.lpf`` as a whole
     - one constraint for every clock and every reference pin

Parameters that an EHXPLLL leaves out take the defaults of the cell in the
Yosys ECP5 library. The grade 7 column is checked only against its own
arithmetic, because no grade 7 build exists.

Limits
~~~~~~

- Only the named target is run. A fault that another target would catch is
  still a miss.
- A pin moved to a free pin or A/B pair of the same bank passes every step
  of ``lpf-check``, because ``doc/pins.csv`` is the only source of pin
  positions and nothing in the project ties a pin to the board. The pin
  table of the interface document is printed from the plan, so the test
  that compares the two finds only a table that was not printed again.
  Such a row is listed as equivalent (P09).
- ``rtl/top/*.sv`` and the flow scripts other than ``make_lpf.sh`` cannot
  be drawn, because the only CI targets that cover them are the lint,
  ``synth`` and ``pack``, and a fault in a source list only stops the build.
- ``drop-reset`` faults are often invisible to two-state simulation that
  starts from zero. Of the targets above, only ``cfar-sim`` starts from
  random values and only ``common-fifo`` runs in four states (Icarus).
- Compile errors are recognised from Verilator, Icarus, Yosys and Python
  messages in the logs. Another kind of build failure would be counted as
  caught.
