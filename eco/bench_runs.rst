Testbench runs for the end of tracking
======================================

Three runs of ``livorno_cs_tb`` check two rules of the interface specification. The first rule says that once
tracking has ended, no tracking report, ``fcw_strobe`` or skip count comes from the cell that was tracked. A request
the secondary step holds at that moment is dropped, and a tracking job that is already running finishes without a
report or an answer. The second says that an MBIST start is judged against CTRL both before and after the write
that carries it. The runs are ``+test=track_off``, ``track_switch`` and
``track_mbist``, which bring the sign-off list to twelve runs. Like every other run they drive the ports only and
take their expected values from the specification. They are added to the bench by ``eco/tb.patch``.

How the request is held
-----------------------

All three runs play the workload case with CTRL = 0x3. Its first copy holds cell A (PCI 243, -20 kHz) as entry 0
and cell B (PCI 683, +20 kHz) as entry 1. A's report locks the tracker, and the step measures the tracker's first
burst before it takes B, because after an identification the unit waits for the tracking request. After that
tracking job a waiting candidate goes first, so B's identification starts at once, and the tracker's next request
(for A's burst at 8,342) arrives a few cycles later and is held for the whole identification. The bench finds this
moment from the reports. Once A's tracking report has left the port, STATUS must read tracking, step busy and copy
in process. It then writes CTRL while B's identification still has about 2,100 samples to go.

.. list-table:: Reports on the fixed RTL (track_switch)
   :header-rows: 1

   * - Time (us)
     - Kind
     - PCI
     - Position
     - What it is
   * - 909.6
     - 01
     - 243
     - 2,198
     - A identified, tracker locks on A
   * - 1,268.8
     - 10
     - 243
     - 4,246
     - A measured, B's identification starts, A's next request is held
   * - 1,820.9
     - 01
     - 683
     - 5,697
     - B identified (locks the tracker in ``track_switch``)
   * - 2,180.0
     - 10
     - 683
     - 7,745
     - B measured (``track_switch`` only)

The runs write BURST_PERIOD = 4,096 (two loops) once A has locked. At the case's own 2,048 samples the held request
is never still in time, because an identification ends about 1,290 samples after its burst, and the tracker's next
burst is only 2,048 after A's. The step then answers the request as skipped, the idle tracker ignores the answer, and
the released RTL shows nothing at the ports. With two loops, A's next burst lies 1,357 samples after the end of B's
identification, much as it usually will at the real period of 76,800 samples. The lock itself is taken at 2,048,
which brings it a loop earlier and keeps each run near 2.4 ms of simulated time. The signal repeats every loop, so
every burst that is asked for at either period is there.

The runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Sets up
     - Checks
   * - ``track_off``
     - CTRL = 0x1 during B's identification, then 700 samples past A's next burst, the time by which a stale
       tracking job would have been reported. Then CTRL = 0x3 until the next identification locks the
       tracker, and CTRL = 0x1 while the first tracking job of that lock is measured (see below)
     - No kind-10 report and no ``fcw_strobe`` come after either write. BURST_SKIP_COUNT is unchanged after
       either write, STATUS[1] is clear after the first and B's report matches B. After the lock, STATUS shows
       tracking and the step busy, and right after the second write it shows the step still busy.
   * - ``track_switch``
     - CTRL = 0x1, TRACK_PCI = 683, BURST_PERIOD = 2,048 and CTRL = 0x7, all during B's identification, so that
       B's report locks the tracker
     - Nothing of A comes between the end of tracking and B's report. Every kind-10 report after the lock has
       PCI 683, and the first lies within 4 samples of B's position plus 2,048. Its frequency is B's reported
       frequency plus RESIDUAL, and the first ``fcw_word`` follows from it by the loop of the specification.
       Strobes and tracking reports are equal in number, and no burst is skipped before B's first measurement.
   * - ``track_mbist``
     - CTRL = 0x0 during B's identification, MBIST from APB as soon as B's report has left, then one write of
       CTRL = 0x101, then a plain start from idle
     - The first start is accepted (busy, not refused) and passes, and the step stays idle after the clear. The
       combined write sets STATUS[6] and MBIST_RESULT[18], starts no run, turns the search on and clears the
       counters once. The plain start is accepted and passes. No kind-10 report or strobe comes after the first
       write.

Reports leave in the order in which their results were formed, so the specification lets a tracking report that
was formed before the end leave after it. In these runs every tracking result formed before an end has left the
port before the write (A's first measurement, and none at all in the second phase of ``track_off``), so no kind-10
report may follow.

In ``track_switch`` the expected word is ``FCW_INIT + (I >>> 8) + (f >>> kp)`` with ``I = (f << 8) >>> ki``,
since the integrator starts from 0 at a lock. For B's first measurement (f = 21,562 Hz, reset TRACK_LOOP and
FCW_INIT) that is 0x800693.

In ``track_mbist`` the counters must be cleared at the combined write and not again later. CELL_COUNT must not be
0 before the write and must read 0 after it. A valid of antenna 2 is then dropped, and MISS_COUNT2 must still read 1 after
5,637 cycles, longer than an MBIST run, after which a search start at the end of a run would have cleared it. Note
that the plain start waits 1,000 cycles after the search goes off, because a correlator batch that began before
runs on for up to 3 (128 + LANES) + 14 cycles and keeps the core from idle.

The MBIST idle rule does not let the released RTL keep the stale request across an MBIST run. The step grants the
request right after B's identification, while B's report is still queued, so the core is never idle with the
request held. Instead the stale job runs, and a start written right after B's report finds the step busy and is
refused. The run checks what the specification requires at that point, an accepted start, and continues with a
start once the step is idle.

A job that is already running
-----------------------------

The second phase of ``track_off`` checks the other half of the rule. Once the first phase has ended at sample
9,042, the run writes BURST_PERIOD = 4,096 and CTRL = 0x3. The search has gone on meanwhile, and the copy after
B's identification holds B alone, so B's identification from that copy locks the tracker. The tracker then asks
for the burst one BURST_PERIOD after the lock's position, and the step grants the request at once, because after
an identification it waits for the tracking request before it takes another candidate. The run computes that
burst from the lock's report, and the job's timing follows from the secondary step section of the specification:

.. list-table::
   :header-rows: 1

   * - Sample
     - Event
   * - 9,793
     - B's burst, taken from the copy that follows B's first identification
   * - 12,745
     - B's identification ends and locks the tracker, whose first job waits for 9,793 + 4,096 = 13,889
   * - 14,345
     - The rings freeze for that burst (13,889 + 456). The measurement then takes 5,876 cycles (163 samples)
   * - 14,401
     - The run writes CTRL = 0x1, about 2,000 cycles after the freeze and 3,850 before the job ends
   * - 14,508
     - The job ends, and on the released RTL it is reported
   * - 14,589
     - End of the watch (13,889 + 700)

The write is placed inside the measurement itself rather than in the wait for the burst. The run takes the moment
from the sample count and the specified job length, and the STATUS read right after the write must show the step
busy, which confirms from the ports that the job was still running.

Two things keep the phase short. After B's first report the run sets BURST_PERIOD back to 2,048, so that the next
copy takes B's burst at 9,793 rather than 11,841. The first phase does not depend on it, because tracking is off
then and A's held request keeps the position it was given. From the second phase's start up to the freeze, the
samples also come every 12 cycles, since until then only the captures wait for them. The identification that locks
then ends about 2,950 samples after its burst instead of 1,290, which is why BURST_PERIOD is raised to 4,096 again
before the lock, to keep the job's burst ahead of the request. The correlator overruns while the samples come that
fast. With the faster samples the phase adds 0.52 ms. A build of the run with 36 cycles a sample throughout and
BURST_PERIOD left at 2,048 locked at 11,083, measured the burst at 11,841 and ended at 3.27 ms, 0.91 ms later than
the first phase.

Results
-------

The bench was built with Verilator as ``tb/README.rst`` shows, once against ``rtl/`` and once against a copy with
``eco/rtl.patch`` applied. On the released RTL, A's held request runs after B's identification and gives a
tracking report of A at 8,342 in every run. In the second phase of ``track_off`` the job that runs when tracking
ends is reported as well:

.. code-block:: text

   track_off
   2335.522 us: report 3: kind 10 pci 243 pos 8342 frac 0 freq -20293 quality 20
   ERROR at 2357.043 us: report 3 (kind 10, pci 243, pos 8342) after tracking was turned off
   lock on pci 683 at 9793, its first tracking job at 13889
   tracking off at 2832.290 us, sample 14401
   2860.197 us: report 5: kind 10 pci 683 pos 13889 frac -1 freq 21562 quality 19
   ERROR at 2881.754 us: report 5 (kind 10, pci 683, pos 13889) after tracking was turned off during its job

On the fixed RTL the run gives four reports, the last being B's second identification at 9,793, and passes.

In ``track_switch`` B's tracker takes A's measurement as its own, so it strobes f = 21,548 + (-2) = 21,546 Hz:

.. code-block:: text

   ERROR at 2356.645 us: report 3 (kind 10, pci 243, pos 8342) after the lock on pci 683
   ERROR at 2356.645 us: first tracking report after the lock on B at 8342, expected 7745 within 4
   ERROR at 2356.645 us: first tracking report after the lock on B: freq -20293, expected B's 21548 plus RESIDUAL -2
   ERROR at 2356.645 us: fcw_word 800692 after the lock on B, expected 7ff9cd from its first measurement (freq -20293)

In ``track_mbist`` the step is already busy with the stale request 0.3 us after B's report, and the combined write
starts a run whose end starts the search a second time:

.. code-block:: text

   ERROR at 1821.170 us: MBIST right after B's report: STATUS 00000044 right after the start, expected MBIST busy and not refused
   ERROR at 2390.930 us: STATUS after CTRL = 0x101: read 00000010 at 00c, expected 00000041 under mask 00000053
   ERROR at 2391.070 us: MBIST_RESULT after CTRL = 0x101: read 00020000 at 030, expected 00040000 under mask 00060000
   ERROR at 2432.250 us: STATUS an MBIST run's time after CTRL = 0x101: read 00000021 at 00c, expected 00000041 under mask 00000051
   ERROR at 2432.690 us: MISS_COUNT2 after a valid dropped in the search: read 00000000 at 048, expected 00000001 under mask 0000ffff
   ERROR at 2478.314 us: report 3 (kind 10, pci 243, pos 8342) after tracking ended

.. list-table::
   :header-rows: 1

   * - Run
     - Released RTL
     - Fixed RTL
     - Simulated
     - Verilator, alone
     - Team simulator
   * - ``track_off``
     - FAIL, 2 errors
     - PASS
     - 2.88 ms (2.36 ms before the second phase)
     - 14.9 s and 16.2 s (13.3 s and 15.2 s before)
     - PASS, 15.3 s
   * - ``track_switch``
     - FAIL, 4 errors
     - PASS, first ``fcw_word`` 0x800693 (0x800692 before)
     - 2.36 ms
     - 15.3 s
     - PASS, 11.9 s
   * - ``track_mbist``
     - FAIL, 6 errors
     - PASS
     - 1.96 ms
     - 9.8 s
     - PASS, 7.9 s
   * - ``track``, for comparison
     - PASS
     - PASS
     - 4.14 ms
     - 20.0 s
     - not run

The wall times were taken one run at a time on a machine shared with a layout run, where the track run took 20.0 s
against the 9 s given in ``tb/README.rst``. The two ``track_off`` times were taken in turn on the same machine, with
the run as it was before its second phase. By simulated time the new runs take 47% to 70% of the track run. The
team's simulator (see ``tools/README.rst``) ran the three runs with seed 1 and gave the same failing lines on the
released RTL. For the extended ``track_off`` it reports them at 2356.761 us and 2880.973 us, since its random
``report_ready`` differs. The nine existing runs pass on both RTLs with the patched bench. On the fixed RTL the
three runs also pass with another random seed and at a 9 ns core clock, and the extended ``track_off`` was run again
in both ways.

What is not checked
-------------------

* A running job is ended only once, by clearing CTRL.track_en during its measurement. Neither the MBIST clear
  during a job nor a clear while the job still waits for its burst is run. The ``track`` run reaches the second
  case at its end, where CTRL = 0 is written before the burst at 14,396, and on the released RTL that job still
  gives a kind-10 report (report 6 of that run). The run does not look, and a check there would make it fail on
  the released RTL.
* The ports cannot show that the stopped job runs to its end rather than being cut short. The run only sees the
  step busy right after the write and no report after it.
* The second phase plays samples every 12 cycles, faster than the 36 of the interface, and its overruns and
  candidate copies are not checked.
* A tracking report that is queued when tracking ends never occurs here, so the allowance for it is not tested.
* The runs depend on the step's present length. B's identification ends 1,293 samples before the last moment at
  which the held request is still in time, and the watch after A's next burst leaves 81 samples (about 2,900 cycles)
  for a slower tracking job. A step near the budget of 66,355 cycles needs a longer watch. In the second phase of
  ``track_off`` a measurement shorter than about 2,000 cycles would end before the write, and a job that ends more
  than 81 samples late would be reported after the watch. The lock must also come more than 64 samples before the
  job's burst, which at 12 cycles a sample leaves about 1,100 samples.
* The combined start is only written from APB. A TAP start can only meet CTRL as it stands, and the ``track`` run
  checks that one is refused while tracking.
* The done bit after a refused start is not checked, since the specification does not say what it does.
* ``mbist_from_apb`` waits for STATUS[5], which an earlier run may have left set, so a start that is ignored can
  pass it. The new runs read the busy bit right after the write instead.
