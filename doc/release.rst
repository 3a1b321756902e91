Livorno-CS release 1.4
======================

Release 1.4 is the NR network-listen cell searcher as one hard block, ``livorno_cs``, in IHP SG13G2 at 138.24 MHz.
It holds four copies of the hardened antenna partition ``cs_antenna`` and eleven 256x32 SRAMs. It is release 1.3
with the partition hardened again for power, inside the abstract that release 1.1 released: the outline, the pins
(shapes, layers and order) and the grid pins are 1.1's, so release 1.3's routed top takes the new partition without a
change of its own. Both levels pass the whole sign-off in the modes ``func``, ``shift`` and ``mbist`` in the working
build (commit 772016c) and in the release run from a clean clone of the tag ``v1.4`` (run release-6, commit
294472d, the same code: both SIGNOFF PASS with the release bars, figures and GDS files equal). The README gives
the commit of each figure and the run table in ``runs/`` the runs themselves. Releases 1.3, 1.2, 1.1 and 1.0 stay
buildable from their tags, and ``make signoff-13``, ``make eco13-gds``, ``make eco-gds`` and ``make gds-top`` rebuild
1.3, 1.2 and 1.1 from this release's checkout.

What changed against 1.3
------------------------

Function, ports, registers and the report format are those of 1.3; release 1.3's bench passes unchanged at the top
and on the netlists. Inside the partition, the rotator's accumulation ring is four banks of four entries that take
turns instead of sixteen entries that all shift in every cycle, the March engine's clock stops while it is idle, and
the clock tree's leaves are smaller. The partition carries spare cells of its own. The partition draws 20.97 mW at
the peak workload instead of 32.11 mW, and the block 128.97 mW instead of 173.5 mW (``runs/power14.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
     - Runs
   * - Partition power at the peak workload
     - 32.11 mW
     - 20.97 mW
     - signoff-partition-7, signoff-partition14-2
   * - Block power at the peak workload
     - 173.5 mW
     - 128.97 mW
     - signoff-eco13-1, signoff-top14-2
   * - Partition setup slack, slow corner, every mode
     - +0.821 ns
     - +0.732 ns
     - signoff-partition-7, signoff-partition14-2
   * - Partition hold slack, fast corner, every mode
     - +0.081 ns
     - +0.068 ns
     - signoff-partition-7, signoff-partition14-2
   * - Partition clock arrival at its registers, slow / fast
     - 1.578 / 0.647 ns
     - 1.511 / 0.646 ns
     - signoff-partition-7, signoff-partition14-2
   * - Top setup slack, slow corner, every mode
     - +0.695 ns
     - +0.695 ns
     - signoff-eco13-1, signoff-top14-2
   * - Top hold slack, fast corner, every mode
     - +0.070 ns
     - +0.070 ns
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
     - 31.4% of the DC limit
     - own-checks-eco13-1, own-checks-rel14-1
   * - Partition utilization
     - 51.80%
     - 52.24%
     - signoff-partition-7, signoff-partition14-2
   * - Spare cells in each partition
     - none
     - 240 in 24 groups
     - p14-route-4

The top's netlist, placement, cells, fill, pins, outline, clock tree and every wire and via on every routing and cut
layer are 1.3's, as sign-off's ``[frozen]`` check confirms against 1.3's routed database, and no cell or net of the
top changed. The partition's outline, pins and pin order are 1.1's by the same check against 1.1's routed partition.
A chip that holds release 1.3 takes 1.4 with new masks inside the four partitions only. The chip's floorplan and
clock plan for 1.3 hold unchanged, and its power plan can use the lower figure.

The partition's clock arrives 0.07 ns earlier at its registers than in 1.3 (1.511 against 1.578 ns at the slow
corner), and release 1.3's top keeps its slack with it. A chip that times the partition's pins by its own budget
should read them from the new Liberty views.

What changed against 1.2
------------------------

In 1.2, when CTRL.search_en was cleared while a correlator batch ran, the partitions went on through the batch and
the top took the rest of its records once the search was enabled again. After a restart shorter than a batch
(about 440 cycles), the first window of the new search could end one batch early, its list could hold positions from
before the restart, and the secondary step could identify and report such a position as the new search's cell. In
1.3 the top discards every record of a batch that began before the search was enabled, as the specification states
(correlator specification, section Batches and the broadcast; search specification, section Resets and search
enable): a restart's first window judges only samples strobed after it. A restart therefore waits for the running
batch to end, at most one batch, before its records count. Ports, registers, the report format and the partition's
views are those of 1.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
     - Runs
   * - Spare cells used by the ECO
     -
     - 6, all in group ``spare_4_4`` (integration notes, section Spare cells)
     - eco13-route-1
   * - Spare cells left
     - 432 in 48 groups
     - 426
     - eco13-route-1
   * - Cells added, removed, moved, resized by the ECO
     -
     - 0, 0, 0, 0
     - signoff-eco13-1
   * - Nets routed again
     -
     - 12
     - signoff-eco13-1
   * - Masks changed against 1.2
     -
     - Metal1 to Metal5, Via1 to Via4
     - eco13-route-1, signoff-eco13-1
   * - Top's worst setup slack, slow corner
     - +0.695 ns
     - +0.695 ns
     - signoff-eco-1, signoff-eco13-1
   * - Top's worst hold slack, fast corner
     - +0.070 ns
     - +0.070 ns
     - signoff-eco-1, signoff-eco13-1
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

The die, the pins, the place and master of every cell, the fill, the grid and taps, and the clock tree's cells are
1.2's, as sign-off's ``[frozen]`` check confirms against 1.2's routed database; the clock tree gains one sink, the
flush flop, on the leaf net ``clknet_leaf_9_clk``. The chip's floorplan, power plan and clock plan for 1.2 hold for
1.3 unchanged. A chip whose base layers were made for 1.2 takes 1.3 with nine new masks: Metal1 to Metal5 and Via1
to Via4.

What changed in 1.2 against 1.1
-------------------------------

Release 1.2 is release 1.1 with one functional fix, brought into 1.1's routed top as an ECO, and 432 spare cells on
the spine. In 1.1 a tracking request that the secondary step held when tracking ended still ran after the current job. It gave
a tracking report after CTRL.track_en was cleared, and if the tracker had locked on another cell in the meantime,
that cell took the old measurement as its own and ``fcw_word`` was strobed with it. One write of CTRL = 0x101 also
started MBIST together with the search. In 1.2, once tracking ends (CTRL.track_en cleared or the MBIST clear), no
tracking report, ``fcw_strobe`` or skip count comes from the tracked cell, and an MBIST start is refused when the
write that carries it also sets an enable. The interface specification, sections Frequency control word and MBIST,
gives the rule. Ports, registers, the report format and the partition's views are those of 1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
     - Runs
   * - Cells added, removed, moved, resized by the ECO
     -
     - 1,928, 483, 0, 0
     - signoff-eco-1
   * - Nets routed again
     -
     - 3,196
     - signoff-eco-1
   * - Spare cells on the spine (integration notes, section Spare cells)
     - none
     - 432 in 48 groups
     - eco-route-2
   * - Top's worst setup slack, slow corner
     - +0.703 ns
     - +0.695 ns
     - signoff-top-6, signoff-eco-1
   * - Top's worst hold slack, fast corner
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

The die, the pins, the grid and taps, the clock tree and the place of every released cell are 1.1's, as the
sign-off's ``[frozen]`` check confirms against 1.1's routed database. The chip's floorplan, power plan and clock
plan for 1.1 hold for 1.2 unchanged.

What changed in 1.1 against 1.0
-------------------------------

The function, the register map, the ports, the reports and the partition (RTL, layout and views) are those of 1.0.
The secondary step's area was recovered at its 1.0 cycle count, and the top was laid out again at its smaller size.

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
   * - Top's worst setup slack, slow corner
     - +0.680 ns
     - +0.703 ns
     - signoff-top-4, signoff-top-6
   * - Top's worst hold slack, fast corner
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

Views
-----

``make handoff-rel14 HANDOFF_RUN=NAME`` writes the views of release 1.4 from the signed-off layouts to
``build/handoff`` and fails on any view that differs from the one its sign-off checked (``make handoff-eco13``,
``make handoff-eco`` and ``make handoff`` do the same for releases 1.3, 1.2 and 1.1). In release 1.4 the top's
netlist, SPEF, SDC and LEF are 1.3's; its GDS holds the new partition, and its Liberty views are written again
with the new partition's. The partition's files are all new, and its LEF equals 1.1's but for the pins' antenna
figures. ``MANIFEST.txt`` names every file with its run, commit and sha256. The top's GDS is written without time
stamps, like the partition's, so two builds of the same layout give the same file.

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

The top's outline is 26.46 um lower than in 1.0, and the north taps moved down with it (integration notes,
section Power). Every pin keeps its edge and its order.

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

* The partition's hold slack is +0.068 ns and its setup slack +0.732 ns (1.1: +0.081 and +0.821 ns).
* Three of the partition's 30 sampled mutants and three of its 20 control mutants survive, the same ones as in 1.1
  (a clock gate forced open changes only power). The bench is locked for this release, so no test was added.
* Enables on the partition's registers that change once a sample would save about 1.5 mW more and were not taken.
* The flush flop of release 1.3 is a spare without a scan input and is on no scan chain. A test generator sees its
  output as unknown at capture and cannot test the flop, its five gates and ``peak_valid`` high (integration notes,
  section Test). No test generator was run, so the coverage lost is not measured.
* 426 spare cells are left at the top; group ``spare_4_4``, the one nearest the peak search's input, keeps no flop
  and no inverter. Each partition has 240 of its own.
* The restart tests place every restart in the first batch of a search; a restart late in a long search, one while
  a copy waits, and the flush after an MBIST clear are not run (``eco/bench_runs13.rst``).
* The ECO copied 855 cells of the resynthesized RTL and 613 shield buffers for a change of a few lines, since
  synthesis of the patched RTL restructured the secondary step's state decoding. Hold fell to +0.070 ns and setup
  to +0.695 ns, within the margins that the release keeps (+20 ps and +0.680 ns). The record is ``runs/eco.rst``.
* The new bench runs for the end of tracking depend on the step's present length, and the end of tracking by the
  MBIST clear during a job is not run (``eco/bench_runs.rst``). Release 1.3 adds the end of tracking while a job
  waits for its burst and an MBIST start during a job, and keeps the second phase of ``track_off`` at the
  interface's sample rate (``eco/bench_runs13.rst``); release 1.2's runs stay as released.

* The area aim of this release is missed: the secondary step is 25,307 cells against an aim of 13,000, and the
  top's own logic 42,868 against 32,000 (runs step-cells-2 and signoff-top-6). A slower step of half the cells
  fits the specification's cycle budget, but the bench's cases were generated for the 1.0 step and fail once the
  step is 4,000 cycles longer (run step-timing-1), so this release keeps the 1.0 cycle count. The record of the
  three attempts is in ``runs/area_recovery.rst``.
* Sign-off's own RTL check is not a full proof on the top: 93 of 24,089 compare points of 1.2's routed netlist (95
  in 1.1's, run signoff-top-6; 90 of 24,092 in 1.3's, run signoff-eco13-1), the partial-product registers of the
  complex multiplier, rest on 20,000 random cycles. The project's own equivalence check proves the top's synthesized
  and routed netlists equal to the RTL in full, with the partitions and SRAMs at their pins (runs own-checks-3 for
  1.1, own-checks-eco-1 for 1.2, own-checks-eco13-1 for 1.3).
* The Liberty views leave out the constraints' exceptions that name ``-through`` or ``-to`` points, and count the
  port budgets from the clock pin. The integration notes compare them with flat timing for every port group; the
  chip must count each budget from the clock at the block's registers.
* Mutants that no port shows survive at both levels, each with its reason in the test plan (``tb/README.rst``).
* The stricter antenna deck finds no gate at a ratio of 200 or more, but the worst gates sit just under it
  (199.9, inside a partition, run own-checks-3).
* Flat timing of both levels in ``shift`` mode has +0.244 ns of setup, on ``rst_n`` through the partition's
  test-mode reset multiplexer (+0.240 ns on release 1.0's layouts). Sign-off's top run reads the partition by its
  Liberty view and reports +1.326 ns for that mode.
* The top's static drop rose from 0.814% to 0.830% and the east VDD tap's current at 1.25 times the workload from
  38.7% to 41.0% of its limit, while VSS fell (0.990% to 0.829% for both levels). The spine's logic was placed anew
  on a die 26.46 um lower, with the east taps where they were, so the currents share the five taps differently.
