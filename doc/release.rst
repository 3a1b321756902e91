Livorno-CS releases
===================

Release 1.5 is the newest release: the same block closed at 153.6 MHz with five functional faults mended, signed
off with the release bars in the release run from a clean clone of its tag ``v1.5`` (section Release 1.5). Its top,
like those of releases 1.1 to 1.4, breaks the kit's recommended rule TM2.bR at its core ring (Known limitations).
This checkout's 153.6 MHz grade spaces the ring and meets it, in no release yet (section After release 1.5).

Release 1.4 is the NR network-listen cell searcher as one hard block, ``livorno_cs``, in IHP SG13G2 at 138.24 MHz.
It holds four copies of the hardened antenna partition ``cs_antenna`` and eleven 256x32 SRAMs. It is release 1.3
with the partition hardened again for power, inside the abstract that release 1.1 released: the outline, the pins
(shapes, layers and order) and the grid pins are 1.1's, so release 1.3's routed top takes the new partition without a
change of its own. Both levels pass the whole sign-off in the modes ``func``, ``shift`` and ``mbist`` in the working
build (commit 772016c) and in the release run from a clean clone of the tag ``v1.4`` (run release-6, commit
294472d, the same code: both SIGNOFF PASS with the release bars, figures and GDS files equal). Every figure below
names its run, and the `run table <../runs/README.rst>`__ gives the commit of each run. Releases 1.3, 1.2, 1.1 and
1.0 stay buildable from their tags, and ``make signoff-13``, ``make eco13-gds``, ``make eco-gds`` and ``make
gds-top`` rebuild 1.3, 1.2 and 1.1 from this release's checkout (section Building the releases).

Release 1.5, the 153.6 MHz grade
--------------------------------

Release 1.5 is the same block closed at 153.6 MHz (6.510 ns), 40 core cycles a sample, for a chip that takes its
core clock from the 153.6 MHz output of its reference PLL. It may also be clocked at 138.24 MHz, 36 cycles a sample
(integration notes, Speed grades). Its RTL is release 1.4's with five functional faults mended (``eco/rtl15.patch``),
each at its cause:

* The channel estimate is the mean over each group of eight adjacent subcarriers, so the PSS of the other cells of
  a site, which send their bursts at the same time, no longer stands in the estimate and no longer makes the match
  choose a wrong N_ID1 (three co-timed cells with PCIs 36, 148 and 260 gave 815 for 260).
* Fine timing, on the candidate list and in pass 1 of the secondary step, takes the offset from the difference of
  the two neighbours against the peak, with thresholds set on a squared-sinc lobe. A floor that the other cells of a
  site lay under both neighbours cancels (the interface specification, Reports, gives the accuracy that holds). The
  parabola through the squared correlation read 0 for offsets up to a third of a sample.
* A TAP MBIST start made while the core is in reset is acknowledged after the reset and runs nothing.
* A tracking request answered with a skip keeps the tracker's turn, so at most two bursts pass between two
  measurements while candidates wait (design review row S5).
* The APB crossing's held request fields and held response have no reset, so neither side's reset changes what the
  other side reads.

The specification, the interface specification and the model state this behaviour, and the cases' expected results
are written from the model (the samples are those of release 1.4). The grade's bench has a test of each fault that
fails on release 1.4's RTL, and the test ``cosited`` of three cells of one site on a sample (`Bench runs of the
corrected RTL <../eco/bench_runs16.rst>`__). The APB crossing's check runs as its own target, ``make
check-crossing-153``. Release 1.3's locked bench runs at 6.510 ns and 36 cycles a sample as the bench of both levels
on the RTL and both netlists (``make locked-bench-153``), and as the top's extra bench in its coverage and mutant
checks. It reads its fine timing fractions from files that the model writes beside the cases. The
partition's RTL is release 1.4's, and its layout is the grade's first. The top is implemented from synthesis in the
released die (``make t153-gds``), with its port buffers kept from the timing repair. The layouts of the unmended RTL
at 6.510 ns and their closure are in the `grade's record <../runs/grade153.rst>`__, the first layout of the mended
RTL in the `mended RTL's record <../runs/mend153.rst>`__, and the final one in the `fine timing record
<../runs/fine153.rst>`__.

Release 1.4, the 138.24 MHz grade, is signed off at its tag ``v1.4`` (commit 294472d). Its bench reads
``tests/cases``, whose expected results follow the mended arithmetic, so its sign-off passes from the tag and not
from this checkout (section Building the releases).

Release 1.5 is tagged ``v1.5`` at commit 0a30725 and is signed off. In the working build the partition passes the
whole sign-off (run signoff-partition153-5, commit 6c35bdf, SIGNOFF PASS, 30 checks), and so does the top (run
signoff-top153-5, commit 6c35bdf, SIGNOFF PASS, 32 checks, 5 of 5 faults caught). The own checks pass (run
own-checks-153-4, with its grid check after the top's sign-off), release 1.3's locked bench passes all its twelve runs
alone on both levels' RTL and netlists (runs locked-p153-3 and locked-t153-3), the APB crossing checker passes with
its self-test (run crossing-153-2), the March engine's clock gate meets its enable check at both corners (run
clock-gate-153-3), and the GDS of releases 1.1 to 1.4 in the build equal their released checksums (run
release-gds15-3).

The release run release-7 was ``make signoff SIGNOFF_ARGS=--release THREADS=8`` from a clean clone of ``v1.5`` with
an empty build folder, and it passed in 3 h 30 min 1 s. It gave SIGNOFF PASS for the partition (31 checks) and for
the top (33 checks, 5 of 5 faults caught), each with its record compared, and every own check, the locked bench on
both levels, the crossing checker, the clock gate check and the GDS checksums of releases 1.1 to 1.4 passed. Its
figures equal the working build's, its GDS files equal the working build's by sha256, and its hand-off equals
handoff-153-2 of the working build in every view (`Releases <../runs/release.rst>`__, section Release 1.5). CI
passed on the release commit in a dry run of 65 min 52 s beside the release run (run ci-16). The pending list was
empty at release 1.5.

.. list-table::
   :header-rows: 1

   * - Figure
     - 153.6 MHz grade
     - Run
   * - Partition setup / hold, every mode
     - +0.257 ns at slow / +0.076 ns at fast
     - signoff-partition153-5
   * - Top setup / hold, every mode
     - +0.276 ns at slow / +0.082 ns at fast
     - signoff-top153-5
   * - Flat timing, setup func / shift / hold, reset pins in shift
     - +0.275 / +0.435 / +0.092 ns, +0.435 ns against 7.2 ns
     - own-checks-153-4
   * - Partition utilization
     - 52.16% (band 51.5% to 52.5%)
     - own-checks-153-4
   * - Power at the peak workload (40 cycles a sample)
     - partition 21.55 mW, top 134.9 mW (estimate 23.3 and 143 mW)
     - signoff-partition153-5, signoff-top153-5
   * - Static drop at the workload
     - partition 0.036% / 0.041% (limit 0.6%), top 0.614% / 0.487% (limit 1.0%)
     - signoff-partition153-5, signoff-top153-5
   * - Both levels at 1.25 times the workload
     - VDD 0.812%, VSS 0.659%, worst tap 33.0% of the DC limit
     - own-checks-153-4
   * - Stricter antenna deck, merged GDS
     - worst 199.5, none at 200 or more
     - own-checks-153-4
   * - Coverage, lines / branches
     - partition 99.5% / 98.3%, top 98.7% / 97.4%
     - signoff-partition153-5, signoff-top153-5
   * - Mutants, all / control
     - partition 27 of 30 / 17 of 20, top 26 of 30 / 19 of 20
     - signoff-partition153-5, signoff-top153-5

After release 1.5
~~~~~~~~~~~~~~~~~

The 153.6 MHz grade's top in this checkout differs from release 1.5 in its core ring only: the two TopMetal2 segments
of the south and the north edge are 13.0 um wide and 5.0 um apart instead of 14.0 um and 3.0 um, so the top meets
the kit's rule TM2.bR (``flow/livorno_cs153/pdn.tcl``). The north and south taps move by 0.5 um with their segments
and are 13 um wide (integration notes, Speed grades). The RTL, the routed netlist and the signal wiring are release
1.5's. ``make check-wide-space``, one of the own checks, holds the rule on the top's GDS. The runs are in the
`ring's record <../runs/ring153.rst>`__.

Both levels' whole sign-off passes on commit 834528c (runs signoff-partition153-6, SIGNOFF PASS, 30 checks, and
signoff-top153-6, SIGNOFF PASS, 32 checks, 5 of 5 faults caught), with the figures of release 1.5 but for the top's
static drop at the workload, VDD 0.628% and VSS 0.491% (release 1.5: 0.614% and 0.487%). The own checks pass (run
own-checks-153-5), with the drop of both levels at 1.25 times the workload at 0.830% on VDD and 0.665% on VSS and the
east VDD tap at 33.6% of its DC limit. Release 1.3's locked bench, the crossing checker, the clock gate check and the
older releases' GDS checksums pass on the same netlists (runs locked-p153-4, locked-t153-4, crossing-153-3,
clock-gate-153-4 and release-gds15-4). No release run was made of this layout.

The grade's RTL in this checkout also holds the burst prediction's 64-sample lead for the position after the drift
correction (secondary step specification, Burst prediction and capture). Releases 1.1 to 1.5 test the lead before
the correction, so a candidate at hypothesis 3 or 4 whose correction exceeds the spare lead is captured less than 64
samples after the take (Known limitations). The read-back unit now steps to the next burst and divides again while
the corrected position is short of the lead (``eco/rtl15.patch``), and the model follows it. Every case's expected
results are unchanged, and the new test ``drift_lead`` fails on the earlier RTL and passes on the mended one. The top
was laid out again from its synthesis (run t153-route-13, commit cef6dba), with no ECO. The partition's netlist and
GDS are unchanged. The runs are in the `capture record <../runs/capture153.rst>`__.

Both levels' whole sign-off passes on the mended RTL with the new test (runs signoff-partition153-7 on commit 0ae7bba,
SIGNOFF PASS, 30 checks, and signoff-top153-7 on commit 19e63ba, the same design, SIGNOFF PASS, 32 checks, 5 of 5 faults caught). The top's routed
setup and hold slack are +0.282 ns and +0.092 ns, its power 135.3 mW and its static drop VDD 0.629% and VSS 0.487%. The own checks pass (run
own-checks-153-6): the drop of both levels at 1.25 times the workload is VDD 0.832% and VSS 0.659%, the east VDD tap
carries 33.8% of its DC limit, the flat timing's worst setup slack is +0.275 ns (func) and +0.300 ns (shift) with
+0.098 ns of hold, the antenna deck's worst gate is 199.5, and both equivalence proofs are EQUIVALENT. Release 1.3's
locked bench, the crossing checker, the clock gate check and the older releases' GDS checksums pass (runs
locked-p153-5, locked-t153-5, crossing-153-4, clock-gate-153-5 and release-gds15-5). No release run was made of this
layout.

Release 1.4
-----------

Release 1.4 is tagged ``v1.4`` at commit 294472d and is signed off. In the working build on commit 772016c the new
partition passes the whole sign-off (run signoff-partition14-2, SIGNOFF PASS, 30 checks), with its outline, pins and
pin order held equal to release 1.1's by a ``[frozen]`` table. Release 1.3's routed top takes it without a change of
its own (run signoff-top14-2, SIGNOFF PASS, 32 checks, 5 of 5 faults caught), and its ``[frozen]`` table against
1.3's routed top and its goals of no change are met. The own checks pass on both levels' netlists and layouts (run
own-checks-rel14-1), and the proofs of the partition's changes pass (run formal-rel14-2).

The release run release-6 was ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of ``v1.4`` with an empty
build folder at ``THREADS=8``, and it passed in 1 h 43 min 40 s. It gave SIGNOFF PASS for the new partition (31
checks) and for release 1.3's top with it (33 checks, 5 of 5 faults caught), each with its record compared. Every
own check and proof passed, and the GDS of releases 1.1, 1.2 and 1.3 were rebuilt with their released checksums.
Its figures equal the working build's, its GDS files equal the working build's by sha256, and its hand-off equals
handoff-5 of the working build in every view (`Releases <../runs/release.rst>`__, section Release 1.4). CI passed on
772016c in 34 min 22 s (run ci-13) and on 67bad4e, after the release run's record, in 28 min 12 s (run ci-14),
against 72 min for release 1.3 (run ci-12). The pending list was empty at release 1.4.

What changed against 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

Function, ports, registers and the report format are those of 1.3, and release 1.3's bench passes unchanged at the
top and on the netlists. In release 1.3 the four partitions drew 128.4 of the top's 173.5 mW at the peak workload,
32.1 mW each, and 69% of that was the internal power of registers clocked in every cycle. The rotator's accumulation
ring alone held 2,080 flops that shifted in every cycle of a search, 11.5 mW. The breakdown by kind and by unit,
from sign-off's own power check, is in `Partition power, release 1.4 <../runs/power14.rst>`__. We took three
measures:

* The ring is four banks of four entries that take turns instead of sixteen entries that all shift in every cycle.
  Each bank shifts once in four active cycles, and the head is a 4-to-1 choice. A sum still comes back sixteen
  active cycles after it was written. A first attempt with all sixteen entries in place and clocked one at a time
  saved a little more but took the partition to 54% of its core.
* The partition's March engine is clocked through a clock gate that is open from a start until one cycle after the
  run, so its clock stops while it is idle. A first version took its enable straight from the engine's busy flag,
  and the top's gate-level simulation then failed an MBIST test (run signoff-top14-1). The released gate takes its
  enable from registers on the free-running clock (`Partition power, release 1.4 <../runs/power14.rst>`__, section
  The March engine's gate).
* The clock tree's leaves are smaller. A third of them drive their eight registers with buf_4 instead of buf_8.

The partition also carries 240 spare cells of its own. It draws 20.97 mW at the peak workload instead of 32.11 mW,
and the block 128.97 mW instead of 173.5 mW.

Function at the partition's pins is unchanged. Release 1.3's twelve bench runs pass on the new RTL in Verilator and,
with seed 1, in the simulator, and in sign-off at both levels and on the netlists. The ring and the engine's gate
are also proved equal to release 1.3's at their ports (`Formal checks of release 1.4 <../tests/formal/README.rst>`__,
run formal-rel14-2). The RTL change is ``eco/rtl14.patch``, applied after release 1.3's patches. The partition's flow
(``flow/cs_antenna14/config.mk``, ``make p14-gds``) keeps release 1.1's die and core, places every pin from 1.1's
pin placement, sizes the output drivers for the top's wires (0.2 pF) and adds the spare cells. The top's routed
database, netlist and parasitics are 1.3's, copied, and its GDS is merged again with the new partition (``make
rel14-gds``).

The partition's open item of release 1.3 is closed without a change. A batch, once begun, runs to its end, and the
top discards the records of a batch that began before the search was enabled. That is now the partition's contract
in the specification (correlator specification, section Batches and the broadcast). The top's flush rests on it,
because the last record of a batch reaches ``comb_valid`` exactly when the registered ``metric_busy`` falls.
Stopping the batch inside ``cs_history`` on a low ``search_en`` would break that alignment, and it would save
nothing at the workload, where the search runs throughout.

.. image:: images/cs_antenna14_routed.png
   :alt: Routed partition of release 1.4

The picture is the new partition, from the layout of run p14-route-4 (commit 772016c), drawn by
``flow/scripts/layout_image.tcl`` with the supply nets hidden. The two ring SRAMs are on the outer edge and the pins
on the spine edge below.

The figures are those of runs signoff-partition14-2, signoff-top14-2 and own-checks-rel14-1 (commit 772016c) and of
the layout of p14-route-4, against release 1.3. The release run release-6 (commit 294472d, the same code) gave the
same figures. The new partition's port timing stays within its port budgets in its own sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
     - Runs
   * - Partition power at the peak workload
     - 32.11 mW
     - 20.97 mW (aim at most 27.3)
     - signoff-partition-7, signoff-partition14-2
   * - Block power at the peak workload
     - 173.5 mW
     - 128.97 mW
     - signoff-eco13-1, signoff-top14-2
   * - Ring flops / March engine / clock trunk
     - 11.51 / 1.17 / 2.25 mW
     - 3.62 / 0.09 / 1.88 mW
     - signoff-partition-7, signoff-partition14-2
   * - Partition setup slack, slow corner, every mode
     - +0.821 ns
     - +0.732 ns (``func`` and ``mbist``, ``shift`` +1.679)
     - signoff-partition-7, signoff-partition14-2
   * - Partition hold slack, fast corner, every mode
     - +0.081 ns
     - +0.068 ns
     - signoff-partition-7, signoff-partition14-2
   * - Partition clock arrival at its registers, slow / fast
     - 1.578 / 0.647 ns
     - 1.511 / 0.646 ns
     - signoff-partition-7, signoff-partition14-2
   * - Partition static drop at the workload
     - 0.036%
     - 0.032% (limit 0.6%)
     - signoff-partition-7, signoff-partition14-2
   * - Partition utilization, cells and SRAMs over the core
     - 51.80%
     - 52.24% (52% planned, band 51.5 to 52.5%)
     - signoff-partition-7, signoff-partition14-2, own-checks-rel14-1
   * - Partition cells, synthesized / placed
     - 19,083 / 23,673
     - 19,522 / 24,633
     - signoff-partition-7, signoff-partition14-2
   * - Spare cells in each partition
     - none
     - 240 in 24 groups, 1.0% of its cells
     - p14-route-4
   * - Outline, pins, pin order against 1.1
     -
     - 0 changes
     - signoff-partition14-2
   * - LEF against 1.1
     -
     - equal but for the antenna lines of the pins
     - p14-lef-diff-1
   * - Top against 1.3 (netlist, placement, base layers, pins, outline, clock tree, every routing and cut layer)
     -
     - 0 changes in all 19 items; cells added, removed, moved and resized 0, nets routed again 0
     - signoff-top14-2
   * - Top setup slack, slow corner, every mode
     - +0.695 ns
     - +0.695 ns
     - signoff-eco13-1, signoff-top14-2
   * - Top hold slack, fast corner, every mode
     - +0.070 ns
     - +0.070 ns
     - signoff-eco13-1, signoff-top14-2
   * - Top static drop at the workload (taps only)
     - 0.830%
     - 0.591%
     - signoff-eco13-1, signoff-top14-2
   * - Flat timing, setup ``func`` / ``shift``, hold
     - +0.777 / +0.230, +0.085 ns
     - +0.766 / +0.174, +0.091 ns
     - own-checks-eco13-1, own-checks-rel14-1
   * - Drop of both levels at 1.25 times the workload, VDD / VSS
     - 1.082% / 0.829%
     - 0.774% / 0.628%
     - own-checks-eco13-1, own-checks-rel14-1
   * - Worst current against the DC limit at 1.25 times the workload
     - 41.0%
     - 31.4%
     - own-checks-eco13-1, own-checks-rel14-1
   * - Stricter antenna deck, merged GDS
     - 199.9, none at 200
     - worst 199.4, none at 200 or more
     - own-checks-eco13-1, own-checks-rel14-1
   * - Partition mutants, all / control; coverage, lines / branches
     - 90% / 85%; 99.5% / 98.3%
     - 90% / 85%; 99.5% / 98.3%
     - signoff-partition-7, signoff-partition14-2

The top's netlist, placement, cells, fill, pins, outline, clock tree and every wire and via on every routing and cut
layer are 1.3's, as sign-off's ``[frozen]`` check confirms against 1.3's routed database, and no cell or net of the
top changed. The partition's outline, pins and pin order are 1.1's by the same check against 1.1's routed partition.
A chip that holds release 1.3 takes 1.4 with new masks inside the four partitions only. The chip's floorplan and
clock plan for 1.3 hold unchanged, and its power plan can use the lower figure.

The partition's clock arrives 0.07 ns earlier at its registers than in 1.3 (1.511 against 1.578 ns at the slow
corner), and release 1.3's top keeps its slack with it. A chip that times the partition's pins by its own budget
should read them from the new Liberty views. What release 1.4 leaves open is listed under Known limitations.

Views
-----

``make handoff-rel14 HANDOFF_RUN=NAME`` writes the views of release 1.4 from the signed-off layouts to
``build/handoff`` and fails on any view that differs from the one its sign-off checked (``make handoff-eco13``,
``make handoff-eco`` and ``make handoff`` do the same for releases 1.3, 1.2 and 1.1). In release 1.4 the top's
netlist, SPEF, SDC and LEF are 1.3's. Its GDS holds the new partition, and its Liberty views are written again with
the new partition's. The partition's files are all new, and its LEF equals 1.1's but for the pins' antenna figures.
``MANIFEST.txt`` names every file with its run, commit and sha256. The top's GDS is written without time stamps,
like the partition's, so two builds of the same layout give the same file.

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
   * - ``livorno_cs/``
     - GDS with the partitions and SRAMs merged in, LEF (2,458.56 x 3,296.16 um, as in 1.1), Liberty at slow (1.08 V,
       125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C), routed netlist, SPEF and SDC, all from release
       1.3's routed top with the partition of release 1.4 (run signoff-top14-2)
   * - ``cs_antenna/``
     - the partition's GDS, LEF (1,139.04 x 1,171.80 um, as in 1.1), Liberty at the three corners, which are the
       views that the top's sign-off used, and its routed netlist, SPEF and SDC (run signoff-partition14-2)
   * - ``reports/``
     - the grid check's drop and current reports at 1.25 times the peak workload, and the logs of MBIST over all
       eleven SRAMs and of the TAP run on the routed netlists

The top's outline is 26.46 um lower than in 1.0, and the north taps moved down with it (integration notes, section
Power). Every pin keeps its edge and its order.

Modes
-----

The constraints take the mode from ``SIGNOFF_MODE``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Use
     - Settings
   * - ``func``
     - normal operation
     - ``scan_en`` and ``test_mode`` low, the four clocks at their functional periods
   * - ``shift``
     - scan shift on the 32 chains
     - ``scan_en`` and ``test_mode`` high, every chain clock at 25 MHz, the functional resets held released
   * - ``mbist``
     - memory test over all eleven SRAMs, started from the TAP or from APB
     - as ``func``

For chip-level timing, read the netlists and SPEF of both levels flat (``read_spef -path`` for each of
``u_antenna0`` to ``u_antenna3``), or use the Liberty views with the notes below.

Known limitations
-----------------

These are the limitations of release 1.4. The first two hold for every release from 1.1 to 1.5, the next five are
new in 1.4, and the others stand from releases 1.1 to 1.3.

* The top's GDS of every release from 1.1 to 1.5 breaks the kit's recommended rule TM2.bR (5.0 um of space beside a
  TopMetal2 line wider than 5.0 um over a parallel run of more than 50 um) at two places, named
  ``livorno_cs153:drc:rule/TM2.bR`` in release 1.5: the core ring's two TopMetal2 segments, 14 um wide, lie 3.0 um
  apart along the south and the north edge, with the gaps' centres at (1229.28, 19.30) and (1229.28, 3276.86) um
  (runs wide-space-1 and wide-space-rel-1). Sign-off passed on these layouts, and the kit's deck, whose check of
  this rule does not report a gap between two wide lines, shows no marker (run kit-drc-rec-1). The 153.6 MHz
  grade's layout in this checkout spaces the segments 5.0 um apart and passes the rule (section After release 1.5).
  No release carries that layout yet.
* The burst prediction of every release from 1.1 to 1.5 tests its 64-sample lead before the drift correction. A
  candidate at hypothesis 3 or 4 whose correction exceeds the spare lead (at 463 MHz and hypothesis 4 the correction
  is 86 samples for ``E`` = 2,000,000) is captured less than 64 samples after the take. Taken right after a tracking
  job, whose rings are released a few cycles before its result, the step then reads ring words not written since
  that capture, and the report's frequency, quality or fraction is wrong. A correction more than 456 samples over
  the lead arms the capture after its count, and the rings freeze 2^24 samples later. The grade in this checkout
  holds the lead for the corrected position (section After release 1.5). No release carries it yet.
* The partition's hold slack fell from +0.081 to +0.068 ns and its setup slack from +0.821 to +0.732 ns in the new
  layout (runs signoff-partition-7 and signoff-partition14-2). Both stay above the release's bars (+20 ps and
  +0.36 ns). The worst paths were not compared one by one with 1.1's.
* The partition's LEF differs from 1.1's in the pins' antenna figures, which describe the new wiring inside the
  partition (``make p14-lef-diff``, run p14-lef-diff-1). Shapes, layers, order and obstructions are equal.
* Three of the partition's 30 sampled mutants and three of its 20 control mutants survive, the same ones as in 1.1.
  Of all modules they are a clock gate forced open (it changes only power) and two registers without their reset,
  and of the control logic three in the history's batch grid and overrun flag. The bench is locked for this
  release, so no test was added for them.
* Enables on the partition's registers that change once a sample would save about 1.5 mW more, by the estimate
  made from the power breakdown of run signoff-partition-7, and were not taken, since the aim was met.
* The first clock gate of the March engine failed the top's gate-level simulation (run signoff-top14-1). The
  cause is the random start state of a partition whose reset synchronizer starts at 0, so that its RTL registers
  see no falling reset and the closed gate keeps the engine's start values (`K1 record <../runs/k1_mbist_gate.rst>`__).
  The released gate makes this less likely but still fails from some start values (run probe-k1-16), while
  sign-off's own starts pass. Silicon does not see it, since the flops' reset is a level.
* The area aim of release 1.1 is missed. The secondary step is 25,307 cells against an aim of 13,000, and the top's
  own logic 42,868 against 32,000 (runs step-cells-2 and signoff-top-6). A slower step of half the cells fits the
  specification's cycle budget of 66,355 cycles, but the bench's cases with several candidates were generated for
  the 1.0 step and report fewer cells, so they fail, once the step is 4,000 cycles longer (run step-timing-1). The
  releases therefore keep the 1.0 cycle count. Two slower designs (a time-shared multiplier with a four-lane match,
  and two real multipliers) were evaluated by their cycle counts, 55,700 and 36,100, and not built. The third, at
  the same rate, is release 1.1. The largest part left is the read-back sequencer's own logic (12,301 cells). The
  record of the three attempts is in `Area recovery of the secondary step <../runs/area_recovery.rst>`__.
* The flush flop of release 1.3 is a spare without a scan input and is on no scan chain. A test generator sees its
  output ``search_flush`` as unknown at capture, which costs the faults of the flop and its five gates and of
  ``peak_valid`` high (integration notes, section Test). No test generator was run, so the coverage lost is not
  measured.
* 426 of the top's 432 spare cells are left, 47 groups whole (run eco13-route-1). Group ``spare_4_4``, the one
  nearest the peak search's input, keeps a NAND2, a MUX2 and a buffer but no flop and no inverter. Each partition
  has 240 of its own.
* The restart tests place every restart in the first batch of a search and cover the copy of one case. A restart
  late in a long search, one while a copy waits, and the flush after an MBIST clear are not run, and the bench's
  assertions leave the MBIST clear out (`Testbench runs for the search restart <../eco/bench_runs13.rst>`__, section
  What is not checked). Four of the twelve runs hold two tests each, since sign-off allows a bench twelve runs.
* The incremental route of release 1.3's metal-only ECO writes no congestion markers of its own (`Team tools
  <../tools/README.rst>`__), so its congestion report holds 1.2's. The route's 0 DRC violations and sign-off's DRC
  stand for it.
* Release 1.2's ECO copied 855 cells of the resynthesized RTL and 613 shield buffers, against 483 removed, for a
  change of a few lines, since synthesis of the patched RTL restructured the secondary step's state decoding. Hold
  at the fast corner fell from +0.092 to +0.070 ns, on the scan path from ``cand_pos_q[6]``, whose net was routed
  again, and setup from +0.703 to +0.695 ns, on a released path through shielded state-decode nets (runs
  signoff-top-6 and signoff-eco-1). Both are within the margins that the release keeps (+20 ps and +0.680 ns). The
  record is `Release 1.2: tracking requests that outlive tracking, fixed by ECO <../runs/eco.rst>`__.
* The bench runs for the end of tracking depend on the step's present length, and the end of tracking by the MBIST
  clear during a job is not run (`Testbench runs for the end of tracking <../eco/bench_runs.rst>`__). Release 1.3
  adds the end of tracking while a job waits for its burst and an MBIST start during a job, and keeps the second
  phase of ``track_off`` at the interface's sample rate (`Testbench runs for the search restart
  <../eco/bench_runs13.rst>`__). Release 1.2's runs stay as released.
* Sign-off's own RTL check is not a full proof on the top. The partial-product registers of the complex
  multiplier rest on 20,000 random cycles: 95 of 24,089 compare points in 1.1's routed netlist (run signoff-top-6),
  93 of 24,089 in 1.2's (run signoff-eco-1) and 90 of 24,092 in 1.3's (run signoff-eco13-1), which 1.4's top
  keeps. The project's own equivalence check (``make check-equiv-top``) proves the top's synthesized and routed
  netlists equal to the RTL in full, with the partitions and SRAMs at their pins (runs own-checks-3 for 1.1,
  own-checks-eco-1 for 1.2, own-checks-eco13-1 for 1.3 and own-checks-rel14-1 for 1.4, whose top is 1.3's).
* The Liberty views leave out the constraints' exceptions that name ``-through`` or ``-to`` points, and count the
  port budgets from the clock pin. The integration notes compare them with flat timing for every port group, and
  the chip must count each budget from the clock at the block's registers.
* Mutants that no port shows survive at both levels, each with its reason in the test plan (`Livorno-CS testbench
  <../tb/README.rst>`__, section Mutants that no port shows). At the top 4 of 30 survive in the all-modules draw and
  1 of 20 in the control draw (run signoff-top14-2), the same ones as in 1.0.
* The bench's busy probe can fail when a debug read falls between two jobs (seen with a 1,500-cycle stall). The
  test plan lists it.
* The stricter antenna deck finds no gate at a ratio of 200 or more, but the worst gates sit just under it: 199.4
  in release 1.4 (run own-checks-rel14-1), and 199.9, inside a partition, in releases 1.1 to 1.3 (runs own-checks-3,
  own-checks-eco-1 and own-checks-eco13-1).
* Flat timing of both levels in ``shift`` mode has +0.174 ns of setup in release 1.4, against +0.766 ns in
  ``func`` (run own-checks-rel14-1). In release 1.1 it was +0.244 ns, on ``rst_n`` through the partition's
  test-mode reset multiplexer (run own-checks-3), and +0.240 ns on release 1.0's layouts (run rebuild-v1.0).
  Sign-off's top run reads the partition by its Liberty view and reported +1.326 ns for that mode on 1.1's layout
  (run slack-top-1).
* In release 1.1 the top's static drop rose from 0.814% to 0.830% and the east VDD tap's current at 1.25 times the
  workload from 38.7% to 41.0% of its limit, while VSS fell (0.990% to 0.829% for both levels) and VDD rose (1.061%
  to 1.081%) (runs signoff-top-4, signoff-top-6, own-checks-2 and own-checks-3). The spine's logic was placed anew
  on a die 26.46 um lower, with the east taps where they were, so the currents share the five taps differently
  (`Area recovery of the secondary step <../runs/area_recovery.rst>`__). Release 1.4 lowered these figures again
  (0.591%, 0.774% / 0.628% and 31.4%, runs signoff-top14-2 and own-checks-rel14-1).

Earlier releases
----------------

Release 1.3
~~~~~~~~~~~

Release 1.3 is tagged ``v1.3`` at commit 91036df and is signed off. The metal-only ECO passes the whole sign-off (run
signoff-eco13-1, SIGNOFF PASS, 32 checks, 5 of 5 faults caught, the frozen items and the ECO's goals met), the
partition's sign-off passes as released (run signoff-partition-7 on commit b919793, SIGNOFF PASS, 30 checks), and the
own checks pass on the ECO's netlists (run own-checks-eco13-1). The release run release-5, ``make signoff
SIGNOFF_ARGS=--release`` from a clean clone of ``v1.3`` with an empty build folder, started 3 h 39 min into a
session. It gave SIGNOFF PASS for the partition (30 checks) and the ECO (33 checks, record compared), every own
check passed, and the rebuilt GDS of releases 1.1 and 1.2 kept their checksums, in 1 h 45 min 31 s. Its GDS files and
hand-off equal the working build's (`Releases <../runs/release.rst>`__, section Release 1.3). It checked 1.1's and
1.2's tops by their GDS checksums instead of signing them off again, since all four sign-offs take about four hours
(``make signoff-all``). A first release run (release-4) failed because ``make signoff`` did not build the ECO's
synthesized netlist, and commit 91036df fixed it. CI passed on 10e46f3 (run ci-12). The pending list was empty.

In 1.2, when CTRL.search_en was cleared while a correlator batch ran, the partitions went on through the batch and
the top took the rest of its records once the search was enabled again. The defect was found by reading the RTL
against the specification. A low CTRL.search_en stops only new batches in the partitions, so the running batch goes
on through its three sequences and sends its records, and ``cs_peak`` dropped them only while the search was off.
After a restart shorter than a batch (about 440 cycles), the rest of the old batch reached the new search. Its first
window ended one batch early, its list held positions from before the restart, and the secondary step identified
and reported a noise candidate of the old batch as the new search's first cell. Two new bench tests show it on
1.2's RTL, with 48 errors in the run that holds them (run eco13-bench-1, failing lines in `Release 1.3: records of a
batch from before a search restart, fixed by a metal-only ECO <../runs/eco13.rst>`__). The restart that covers the
whole batch passes, as it must.

In 1.3 the top discards every record of a batch that began before the search was enabled, as the specification
states (correlator specification, section Batches and the broadcast; search specification, section Resets and
search enable). A restart's first window judges only samples strobed after it, so a restart waits for the running
batch to end, at most one batch, before its records count. One flop holds a flush from a low ``cfg_search_en`` until
the partitions' ``metric_busy`` falls, and gates ``comb_valid`` into ``cs_peak``. A bench assertion checks the
alignment that it rests on (the last record of a batch reaches ``comb_valid`` in the cycle that ``metric_busy``
falls), and it was seen to fail on an RTL copy with that alignment broken. The RTL change (``eco/rtl13.patch``) and
the new tests (``eco/tb13.patch``) apply after release 1.2's patches, so ``make`` still builds releases 1.2, 1.1 and
1.0 as released. Ports, registers, the report format and the partition's views are those of 1.2. The partition was
left unchanged, and the fix inside it (the batch stopped in ``cs_history`` on a low ``search_en``) was left for its
next hardening.

The fix reached 1.2's routed top in metal alone (``flow/livorno_cs_eco13/``, ``make eco13-gds``). The flop and five
gates are spare cells of group ``spare_4_4`` on the spine, mapped by hand in ``fix.tcl``. Their inputs were moved
from the group's tie-low net to their nets, two loads of ``comb_valid`` were moved to the new ``peak_valid``, and only
the twelve nets whose pins changed were routed again. No cell was added, removed, moved or resized and fill stayed.
The route met no DRC or antenna violation, so no other layer and no diode was needed and the all-layer fallback was
not used.

.. image:: images/livorno_cs_eco13_routed.png
   :alt: The twelve nets of the ECO

The picture shows the twelve rerouted nets alone over the ECO's corner of the spine (about 900 x 500 um), from the
layout of run eco13-route-1 (commit d90e636), drawn by ``flow/livorno_cs_eco13/eco13_image.tcl``.

The figures are those of run signoff-eco13-1 (commit b919793, with the touched-path report and documents then
uncommitted), of own-checks-eco13-1 and of the layout of eco13-route-1 (commit d90e636), against release 1.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3 (metal-only ECO)
     - Runs
   * - Spare cells used by the ECO
     -
     - 6 of group ``spare_4_4``: the flop, two NOR2 as inverters, A21OI, NAND2, INV_2 (integration notes, section
       Spare cells)
     - eco13-route-1
   * - Spare cells left
     - 432 in 48 groups
     - 426: 47 groups whole, ``spare_4_4`` with a NAND2, a MUX2 and a buffer
     - eco13-route-1
   * - Cells added / removed / moved / resized by the ECO
     -
     - 0 / 0 / 0 / 0
     - signoff-eco13-1
   * - Nets routed again
     -
     - 12 (6 new, 6 with changed pins), no other net's wiring changed
     - signoff-eco13-1, eco13-route-1
   * - Masks changed against 1.2
     -
     - 9: Metal1 to Metal5 and Via1 to Via4; base layers, TopVia1, TopMetal1, TopVia2, TopMetal2 unchanged
     - eco13-route-1 (``make eco13-masks``), signoff-eco13-1
   * - ``[frozen]`` against 1.2's routed top
     -
     - base_layers, pins, outline, clock_tree, TopMetal1, TopVia1, TopMetal2, TopVia2: 0 changes; the clock tree's
       one ``except`` is the flush flop on leaf ``clknet_leaf_9_clk``
     - signoff-eco13-1
   * - Top's worst setup slack, slow corner, every mode
     - +0.695 ns
     - +0.695 ns (touched paths +2.744 ns, 1.2: +2.844)
     - signoff-eco-1, signoff-eco13-1, eco13-route-1
   * - Top's worst hold slack, fast corner, every mode
     - +0.070 ns
     - +0.070 ns (touched paths +0.133 ns, 1.2: +0.367)
     - signoff-eco-1, signoff-eco13-1, eco13-route-1
   * - Top's static drop at the workload
     - 0.830%
     - 0.830%
     - signoff-eco-1, signoff-eco13-1
   * - Drop of both levels at 1.25 times the workload, VDD / VSS
     - 1.082% / 0.829%
     - 1.082% / 0.829%
     - own-checks-eco-1, own-checks-eco13-1
   * - Worst current against the DC limit at 1.25 times the workload
     - 41.0%
     - 41.0%
     - own-checks-eco-1, own-checks-eco13-1
   * - Power at the peak workload
     - 173.5 mW
     - 173.5 mW
     - signoff-eco-1, signoff-eco13-1
   * - Flat timing, setup ``func`` / ``shift``, hold
     - +0.777 / +0.230, +0.085 ns
     - +0.777 / +0.230, +0.085 ns
     - own-checks-eco-1, own-checks-eco13-1
   * - Stricter antenna deck, worst gate
     - 199.9
     - 199.9, none at 200 or more
     - own-checks-eco-1, own-checks-eco13-1
   * - Mutants, all / control; coverage, lines / branches
     - 86.7% / 95%; 98.6% / 97.3%
     - 86.7% / 95%; 98.6% / 97.3%
     - signoff-eco-1, signoff-eco13-1
   * - Bench
     - 12 runs
     - 12 runs holding 16 tests; on 1.2's RTL the restart run fails (48 errors), on 1.3's all pass
     - eco13-bench-1, signoff-eco13-1

The die, the pins, the place and master of every cell, the fill, the grid and taps, and the clock tree's cells are
1.2's, as sign-off's ``[frozen]`` check confirms against 1.2's routed database. The clock tree gains one sink, the
flush flop, on the leaf net ``clknet_leaf_9_clk``. The chip's floorplan, power plan and clock plan for 1.2 hold for
1.3 unchanged. A chip whose base layers were made for 1.2 takes 1.3 with nine new masks: Metal1 to Metal5 and Via1
to Via4.

Two items that release 1.3 left open were closed by release 1.4. The partition still sent the records of a batch
that ran when the search was turned off, and the top discarded them, with the fix in ``cs_history`` left to the
partition's next hardening. Release 1.4 made the top's discard the partition's contract instead (section What
changed against 1.3). The partition had no spare cells, and release 1.4 gave it 240. Its other open items (the flush
flop on no chain, the spare cells left, the restart tests and the congestion report) stand under Known limitations.

Release 1.2
~~~~~~~~~~~

Release 1.2 is tagged ``v1.2`` at commit ed8887e and is signed off. The functional ECO passes the whole sign-off (run
signoff-eco-1 on commit aa6a4e2, SIGNOFF PASS, 32 checks, 5 of 5 faults caught), and the own checks pass on its
netlists (run own-checks-eco-1). The release run release-3, ``make signoff SIGNOFF_ARGS=--release`` from a clean
clone of ``v1.2`` with an empty build folder, started 2 h 23 min into a session. It gave SIGNOFF PASS for the
partition, for release 1.1's top and for the ECO (33 checks, record compared), and every own check passed, in 2 h
38 min 56 s. Its GDS files and hand-off equal the working build's (`Releases <../runs/release.rst>`__, section
Release 1.2). CI passed on the same commit (run ci-11). The partition is release 1.1's, unchanged. The pending list
was empty.

Release 1.2 is release 1.1 with one functional fix, brought into 1.1's routed top as an ECO, and 432 spare cells on
the spine. Release 1.1 held a defect that no bench run reached. In 1.1 a tracking request that the secondary step
held when tracking ended still ran after the current job, because the tracker went back to its initial state when
CTRL.track_en fell but the request that it had handed to the step stayed held. It gave a tracking report after
CTRL.track_en was cleared, and if the tracker had locked on another cell in the meantime, that cell took the old
cell's measurement as its own and ``fcw_word`` was strobed with it. One APB write of CTRL = 0x101 (search and MBIST
start together) was also judged against the old CTRL, so MBIST started beside the search. Three new bench runs show
both on 1.1's RTL (run eco-bench-1, failing lines in `Release 1.2: tracking requests that outlive tracking, fixed by
ECO <../runs/eco.rst>`__).

In 1.2 a held request is dropped when tracking ends, and a tracking job that ends after tracking has ended gives
neither report nor answer. Once tracking ends (CTRL.track_en cleared or the MBIST clear), no tracking report,
``fcw_strobe`` or skip count comes from the tracked cell. An MBIST start is judged against CTRL before and after its
write, and it is refused when the write that carries it also sets an enable. The interface specification, sections
Frequency control word and MBIST, gives the rule with its reason. Ports, registers, the report format and the
partition's views are those of 1.1. The RTL change (``eco/rtl.patch``) and the new runs (``eco/tb.patch``) are
patches that ``make`` applies to copies, so that ``rtl/`` and ``tb/`` still build release 1.1.

The fix reached 1.1's routed top as a scripted ECO (``flow/livorno_cs_eco/``, ``make eco-gds``). The changed
registers' cones were taken from the resynthesized RTL, shield buffers were put on the released nets that they read,
the dead logic was swept and spare cells were added. The new cells were legalized with every released cell locked,
and only the touched nets were routed again.

.. image:: images/livorno_cs_eco_routed.png
   :alt: Routed top level of release 1.2

The picture is the routed top level of release 1.2, the ECO's layout of run eco-route-2 (commit aa6a4e2), drawn by
``flow/scripts/layout_image.tcl`` with the supply nets hidden. The four partitions sit two by two around the spine,
which holds the top's logic, its three SRAMs and the spare cells. Release 1.3 changes this layout in metal alone, on
twelve nets near the top of the spine, and release 1.4 changes only the inside of the four partitions.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2 (ECO)
     - Runs
   * - Cells added / removed / moved / resized by the ECO
     -
     - 1,928 / 483 / 0 / 0 (855 copied, 613 shields, 480 spare and tie cells)
     - signoff-eco-1
   * - Nets routed again
     -
     - 3,196
     - signoff-eco-1
   * - Spare cells on the spine (integration notes, section Spare cells)
     - none
     - 432 in 48 groups, 1.0% of the top's logic cells
     - eco-route-2
   * - ``[frozen]`` against 1.1's routed top
     -
     - placement, pins, outline, clock tree: 0 changes outside ``except``
     - signoff-eco-1
   * - Top's worst setup slack, slow corner, every mode
     - +0.703 ns
     - +0.695 ns
     - signoff-top-6, signoff-eco-1
   * - Top's worst hold slack, fast corner, every mode
     - +0.092 ns
     - +0.070 ns
     - signoff-top-6, signoff-eco-1
   * - Top's static drop at the workload
     - 0.830%
     - 0.830%
     - signoff-top-6, signoff-eco-1
   * - Drop of both levels at 1.25 times the workload, VDD / VSS
     - 1.081% / 0.829%
     - 1.082% / 0.829%
     - own-checks-3, own-checks-eco-1
   * - Worst current against the DC limit at 1.25 times the workload
     - 41.0%
     - 41.0%
     - own-checks-3, own-checks-eco-1
   * - Power at the peak workload
     - 173.5 mW
     - 173.5 mW
     - signoff-top-6, signoff-eco-1
   * - Flat timing, setup ``func`` / ``shift`` / hold
     - +0.812 / +0.244 / +0.085 ns
     - +0.777 / +0.230 / +0.085 ns
     - own-checks-3, own-checks-eco-1
   * - Stricter antenna deck, worst gate
     - 199.9, none at 200 or more
     - 199.9, none at 200 or more
     - own-checks-3, own-checks-eco-1
   * - Mutants, all / control; coverage, lines / branches
     - 86.7% / 95%; 98.6% / 97.3%
     - 86.7% / 95%; 98.6% / 97.3%
     - signoff-top-6, signoff-eco-1
   * - Sign-off's RTL check, points on random cycles
     - 95 of 24,089
     - 93 of 24,089
     - signoff-top-6, signoff-eco-1

The die, the pins, the grid and taps, the clock tree and the place of every released cell are 1.1's, as sign-off's
``[frozen]`` check confirms against 1.1's routed database. The chip's floorplan, power plan and clock plan for 1.1
hold for 1.2 unchanged. The ``[frozen]`` table (``signoff/livorno_cs_eco.frozen.toml``, written by ``make
eco-frozen``) lists under ``except`` the 483 removed cells of the old cones and the 48 spare flip-flops. The
clock-tree item counts those flip-flops as added registers although their clocks are tied low. The ECO's own targets
(at most 2,500 cells added and 600 removed, none moved or resized, at most 3,500 nets routed again) are sign-off
goals. The same ECO rebuilt from an empty build folder gave the same GDS (sha256 fe0fea06..., run clean-eco-1).

Release 1.2 left these items open:

* The ECO is large for a change of a few RTL lines, as listed under Known limitations, where its hold and setup
  margins stand too.
* The partition had no spare cells. Release 1.4 gave it 240.
* The new bench runs depend on the step's present length, and one phase played samples faster than the interface
  allows. Neither the MBIST clear during a tracking job nor the end of tracking while a job waits for its burst was
  run (`Testbench runs for the end of tracking <../eco/bench_runs.rst>`__). Release 1.3 added the end of tracking
  while a job waits for its burst and played the fast phase at the interface's rate, as listed under Known
  limitations.
* The bench's runs then took 67 s together, over sign-off's 40 s, which slows gatesim and mutants (mutants took
  41 min in signoff-eco-1).

Release 1.1
~~~~~~~~~~~

Release 1.1 is tagged ``v1.1`` at commit f9182ec and is signed off at both levels. The whole sign-off ends SIGNOFF
PASS for the antenna partition (run signoff-partition-6, commit 647cc03) and for the top (run signoff-top-6, commit
54d3048, 31 checks, 5 of 5 faults caught), and the project's own checks pass on the same layouts (run own-checks-3).
The pending list was empty. The RTL is frozen at ff07784, a change after the 1.0 freeze for design review F8 (`Area
recovery of the secondary step <../runs/area_recovery.rst>`__). The release run release-2, ``make signoff
SIGNOFF_ARGS=--release`` from a clean clone of the tagged commit with an empty build folder, gave SIGNOFF PASS at
both levels with the record check comparing ``runs/signoff.csv``, and every own check passed, in 78 min 29 s (part
of it beside other runs). Its figures equal those in the table below, its top GDS has the same sha256 as the working
build's, and its hand-off equals handoff-2 view for view (`Releases <../runs/release.rst>`__, section Release 1.1).
CI passed on the same commit (run ci-10).

The function, the register map, the ports, the reports and the partition (RTL, layout and views) are those of 1.0.
The secondary step's area was recovered at its 1.0 cycle count, and the top was laid out again at its smaller size.
The step's complex product takes three real products instead of four, and the read-back sequencer shares registers.
The forward domain's reset synchronizer is fenced beside its pin. The top's merged GDS is written without time
stamps, so two builds of one layout give the same file. A full equivalence proof of the top's synthesized and
routed netlists stands beside sign-off's partly sampled RTL check, and the step's units and cycles are measured by
``make step-cells`` and ``make step-timing``.

.. image:: images/livorno_cs_routed.png
   :alt: Routed top level of release 1.1

The picture is release 1.1's routed top level, from the layout of run route-top-6 (commit 54d3048).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - Runs
   * - Secondary step, logic cells (synthesized by itself)
     - 26,957
     - 25,307
     - step-cells-1, step-cells-2
   * - Top's own logic, logic cells
     - 44,490
     - 42,868
     - signoff-top-4, signoff-top-6
   * - Step, cycles for a candidate / a tracking measurement
     - 29,952 / 5,876
     - 29,952 / 5,876
     - step-timing-1
   * - Die
     - 2,458.56 x 3,322.62 um, 8,168,861 um2
     - 2,458.56 x 3,296.16 um, 8,103,807 um2
     - signoff-top-4, signoff-top-6
   * - Power at the peak workload
     - 177.2 mW
     - 173.5 mW
     - signoff-top-4, signoff-top-6
   * - Top's worst setup slack, slow corner, every mode
     - +0.680 ns
     - +0.703 ns
     - signoff-top-4, signoff-top-6
   * - Top's worst hold slack, fast corner, every mode
     - +0.089 ns
     - +0.092 ns
     - signoff-top-4, signoff-top-6
   * - Top's static drop at the workload
     - 0.814%
     - 0.830%
     - signoff-top-4, signoff-top-6
   * - Drop of both levels at 1.25 times the workload, VDD / VSS
     - 1.061% / 0.990%
     - 1.081% / 0.829%
     - own-checks-2, own-checks-3
   * - Worst current against the DC limit at 1.25 times the workload
     - 38.7%
     - 41.0%
     - own-checks-2, own-checks-3

Release 1.1 left these items open, and every one that still applies stands under Known limitations:

* The area aim is missed (step 25,307 cells against 13,000, top's own logic 42,868 against 32,000).
* Sign-off's RTL check rests 95 of 24,089 compare points (the multiplier's partial products) on random cycles, and
  the own check ``make check-equiv-top`` proves the same netlists in full.
* The margins that shrank are the top's static drop (0.814% to 0.830%), VDD at 1.25 times (1.061% to 1.081%) and
  the east VDD tap's current (38.7% to 41.0%), each within its limit.
* Flat timing of both levels has +0.244 ns of setup in shift mode, on ``rst_n`` into a partition's reset bypass
  (+0.240 ns on 1.0's layouts), while sign-off's top run reads the partition by its Liberty view.
* The bench's busy probe can fail when a debug read falls between two jobs (seen with a 1,500-cycle stall).
* Hold is +0.081 ns at the partition's sample inputs and +0.092 ns inside the top, at the fast corner (runs
  signoff-partition-6 and signoff-top-6).
* Mutants survive: at the partition 3 of 30 in the all-modules draw and 3 of 20 in the control draw, at the top 4
  of 30 and 1 of 20, the same ones as in 1.0.
* The stricter antenna deck finds no gate at a ratio of 200 or more on the top's GDS, but its worst gate is at
  199.9, inside a partition.
* The Liberty views count port budgets from the clock pin and leave out the constraints' ``-through`` and ``-to``
  exceptions.

Release 1.0
~~~~~~~~~~~

Release 1.0 (tag ``v1.0``, commit 629b013) passed the same sign-off at both levels (runs signoff-partition-5,
signoff-top-4 and release-1, the clean-clone ``make signoff SIGNOFF_ARGS=--release`` in 57 min 27 s). It stays
buildable from its tag. Its top, synthesized and laid out again from ``v1.0`` for release 1.1, gave the same die and
the same slack (+0.680 and +0.089 ns, run rebuild-v1.0).

Building the releases
---------------------

Release 1.5 is built and signed off by ``make signoff`` from its tag ``v1.5``. From a clean clone at ``THREADS=8``
that took 3 h 30 min 1 s (run release-7). In this checkout ``make signoff`` builds and signs off the 153.6 MHz grade
with the lead mended and the ring spaced (section After release 1.5), whose partition GDS is release 1.5's and
whose top GDS is not. Release 1.4 is built and signed off from its tag
``v1.4`` by ``make signoff``. From a clean clone at ``THREADS=8`` that took 1 h 43 min 40 s (run release-6). In this checkout ``make signoff-14`` builds the same layouts, but its bench
compares release 1.4's RTL with the cases' expected results, which follow the mended arithmetic of release 1.5, so
its sign-off fails here. The older releases build from this checkout by the targets below, and from their tags
``v1.0`` to ``v1.3``. The older releases' bench, coverage and mutant figures stand
as their runs recorded them (`run table <../runs/README.rst>`__), and ``make bench`` runs them all again.

.. list-table::
   :header-rows: 1

   * - Release
     - Layout
     - Sign-off and checks
     - Hand-off
   * - 1.5
     - ``make p153-gds`` (stages ``p153-synth``, ``p153-place``, ``p153-route``), ``make p153-views``, ``make
       t153-gds`` and ``make t153-synth``
     - ``make signoff`` (``make signoff-15``): both levels' sign-off, ``make own-checks-153``, ``make
       locked-bench-153``, ``make check-crossing-153-self-test``, ``make check-clock-gate-153``, ``make
       check-release-gds15``
     - ``make handoff-153``
   * - 1.4
     - ``make p14-gds`` (stages ``p14-synth``, ``p14-place``, ``p14-route``, ``p14-views``), ``make rel14-gds``,
       ``make image-p14`` for the partition's picture, ``make p14-lef-diff`` to compare its LEF with 1.1's
     - ``make signoff`` at the tag (``make signoff-14`` here, whose bench cannot pass on the present cases), ``make
       own-checks-rel14``, ``make check-formal-rel14`` with ``check-formal-rel14-self-test``, ``make
       check-release-gds14``
     - ``make handoff-rel14``
   * - 1.3
     - ``make eco13-gds`` on 1.2's routed top (``eco13-src`` and ``eco13-synth`` for the patched copies and their
       synthesis), ``eco13-masks`` for the layers that changed, ``eco13-paths`` for the timing of the touched
       paths, ``image-eco13`` for its picture
     - ``make signoff`` at the tag (``make signoff-13`` here, whose bench cannot pass on the present cases, as 1.4's),
       ``make own-checks-eco13``
     - ``make handoff-eco13``
   * - 1.2
     - ``make eco-gds`` on 1.1's top (stages ``eco-src``, ``eco-synth``, ``eco-patch``), ``make eco-frozen`` to
       write its ``[frozen]`` table
     - ``make own-checks-eco``
     - ``make handoff-eco``
   * - 1.1
     - ``make gds-cs_antenna`` and ``make gds-top``, ``make synth`` and ``make place`` for both levels
     - ``make own-checks`` (with ``make own-checks-self-test``), ``make compare-ports``, ``make step-cells``, ``make
       step-timing``
     - ``make handoff``
   * - 1.0
     - from its tag ``v1.0``
     - from its tag
     - from its tag

``make signoff-all`` signs off the four layouts of releases 1.1 to 1.3 and runs the own checks on their three tops
(about four hours). ``make compare-ports`` compares the top's Liberty views with flat timing at every port group,
``make step-cells`` synthesizes each unit of the secondary step and the candidate list by itself, and ``make
step-timing`` measures the step's cycles in simulation and runs the bench with the step stalled.
