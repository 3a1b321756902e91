Release 1.3: records of a batch from before a search restart, fixed by a metal-only ECO
=====================================================================================

Release 1.2 held a defect in the search path at the top. A low ``search_en`` clears only ``grid_valid`` in
``cs_history``: the correlator batch that is running goes on through its three sequences, and the partitions send
its records regardless. ``cs_peak`` drops records only while ``cfg_search_en`` is low, and clears its history,
``next_known``, ``window_fill`` and ``after_last_seq`` only then. After a restart shorter than a batch, the rest of
the old batch reaches the new search: its positions rebuild the neighbour history and can be listed, its sequence-2
records set ``after_last_seq``, so that the new search's first sequence-0 record ends the first window at once, and
``take_copy`` hands a list with positions from before the restart to the secondary step. ``count_clear`` has
already cleared the counters, so that cell is counted as the new search's. The defect was found by reading the RTL
against the specification, and then shown by simulation.

The specification now says outright that the records of a batch that began before the search was enabled are
discarded (correlator specification, section Batches and the broadcast; search specification, section Resets and
search enable), and the model follows it. The partition is released and stays as it is, so the fix sits at the
top, and it was made as a block whose base layers are already made would get it: in metal alone, with six of the
spare cells that release 1.2 placed on the spine.

The defect, shown first
-----------------------

Two new tests (``eco/bench_runs13.rst``) were written from the specification and run on release 1.2's RTL before
the fix (run eco13-bench-1). Each restarts a search within the first batch of the old one at default settings with
WINDOW 0, THRESHOLD 1 after the restart and one cell in the first window after it: ``restart`` writes CTRL = 0x0
about 160 cycles after the batch starts, before its sequence-1 and sequence-2 records, and CTRL = 0x1 about 20
cycles later. ``restart_phases`` places the restart before any record, before the sequence-2 records, with a new
QSHIFT and THRESHOLD, and over the whole batch. On release 1.2 the run that holds both fails with 48 errors:

.. code-block:: text

   ERROR at 168.490 us: restart before the sequence-1 records: copy waiting at sample 642, but the first window after the restart ends with the batch started by sample 650
   ERROR at 171.990 us: restart before the sequence-1 records: CAND_0 at position 351 (seq 2), outside the first window after the restart (496 to 507)
   ERROR at 171.990 us: restart before the sequence-1 records: CAND_0 metric 69 pos 351 word2 800003ee, model metric 7621 pos 500 seq 0 hyp 2 frac 0
   ERROR at 961.576 us: restart before the sequence-1 records: first report 5a300095ffa3560e, model 7690009f40004d13
   ERROR at 1130.030 us: restart before any record: copy waiting at sample 642, but the first window after the restart ends with the batch started by sample 650
   ERROR at 1305.150 us: restart before the sequence-2 records: CAND_0 at position 351 (seq 2), outside the first window after the restart (496 to 507)
   ERROR at 1476.890 us: restart from QSHIFT 6: CAND_0 metric 589 pos 351 word2 8000000e, model metric 7621 pos 500 seq 0 hyp 2 frac 0
   search off for the whole batch: copy seen at sample 656, 226 cycles after the valid of sample 650
   48 errors
   BENCH FAIL

The first window ends 504 cycles (one batch) early, its copy holds positions 350 to 363 of the old batch and no
position of the new one, and the first report is a noise candidate of the old batch (PCI 419) instead of the case's
cell (PCI 873). The reading expected positions P0 + 2 to P0 + 11 of the old batch; the copy also held P0 + 1, since
the old batch's first positions are judged with their missing neighbours taken as 0. The old records of the QSHIFT
phase carry the old QSHIFT 6 (metric 589 where QSHIFT 8 gives 69). The restart over the whole batch passes on both
RTLs, as it must. Every phase fails on 1.2 and passes on the fixed RTL in a run of its own too, at a 9 ns clock
with another seed and random initial values, and with the team's simulator at seed 1.

The fix in the RTL
------------------

``eco/rtl13.patch`` applies after release 1.2's ``eco/rtl.patch`` and adds one flop and four gates to
``livorno_cs``:

.. code-block:: systemverilog

   search_flush <= metric_busy_q[0] && (search_flush || !cfg_search_en);   // reset 0, core clock and reset
   peak_valid    = comb_valid && !search_flush;                           // into u_peak.comb_valid

A low ``cfg_search_en`` sets the flush, which holds until the partitions' ``metric_busy`` falls, at the end of the
batch that was running, and the peak search takes no record meanwhile. A batch that starts later belongs to the
new search, since the partitions start a batch only with a search enabled. The flush rests on an alignment: the
last record of a batch reaches ``comb_valid`` in the cycle in which ``metric_busy_q[0]`` falls. Two assertions in
the patched RTL check it in every bench run (``batch_end_aligned``: when ``metric_busy_q[0]`` falls,
``comb_valid`` is high with sequence 2; ``record_in_batch``: no record outside a batch), both left out for the
cycles around an MBIST clear, which ends a batch early. Neither fired in any run of eco13-bench-1. Each was seen to
fail once: with ``metric_busy_q`` delayed by one more cycle in a scratch copy of the RTL, ``+test=workload``
stopped with::

   %Error: livorno_cs.sv:362: Assertion failed in livorno_cs_tb.dut.batch_end_aligned: metric_busy fell without the batch's last record on comb_valid

On the patched RTL every test of release 1.2 and the four new ones pass (run eco13-bench-1: twelve runs, 16
tests). The fix inside the partition, the batch stopped in ``cs_history`` on a low ``search_en``, belongs to the
partition's next hardening and is open.

The metal-only ECO
------------------

``make eco13-gds`` works on release 1.2's routed database (``results/.../eco/6_final.odb``) and writes the flow
variant ``eco13``. ``flow/livorno_cs_eco13/fix.tcl`` maps the fix by hand onto the spare group ``spare_4_4`` (its flop
at 1,379 x 1,845 um) on the spine, of the 48 groups the one with the least sum of distances to the cells of the nets
that it joins (``comb_valid``, its flop and its loads in ``u_peak``, ``metric_busy_q[0]``, and a buffered branch
of ``cfg_search_en``):

.. list-table:: Spare cells used (run eco13-route-1)
   :header-rows: 1

   * - Spare
     - Cell
     - Use
     - Pins
   * - ``spare_4_4_flop``
     - ``sg13g2_dfrbpq_1``
     - the flush flop
     - D ``search_flush_next``, CLK ``clknet_leaf_9_clk`` (a leaf of the core clock tree, 6 sinks before),
       RESET_B ``net5368`` (a branch of the core reset, 6 loads before), Q ``search_flush``
   * - ``spare_4_4_2``
     - NOR2, inputs joined
     - inverter
     - ``search_flush`` to ``search_flush_n``
   * - ``spare_4_4_3``
     - NOR2, inputs joined
     - inverter
     - ``metric_busy_q[0]`` to ``metric_busy_n``
   * - ``spare_4_4_4``
     - A21OI
     - next state
     - A1 ``net2592`` (``cfg_search_en``), A2 ``search_flush_n``, B1 ``metric_busy_n``, Y ``search_flush_next``
   * - ``spare_4_4_0``
     - NAND2
     - gate
     - A ``u_combine.comb_valid``, B ``search_flush_n``, Y ``peak_valid_n``
   * - ``spare_4_4_6``
     - INV_2
     - driver of ``peak_valid``
     - ``peak_valid_n`` to ``peak_valid``, which takes over the two loads ``_74974_/A1`` and ``_39890_/B`` from
       ``u_combine.comb_valid``

The group has one inverter, so two NOR2 gates with joined inputs stand in for the other two. ``comb_valid`` keeps
its scan load (``u_combine.in_value[85]``), so its chain does not pass through the flush. The ECO stage
(``metal_eco.tcl``) moves each spare's input pins from the group's tie-low net to their nets, connects the
outputs, checks that no cell's master, place or orientation changed, destroys the wires of the twelve nets whose
pins changed and routes them again incrementally on Metal2 to Metal5, leaving fill, the grid and every other net as
they are. The flow's final report and GDS follow. It ran in about 2 s, and the route met no DRC or antenna
violation, so no diode was needed and no other layer was opened. Its log:

.. code-block:: text

   eco13: 6 spare cells used: spare_4_4_0 spare_4_4_2 spare_4_4_3 spare_4_4_4 spare_4_4_6 spare_4_4_flop
   eco13: 12 nets with changed pins: clknet_leaf_9_clk metric_busy_n {metric_busy_q\[0\]} net2592 net5368 peak_valid peak_valid_n search_flush search_flush_n search_flush_next spare_4_4_low u_combine.comb_valid
   [INFO DRT-0199]   Number of violations = 0.
   eco13: 0 nets with antenna violations

The masks, from the two DEFs (``make eco13-masks``, ``scripts/def_changes.py``, run eco13-route-1):

.. code-block:: text

   cells added: 0
   cells removed: 0
   cells resized: 0
   cells moved: 0
   pins: unchanged
   supply net VDD: unchanged
   supply net VSS: unchanged
   nets added: 6 metric_busy_n peak_valid peak_valid_n search_flush search_flush_n search_flush_next
   nets with changed pins: 6 clknet_leaf_9_clk metric_busy_q\[0\] net2592 net5368 spare_4_4_low u_combine.comb_valid
   nets with changed wiring but unchanged pins: 0
   layer Metal2: 109 signal shapes added, 92 removed
   layer Metal5: 25 signal shapes added, 24 removed
   layer TopMetal1: 0 signal shapes added, 0 removed, unchanged
   layer TopMetal2: 0 signal shapes added, 0 removed, unchanged
   masks changed: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

Nine masks change (Metal1 to Metal5 and Via1 to Via4); the base layers, TopVia1, TopMetal1, TopVia2 and TopMetal2
do not. Metal1 changes because the spares' pins are on it. Of the 432 spare cells of release 1.2, 6 are used and 426
are left: 47 groups whole, and ``spare_4_4`` with a NAND2, a MUX2 and a buffer.

The picture (``doc/images/livorno_cs_eco13_routed.png``, ``make image-eco13`` on run eco13-route-1) shows the
twelve rerouted nets alone over the ECO's corner of the spine, about 900 x 500 um.

Timing of the touched paths (``make eco13-paths``, run eco13-route-1, on extracted wires):

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.2, setup slow / hold fast
     - Release 1.3, setup slow / hold fast
   * - Into the peak search through ``_74974_/A1`` and ``_39890_/B``
     - +2.844 / +0.367 ns
     - +2.744 / +0.133 ns
   * - To the flush flop's D
     - (a tied spare)
     - +4.428 / +0.170 ns
   * - From the flush flop
     - (a tied spare)
     - +3.369 / +0.133 ns

Sign-off and margins
--------------------

The whole sign-off of the ECO (run signoff-eco13-1, ``signoff run signoff/livorno_cs_eco13.toml -j 8 --record`` on
b919793 with the touched-path report and the documents uncommitted, 57 min 26 s) ends SIGNOFF PASS with 32 checks,
after the partition's whole sign-off of the same session (run signoff-partition-7, SIGNOFF PASS, 30 checks, 25 min
47 s), which the levels check reads. The configuration includes the top's limits and taps, the ``[frozen]`` table
against 1.2's routed DEF, and the ECO's goals. The bench's eighteen items include the twelve runs of release 1.3;
gatesim runs all twelve on the netlist synthesized from the patched RTL and on the ECO's routed netlist, from three
random starts and from all ones; equivalence compares the routed netlist with the resynthesized patched RTL (the
spare flop pairs with the RTL's ``search_flush``), and the RTL check compares it with the patched RTL. All five
faults apply to release 1.3, since each is planted in ``rtl/`` and ``make eco13-src`` carries it through both
patches into the copy, and all five are caught by the runs that their configuration names::

   PASS  equiv        6 of 6 items passed, 177 s
   PASS  bench        18 of 18 items passed, 189 s
           note: the runs took 101 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        69 of 69 items passed, 252 s
   PASS  frozen       9 of 9 items passed, 281 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  coverage     3 of 3 items passed, 468 s
   PASS  rtl          7 of 7 items passed, 972 s
           note: not a full proof: 90 of 24092 compare points rest on 20000 random cycles (u_secondary.u_fft.low_1[10], ...)
   PASS  gatesim      24 of 24 items passed, 1995 s
   PASS  drc          3 of 3 items passed, 2601 s
   PASS  mutants      2 of 2 items passed, 3109 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       5 of 5 items passed, 328 s
   SIGNOFF PASS livorno_cs_eco13: 32 passed; not applicable: rebuilt, record

The ``[frozen]`` items, each with 0 changes: ``base_layers``, ``pins``, ``outline``, ``clock_tree`` (its ``except``
allows the one change, the spare flop that joins the leaf ``clknet_leaf_9_clk``), and the layers TopMetal1, TopVia1,
TopMetal2 and TopVia2; ``listed`` confirms that the ``except`` name matches a change. The goals are the ECO's plan:
0 cells added, removed, moved and resized (0, 0, 0, 0), and at most 12 nets routed again (12: the six new nets,
``comb_valid``, ``metric_busy_q[0]`` and ``net2592``, the clock leaf and reset branch that the flop joins, and the
group's tie net). Mutants: 26 of 30 in the all-modules draw (86.7%) and 19 of 20 in control logic (95%), as in
release 1.2. The survivors are the MBIST run limit's bit 10, the candidate list's metric compare, the MBIST engine's
drain count, a ring's write enable stuck high, and in control logic one state match of the read-back sequencer, each
with its reason in the test plan. No mutant of the draw fell on the flush, whose stuck-at-0 is release 1.2's RTL and
fails the restart run. Coverage: 98.6% of lines and 97.3% of branches.

.. list-table:: Margins kept from release 1.2
   :header-rows: 1

   * - Figure
     - Kept at
     - 1.2
     - 1.3
     - Runs
   * - Setup, slow corner, every mode
     - +0.680 ns
     - +0.695
     - +0.695 (the same released path; the touched paths have +2.744 ns or more)
     - signoff-eco-1, signoff-eco13-1
   * - Hold, fast corner, every mode
     - +20 ps
     - +0.070
     - +0.070 (the same scan path; the touched paths +0.133 ns)
     - signoff-eco-1, signoff-eco13-1
   * - Static drop at the workload
     - 1.0%
     - 0.830%
     - 0.830%
     - signoff-eco-1, signoff-eco13-1
   * - Both levels at 1.25 times, VDD / VSS
     - 2%
     - 1.082% / 0.829%
     - 1.082% / 0.829%
     - own-checks-eco-1, own-checks-eco13-1
   * - Worst current, 1.25 times
     - 70% of the DC limit
     - 41.0% (105.0 mA, east VDD tap)
     - 41.0% (105.0 mA, east VDD tap)
     - own-checks-eco-1, own-checks-eco13-1
   * - Stricter antenna deck
     - no gate at 200 or more
     - 199.9, 1,153 gates at 100 or more
     - 199.9, 1,159 gates at 100 or more, none at 200 or more
     - own-checks-eco-1, own-checks-eco13-1
   * - Flat timing, setup func / shift / mbist, hold
     - positive
     - +0.777 / +0.230 / +0.777, +0.085
     - +0.777 / +0.230 / +0.777, +0.085
     - own-checks-eco-1, own-checks-eco13-1
   * - Power at the workload
     - against 173.5 mW
     - 173.5 mW
     - 173.5 mW (173.51)
     - signoff-eco-1, signoff-eco13-1

The sign-off's timing figures of the ECO equal 1.2's to the picosecond except hold, which is +0.070022 ns against
+0.069988 ns recorded for 1.2. Its cell area is 1.2's (923,455 um2), since no cell changed.

The own checks on the ECO's netlists (run own-checks-eco13-1, ``make own-checks-eco13 THREADS=4``, 23 min 59 s,
beside the end of signoff-eco13-1) pass: scan shift through the 6 partition and 32 top chains, reset values with
clocks running and stopped on the patched RTL and the routed netlist, MBIST over the eleven SRAMs and the TAP run on the
routed netlists, the grid at 1.25 times the ECO's workload, utilization (51.80%) and channels (29.76 um), flat
timing in every mode and corner, the taps, the stricter antenna deck, and the full equivalence proof of the ECO's
synthesized and routed netlists with the patched RTL (``EQUIVALENT (exit 0)`` for both, partitions and SRAMs as
boxes). The own checks have no check of their own on the ``[frozen]`` table of release 1.3, since it lists no
removed cell.

The hand-off (run handoff-4, ``make handoff-eco13``) writes the 20 files of both levels. The partition's eight files
and the top's LEF and SDC equal release-3's by sha256; the top's GDS is the ECO's (8b4bda1294814fa9...), and its
netlist, SPEF and Liberty views are new.

Open or weak
------------

* The partition still sends the records of a batch that runs when the search is turned off; the top discards them.
  The fix in ``cs_history`` (stop the batch on a low ``search_en``) belongs to the partition's next hardening, and
  the partition has no spare cells.
* The flush flop is a spare with no scan input and is on no chain. A test generator that treats it as an
  uncontrolled cell sees ``search_flush`` as unknown at capture, and loses the faults of the flop and its five gates
  and ``peak_valid`` high (integration notes, section Test). No test generator was run, so the loss is not measured.
* 426 spare cells are left; group ``spare_4_4`` keeps a NAND2, a MUX2 and a buffer but no flop or inverter.
* The restart tests start every restart in the first batch of a search and check the copy of one case. A restart
  late in a long search, one while a copy waits, and the flush after an MBIST clear are not run, and the assertions
  leave the MBIST clear out (``eco/bench_runs13.rst``, section What is not checked).
* Four of the twelve runs hold two tests each, since sign-off allows a bench twelve runs, and the runs take 101 s
  together against sign-off's 40 s, which made mutants take 52 min.
* The ECO's incremental global route writes no congestion markers of its own, so its congestion report holds the
  two markers of 1.2's route (team tools, section Excerpts); the route's 0 violations and sign-off's DRC stand for
  it.
