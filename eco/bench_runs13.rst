Testbench runs for the search restart
=====================================

When CTRL.search_en is cleared, the correlator batch that is running in the partitions goes on through its three
sequences and sends all its records. The top must discard every record of a batch that began before the search was
last enabled, also those that arrive after the search is enabled again, so that the first window after a restart
judges only positions from the first sample strobed after it (search specification, section Resets and search
enable, and correlator specification, section Batches and the broadcast). Release 1.2 drops only the records that
arrive while the search is off. After a restart shorter than a batch, the rest of the old batch reaches the new
search. Its positions can be listed, its sequence-2 records make the first sequence-0 record of the new search end
the first window at once, and the first copy and its kind-01 report then carry positions from before the restart.

``eco/tb13.patch`` adds four tests to release 1.2's bench and applies after ``eco/tb.patch``, with ``patch -p0``
from the folder that holds ``tb/``. ``restart`` and ``restart_phases`` show the defect. ``track_off_wait`` and
``track_mbist_job`` run two cases of the end of tracking that no run had reached, and the second phase of
``track_off`` now keeps the interface's sample rate. Like every other test they drive the ports only and take their
expected values from the specification and the whole-chain model.

The sign-off allows a bench twelve runs, and release 1.2's bench already had twelve. So a run may now name several
tests joined by ``+`` (``+test=restart+restart_phases``), which run one after the other in one simulation, and the
design description of release 1.3 lists twelve runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Tests, in order
   * - ``test=workload``, ``multicell``, ``aligned``, ``track``, ``tap``, ``track_off``, ``track_switch``,
       ``track_mbist``
     - One test each, as in release 1.2
   * - ``test=skew+lanes``
     - ``skew``, then ``lanes``
   * - ``test=registers+resets``
     - ``registers``, then ``resets``
   * - ``test=restart+restart_phases``
     - ``restart``, then ``restart_phases``
   * - ``test=track_off_wait+track_mbist_job``
     - ``track_off_wait``, then ``track_mbist_job``

Every test placed after another one starts with its own core reset of all four resets (``acquire``, or
``load_case`` and ``reset_all``), and the tests placed first (``skew``, ``registers``, ``restart`` and
``track_off_wait``) are the ones that read the state right after power-on. The faults and the runs that must catch
them keep their names. A run's tests can still be run one at a time with ``+test=NAME``.

Timing a restart from the ports
-------------------------------

The bench knows the cycle in which it drives every valid, and the sample count is the number of strobes since the
core reset. Every restart phase plays the restart case (one cell at position 500, 0 Hz) at 36 cycles a sample from
count 0, with WINDOW 0 (a window is one batch) and, after the restart, THRESHOLD 1 and QSHIFT 8. The batch grid
starts at the first sample that belongs to the search, so the bench first enables the search at a chosen sample
``S1`` with the samples already running. Its first batch covers ``S1`` to ``S1 + 13`` (LANES 14, read from BUILD)
and starts with the strobe of sample ``B = S1 + LANES + 126``. With ``n`` the cycle of that strobe at the partition
pins, a few cycles after the bench drives its valid, the metric stream section of the correlator specification
gives:

.. list-table::
   :header-rows: 1

   * - Records of the old batch
     - Cycles
   * - sequence 0, positions ``S1`` to ``S1 + 13``
     - ``n + 147`` to ``n + 160``
   * - sequence 1
     - ``n + 289`` to ``n + 302``
   * - sequence 2
     - ``n + 431`` to ``n + 444``
   * - ``metric_busy``
     - ``n + 5`` to ``n + 444``

A write of CTRL.search_en starts 6 cycles after a sample's valid. A core register write takes 5 to 7 wait states,
and in these runs it ended 17 to 19 cycles after it started, well before the next valid 36 cycles later. The bench
checks this for every such write and fails the run otherwise. The sample after the write is then the first one
strobed with the new setting, which fixes both ``S1`` and the first sample ``S`` of the new search. The search goes
off in the gap after sample ``B + m_off`` and on again in the gap after ``B + m_on``, so ``S = B + m_on + 1``. We
choose ``S1`` so that ``S`` is 496 in every phase. The first window of the new search then judges positions 496 to
507, which hold the cell, and every phase must give the same first copy.

.. list-table:: Phases, with the writes in cycles after the valid of sample B
   :header-rows: 1

   * - Phase
     - S1
     - Search off
     - Search on
     - Old records after the restart
   * - before the sequence-1 records (``restart``)
     - 350
     - 150 to 167
     - 186 to 203
     - sequences 1 and 2
   * - before any record
     - 353
     - 42 to 59
     - 78 to 95
     - all three sequences
   * - before the sequence-2 records
     - 346
     - 294 to 313
     - 330 to 349
     - sequence 2
   * - from QSHIFT 6 and THRESHOLD 4,000 to QSHIFT 8 and THRESHOLD 1
     - 349
     - 114 to 131
     - 222 to 241
     - sequences 1 and 2, quantized with QSHIFT 6
   * - search off for the whole batch
     - 342
     - 150 to 167
     - 474 to 493
     - none

The main phase is the case of the defect. CTRL = 0x0 is written about 160 cycles after the batch starts, once its
sequence-0 records have left, and CTRL = 0x1 follows about 20 cycles after the first write ends. In the QSHIFT
phase the new QSHIFT and THRESHOLD are written between the two CTRL writes. The last phase leaves the search off
until the batch has ended, so it must pass on both RTLs.

The window end is checked from STATUS[3], which is read back to back. The first window after the restart ends with
the first sequence-0 record of the new search's second batch, which starts with the strobe of sample
``S + 2 LANES + 126`` (650). That record leaves the partitions 147 cycles after the strobe, the copy follows 8
cycles after it reaches the combiner, and fine timing takes at most 70 more. A read that completes earlier than 147
cycles after the valid of sample 650 must show no copy, and one that starts 250 cycles after it must show one. A
window that ends one batch early comes 504 cycles before that range.

The expected copy
-----------------

The copy is a table in the testbench (``RESTART_*``), formed with the whole-chain model at LANES 14 for a search
from sample 496 with QSHIFT 8, THRESHOLD 1 and WINDOW 0. The run fails if BUILD shows another LANES.

.. list-table::
   :header-rows: 1

   * - Entry
     - Metric
     - Position
     - Sequence
     - Hypothesis
     - Frac
   * - 0
     - 7,621
     - 500
     - 0
     - 2
     - 0
   * - 1
     - 333
     - 503
     - 1
     - 1
     - -6
   * - 2
     - 317
     - 496
     - 1
     - 4
     - 2
   * - 3
     - 309
     - 503
     - 2
     - 4
     - 2
   * - 4
     - 308
     - 496
     - 2
     - 4
     - 2

Entries 2 and 4 lie on the first position of the new grid, where ``m_minus`` is 0 because the new search has no
earlier record, so a search that started one sample early or late gives another copy. Entry 0 is the cell, and the
secondary step takes it at the burst one loop later. The model's report of it is 0x7690009F40004D13 (kind 01, PCI
873, position 2,548, frac 0, 154 Hz, quality 19). The table and the report were formed as follows:

.. code-block:: python

   import sys
   sys.path.insert(0, "model")
   import chain

   lanes, first = 14, 496
   streams = chain.read_samples("tests/cases/restart/samples.hex", 3200)
   records = chain.combined_records([stream[:700] for stream in streams], 8, lanes, first)
   peak, _ = chain.run_search(records, 1, 0, lanes, lambda copy, now: 1 << 30)
   for metric, pos, seq, hyp, _, _, frac in peak.copies[0]:
       print(metric, pos, seq, hyp, frac)
   found, _ = chain.identify_copy(peak.copies[0][:1], 660, streams, 2048, 3500, [None, None])
   print(f"{found[0]['word']:016x}")

The tests
---------

.. list-table::
   :header-rows: 1

   * - Test
     - Sets up
     - Checks
   * - ``restart``
     - The main phase above, then samples until the first report.
     - No copy comes before the first window can end, and one comes within the time given above. Every entry of
       the copy lies between 496 and 507, and the copy equals the model's entry by entry, with entries 5 to 7
       empty. The first report is kind 01, one BURST_PERIOD (within 4 samples) after CAND_0, the case's cell (PCI,
       timing within one sample, frequency within 2.5 kHz) and the model's word.
   * - ``restart_phases``
     - The other four phases, each from its own core reset.
     - The same checks of the window end and the copy in each phase.
   * - ``track_off_wait``
     - The track case with CTRL = 0x3, and CTRL = 0x2 once the first copy waits. After the lock, CTRL = 0x0 while
       the first job waits for its burst, CTRL = 0x100 while that job is measured, and a plain MBIST start once
       the step is idle.
     - Right after the first write STATUS shows the step busy, with neither search nor tracking. The start is
       refused (STATUS[6] and MBIST_RESULT[18] set, MBIST not busy) while the step is still busy. No kind-10
       report, ``fcw_strobe`` or change of BURST_SKIP_COUNT comes up to 700 samples past the burst, and the plain
       start is accepted and passes.
   * - ``track_mbist_job``
     - The same lock, then CTRL = 0x100 while the first job is measured, and a plain start once the step is idle.
     - The start is refused with no run and the step still busy. CTRL reads 0, so tracking ended with the write.
       No kind-10 report, strobe or skip count comes up to 700 samples past the burst, and the plain start passes.
   * - ``track_off``
     - As in release 1.2, with its second phase at 36 cycles a sample (see below).
     - As in release 1.2.

Tracking jobs that outlive tracking
-----------------------------------

The interface specification (section Frequency control word) says that once tracking has ended, no kind-10 report,
``fcw_strobe`` or skip count comes from the cell, and that a tracking job that is already running goes to its end
without a report or an answer. The secondary step section (Sharing bursts) adds that such a job raises neither
``res_valid`` nor ``trk_resp_valid``. A job that waits for its burst is already running, because after the lock the
step takes the tracker's request at once. An MBIST start is accepted only while the core is idle, which excludes a
running secondary step, and CTRL is judged before and after the write that carries it (section MBIST). A refused
start runs nothing, and its write's enables take effect as written.

Both runs play the track case (one cell at -15 kHz, WINDOW 128, BURST_PERIOD 2,048). The search is turned off once
the first copy waits, so that after the identification every job is the tracker's and the core is idle after the
job, with no copy or report left.

.. list-table::
   :header-rows: 1

   * - Sample
     - Event
   * - 2,108
     - The cell's burst is identified, and the report locks the tracker. Its first job waits for 2,108 + 2,048 =
       4,156.
   * - 3,757
     - CTRL = 0x0 in ``track_off_wait``
   * - 4,612
     - The rings freeze for the job (4,156 + 456), and the measurement then takes 163 samples.
   * - 4,668 and 4,669
     - CTRL = 0x100 in the two runs, 56 samples after the freeze and about 3,850 cycles before the job ends
   * - 4,856
     - End of the watch (4,156 + 700). The step must then be idle for the plain start.

The run ``track_off_wait`` thus also checks the idle rule against a job that outlives its tracking, where CTRL
already reads 0 and only the running step keeps the core from idle.

``track_off`` at the interface's rate
-------------------------------------

The second phase of ``track_off`` played its samples every 12 cycles up to the ring freeze, faster than the
interface's 36 cycles a sample. It now keeps 36 cycles and leaves BURST_PERIOD at the case's 2,048. The
identification that locks then ends about 1,290 samples after its burst, so the job's burst one loop later is still
about 750 samples ahead of the tracker's request. The write and the checks are the same as before. CTRL = 0x1 is
written 56 samples after the freeze of the first job after the lock, STATUS right after it must show the step busy,
and no kind-10 report, strobe or skip count may come up to 700 samples past the job's burst.

.. list-table::
   :header-rows: 1

   * - Sample
     - Event
   * - 9,793
     - B's burst, taken from the copy that follows B's first identification
   * - about 11,080
     - B's identification ends and locks the tracker, whose first job waits for 9,793 + 2,048 = 11,841.
   * - 12,297
     - The rings freeze for that burst (11,841 + 456).
   * - 12,353
     - CTRL = 0x1
   * - about 12,460
     - The job ends.
   * - 12,541
     - End of the watch (11,841 + 700)

The phase now ends at 3.27 ms instead of 2.88 ms. Built against release 1.1's RTL (``rtl/`` without
``eco/rtl.patch``), the run still shows the job that runs when tracking ends:

.. code-block:: text

   lock on pci 683 at 9793, its first tracking job at 11841
   tracking off at 3218.850 us, sample 12353
   3246.753 us: report 5: kind 10 pci 683 pos 11841 frac -1 freq 21562 quality 19
   ERROR at 3268.361 us: report 5 (kind 10, pci 683, pos 11841) after tracking was turned off during its job

Results
-------

Run eco13-bench-1 built the patched bench as the Livorno-CS testbench document shows (section Running it), once
against release 1.2's RTL and once against it with ``eco/rtl13.patch`` applied, and ran the twelve runs of the
design description on each build, twelve processes at a time. On release 1.2 the run ``test=restart+restart_phases``
fails with 48 errors, and every other run passes. In the main phase the copy comes 504 cycles early and holds only
positions of the old batch, and the first report is a noise candidate of that batch:

.. code-block:: text

   ERROR at 168.490 us: restart before the sequence-1 records: copy waiting at sample 642, but the first window after the restart ends with the batch started by sample 650
   ERROR at 171.990 us: restart before the sequence-1 records: CAND_0 at position 351 (seq 2), outside the first window after the restart (496 to 507)
   ERROR at 171.990 us: restart before the sequence-1 records: CAND_1 at position 360 (seq 1), outside the first window after the restart (496 to 507)
   ERROR at 171.990 us: restart before the sequence-1 records: CAND_0 metric 69 pos 351 word2 800003ee, model metric 7621 pos 500 seq 0 hyp 2 frac 0
   961.511 us: report 0: kind 01 pci 419 pos 2399 frac -1 freq 18092 quality 14
   ERROR at 961.576 us: restart before the sequence-1 records: first report (pci 419 pos 2399 freq 18092) is not the case's cell
   ERROR at 961.576 us: restart before the sequence-1 records: first report 5a300095ffa3560e, model 7690009f40004d13

The old positions run from the old batch's first position ``P0 = S1`` to ``P0 + 11``, since its first two positions
are judged with the missing neighbours taken as 0. In ``restart_phases`` the first three phases fail in the same
way (17, 8 and 10 errors in this run), and the phase with the search off for the whole batch passes:

.. code-block:: text

   ERROR at 1130.030 us: restart before any record: copy waiting at sample 642, but the first window after the restart ends with the batch started by sample 650
   ERROR at 1133.550 us: restart before any record: CAND_0 at position 364 (seq 0), outside the first window after the restart (496 to 507)
   ERROR at 1301.630 us: restart before the sequence-2 records: copy waiting at sample 641, but the first window after the restart ends with the batch started by sample 650
   ERROR at 1305.150 us: restart before the sequence-2 records: CAND_0 at position 351 (seq 2), outside the first window after the restart (496 to 507)
   ERROR at 1473.370 us: restart from QSHIFT 6: copy waiting at sample 641, but the first window after the restart ends with the batch started by sample 650
   ERROR at 1476.890 us: restart from QSHIFT 6: CAND_0 metric 589 pos 351 word2 8000000e, model metric 7621 pos 500 seq 0 hyp 2 frac 0
   search off for the whole batch: copy seen at sample 656, 226 cycles after the valid of sample 650

In the QSHIFT phase the old batch's records keep their QSHIFT 6 metrics (589 at position 351 of sequence 2, where
the main phase's old batch gave 69 at QSHIFT 8). On the fixed RTL every phase sees the copy 226 or 227 cycles after
the valid of sample 650, as the model has it, and the first report of ``restart`` is the model's word at 1,000.3
us. Both tracking tests pass on both RTLs, as do the other runs. The RTL's two assertions on ``comb_valid`` and
``metric_busy`` are compiled into the fixed build and fired in no run.

.. list-table:: Run eco13-bench-1
   :header-rows: 1

   * - Run
     - Release 1.2
     - Fixed RTL
     - Wall time, 1.2 and fixed
   * - ``test=restart+restart_phases``
     - FAIL, 48 errors (main phase and 3 of 4 other phases)
     - PASS
     - 12.5 s, 13.0 s
   * - ``test=track_off_wait+track_mbist_job``
     - PASS
     - PASS
     - 14.2 s, 17.4 s
   * - ``test=track_off``
     - PASS
     - PASS
     - 21.5 s, 21.1 s
   * - ``test=track_switch``
     - PASS
     - PASS
     - 15.0 s, 14.0 s
   * - ``test=track_mbist``
     - PASS
     - PASS
     - 13.5 s, 15.1 s
   * - ``test=workload``
     - PASS
     - PASS
     - 14.6 s, 12.6 s
   * - ``test=multicell``
     - PASS
     - PASS
     - 18.8 s, 22.0 s
   * - ``test=skew+lanes``
     - PASS
     - PASS
     - 7.5 s, 9.1 s
   * - ``test=aligned``
     - PASS
     - PASS
     - 10.5 s, 9.2 s
   * - ``test=track``
     - PASS
     - PASS
     - 26.7 s, 23.8 s
   * - ``test=tap``
     - PASS
     - PASS
     - 0.4 s, 0.4 s
   * - ``test=registers+resets``
     - PASS
     - PASS
     - 9.0 s, 7.6 s

Each test was also run on its own in the same session, sixteen runs on each build, eight at a time, with the same
verdicts: ``restart`` failed with 13 errors and ``restart_phases`` with 35 on release 1.2, with the failing lines of
the main phase above, and all sixteen passed on the fixed RTL. Simulated, ``restart`` takes 1.00 ms (0.96 ms on
1.2, where its first report comes earlier), ``restart_phases`` 0.70 ms, each new tracking test 1.31 ms, and
``track_off`` 3.27 ms instead of 2.88 ms. The restart tests also pass on the fixed RTL, and fail in the same way on
1.2, at a 9 ns core clock with another random seed and random initial values (``+period_ns=9
+verilator+seed+7 +verilator+rand+reset+2``). The team's simulator (see Team tools) ran the four new tests and
``track_off`` with seed 1 on both RTLs and gave the same verdicts, in 4.9 s to 9.8 s for each new test. Under it the
restart writes ended up to 28 cycles after their sample's valid, and the copy was seen 218 to 221 cycles after the
valid of sample 650.

Built against release 1.1's RTL (``rtl/`` without ``eco/rtl.patch``), ``track_off_wait`` and ``track_mbist_job``
fail on the tracking report of the job at 4,156, which is the defect that release 1.2 fixed:

.. code-block:: text

   ERROR at 1266.981 us: report 1 (kind 10, pci 142, pos 4156) after tracking was turned off while its job waited for the burst
   ERROR at 1266.597 us: report 1 (kind 10, pci 142, pos 4156) after an MBIST start during a tracking job

What is not checked
-------------------

* Four runs hold two tests each. A test placed second starts from a reset of all four resets, but the bench's
  own state (the report sink's count, the strobe count, the forward monitor) carries over from the first, and the
  second test's timing of the reset against ``pclk`` differs from a run of its own (the copy of ``restart before
  any record`` came 260 cycles early here and 254 on its own on release 1.2). A failure of the first test that
  leaves the core hung would also hide the second.
* Every restart falls in the first batch of the old search, because a copy in process from an earlier window would
  make the new search drop its first list. A restart late in a long search, and one while a copy waits, are not run.
* A restart whose on write meets the records of a sequence is not placed, because the bench cannot choose the core
  cycle of a write. The off write of the main phase meets the sequence-0 records, which may then go partly to the
  old search and partly nowhere.
* The window end is only bracketed between 147 and 250 cycles after the valid of sample 650. A window that ends a
  few cycles off passes, but one a batch early or late fails, and the copy must equal the model's.
* The expected copy and report hold for the restart case as it is now generated. When the case is generated again
  (after a change of LANES or of a model), the table must be formed again as shown above.
* Only entry 0 of the copy is followed to its report. The other four are noise candidates, which the step would take
  one burst period apart.
* The flush after an MBIST clear that ends a batch early is not run, and the RTL's assertions leave it out as well.
* In ``track_off_wait`` tracking ends with the search off. A job that outlives tracking while a candidate waits
  behind it, and a TAP start during a job, are not run. The done bit after a refused start is not checked, since the
  specification does not say what it does.
* The ports cannot show that a job that outlives tracking runs to its end rather than being cut short. The runs see
  only the step busy right after the write and idle before the plain start.
* The blanked-SSS search of ``workload`` still plays its samples every 12 cycles, and ``lanes`` plays 20 cycles and
  the batch pattern on purpose to reach overruns. Neither is changed here.
