Testbench runs of the 153.6 MHz grade
=====================================

The grade runs release 1.4's RTL at 6.510 ns, 40 core cycles a sample instead of 36. No unit of the RTL counts the
cycles of a sample period, but the secondary step runs on its own cycle count, and the sample count that it has
reached when it takes the next candidate of a list decides which burst that candidate captures. At 40 cycles a sample
a list can therefore report other bursts of its cells than at 36, so the grade is signed off with the bench at 40
cycles a sample, its own cases and the model's results at that rate. Release 1.3's bench also goes on running as it is
locked, at 6.510 ns and 36 cycles a sample, which is a regression in which every cycle is as at 138.24 MHz.

``eco/tb15.patch`` applies after ``eco/tb.patch`` and ``eco/tb13.patch`` (``make rel15-src``, into
``build/rel15/src/tb``). It adds:

* ``+cycles_per_sample=N``, 36 by default. Every count of the bench that stands for a sample period follows it: the
  sample spacing, ``search_load_pct``, the gap check of the tracking strobes, the 300-sample wait of the reset run,
  the three burst periods that the track run waits for a skip, the restart writes' end before the next valid, and
  the period of the clock when ``+period_ns`` is not given. The 17-cycle slot, the MBIST busy cycles, the drain time,
  the mirrored search at 20 cycles a sample with its batch pattern, and the phases at 12 cycles a sample are cycle
  counts of their own and stay.
* Case folders: at a setting other than 36 the bench reads ``tests/cases/NAME_N``. ``+case_suffix=`` and
  ``+case_root=`` point a run at other folders.
* A check of the case's rate: word 22 of ``case.hex`` holds the cycles per sample that the model formed the case
  for (0 stands for 36, which keeps the earlier cases as they are), and a case of another rate fails the run.
* The test ``track_loop``: the lock on the track case's cell and the first three tracking bursts after it, with the
  lock's report, each kind-10 report, ``fcw_word`` at each strobe and the last RESIDUAL against the model, the strobes
  one BURST_PERIOD apart and no burst skipped. No earlier run compares tracking reports or control words with the
  model.

Run bench15-default-1 ran the patched bench without the setting, with the locked twelve runs at 6.510 ns. Its logs
equal those of the locked bench (run bench15-locked-1 below) line by line, apart from the line that names the setting
and the source line of ``$finish``.

The step at 40 cycles a sample
------------------------------

The chain model took the step as 700 samples (25,200 cycles at 36) from the freezing sample to the next job. The
secondary step section of the specification gives 29,952 cycles from the frozen rings to the result. A probe in a
scratch copy of ``cs_readback`` (run bench15-probe-1, multicell and tie at 36 and 40 cycles a sample) printed the
count at which the step takes each job:

.. code-block:: text

   36 cycles a sample
   PROBE result kind 1, 29958 cycles after the strobe of 2655
   PROBE take ident now 3487, 29961 cycles after the strobe of 2655
   PROBE result kind 2, 5882 cycles after the strobe of 4702
   PROBE take ident now 4865, 5884 cycles after the strobe of 4702
   40 cycles a sample
   PROBE take ident now 3404, 29961 cycles after the strobe of 2655
   PROBE take ident now 4849, 5884 cycles after the strobe of 4702

So the model now takes 29,961 cycles after a candidate and 5,884 after a tracking measurement, and divides them by
the cycles per sample: 832 and 163 samples at 36, 749 and 147 at 40. The earlier 700 was 132 samples short at 36.
No case showed it, because every case leaves a wider margin: with the step at 832 samples the model writes all eight
cases of 36 cycles exactly as before. The 630 samples that 25,200 cycles would give at 40 would be wrong by 119
samples, and a case designed with them could fail against the RTL.

A candidate captures the first burst that is at least 64 samples after the count at which the step takes it. After
an entry whose burst came at sample B, the next entry's burst at B + D is captured when D is at least 456 + 749 + 64 =
1,269 at 40 cycles a sample, and 1,352 at 36.

The model at 36 cycles a sample
-------------------------------

With the final model, ``model/ssb_gen.py --out build/bench15/final36`` wrote six of the eight cases byte for byte as
they are in ``tests/cases``. ``aligned`` and ``track`` differ only in their first line, since they were last written by
``model/ssb_gen.py aligned`` and ``model/ssb_gen.py track``, which the header records. Written that way, one at a
time, both are also identical.

The grade's cases
-----------------

``model/ssb_gen.py --cycles-per-sample 40`` writes eight cases named NAME_40, whose headers carry that command. All
but ``multicell_40`` play the samples of their case at 36 (the same cells and seeds). Their model results came out
equal to those of the case at 36 word by word, apart from word 22 and the words that the table names, because none of
them has an entry whose capture lies near the limits above.

.. list-table::
   :header-rows: 1

   * - Case
     - Against its case at 36
   * - ``workload_40``, ``tie_40``, ``lanes_40``, ``restart_40``, ``aligned_40``
     - same samples and expected values, word 22 is 40
   * - ``multicell_40``
     - the same four cells at other positions, 7,650 samples played (see below)
   * - ``skew_40``
     - antennas 0 to 3 at cycles 11, 0, 17 and 5 of their period, so antenna 1 opens every slot and antenna 2 closes it
       at the end of the 17-cycle window; the valid of antenna 2 at sample 650 is still dropped
   * - ``track_40``
     - same samples and results, and the model's first three tracking bursts after the lock (words 0x140 to 0x146)

The workload keeps its signal so that the grade's power figure comes from the same activity per sample as release
1.4's. The expected copy of the lanes run's mirrored search and the restart tests' table stay valid, because
``lanes_40`` and ``restart_40`` play the same samples and neither depends on the step's length.

In ``multicell_40`` the list holds B (PCI 218, -5 kHz) at 100, A (PCI 94, +5 kHz) at 1,410.5 and 672.5, and C (PCI
318, +15 kHz) at 1,000, in that order. The bursts of entries 1 and 2 come 1,311 and 1,310 samples after the burst of
the entry before them, 41 or 42 samples above the limit at 40 cycles a sample and below the one at 36. For entry 3
the step's count lies 878 samples after one of C's bursts and 1,170 before the next, far from either limit.

.. list-table:: Reports of the model for ``multicell_40``
   :header-rows: 1

   * - Entry
     - 40 cycles a sample
     - 36 cycles a sample
   * - 0 (B)
     - 2,148
     - 2,148
   * - 1 (A)
     - 3,459
     - 5,507
   * - 2 (A)
     - 4,769
     - none, its burst at 8,864 is beyond the run
   * - 3 (C)
     - 7,144
     - none

The grade's runs
----------------

The grade's sign-off bench (``designs/livorno_cs153.json`` and ``designs/cs_antenna153.json``) has twelve runs, each
with ``+cycles_per_sample=40``, to which sign-off adds ``+period_ns=6.51``. ``tap`` and the new ``track_loop`` share
a run, so that the list stays within twelve.

.. list-table:: Run bench15-cs_antenna153 (sign-off bench check, partition's configuration)
   :header-rows: 1

   * - Run
     - Result
     - Simulator CPU
   * - ``test=workload,cycles_per_sample=40``
     - PASS
     - 4.8 s
   * - ``test=multicell,cycles_per_sample=40``
     - PASS
     - 9.4 s
   * - ``test=skew+lanes,cycles_per_sample=40``
     - PASS
     - 3.4 s
   * - ``test=aligned,cycles_per_sample=40``
     - PASS
     - 3.9 s
   * - ``test=track,cycles_per_sample=40``
     - PASS
     - 10.3 s
   * - ``test=tap+track_loop,cycles_per_sample=40``
     - PASS
     - 5.4 s
   * - ``test=registers+resets,cycles_per_sample=40``
     - PASS
     - 2.7 s
   * - ``test=track_off,cycles_per_sample=40``
     - PASS
     - 9.1 s
   * - ``test=track_switch,cycles_per_sample=40``
     - PASS
     - 7.1 s
   * - ``test=track_mbist,cycles_per_sample=40``
     - PASS
     - 5.0 s
   * - ``test=restart+restart_phases,cycles_per_sample=40``
     - PASS
     - 4.2 s
   * - ``test=track_off_wait+track_mbist_job,cycles_per_sample=40``
     - PASS
     - 5.9 s

The runs took 71 s in all at the partition and 73 s at the top, where sign-off's note asks for 40 s. The locked
bench at 138.24 MHz took 79 s with the same note. Lines from the runs:

.. code-block:: text

   test=multicell,cycles_per_sample=40
   case multicell_40: 2048 loop samples, 7650 run, 4 cells, window 1616, threshold 508
   874.765 us: report 0: kind 01 pci 218 pos 2148 frac 0 freq -4944 quality 20
   1216.149 us: report 1: kind 01 pci 94 pos 3459 frac -2 freq 5735 quality 21
   1557.273 us: report 2: kind 01 pci 94 pos 4769 frac -1 freq 5150 quality 20
   2175.723 us: report 3: kind 01 pci 318 pos 7144 frac 0 freq 13796 quality 13
   test=tap+track_loop,cycles_per_sample=40
   lock on pci 142 at 2108, its first tracking job at 4156
   tracked burst 0: report 88e00103c1e1a514, fcw_word 7ffb41
   tracked burst 1: report 88e00183c1e1ab94, fcw_word 7ffa4f
   tracked burst 2: report 88e00203c1e1a194, fcw_word 7ff95b
   test=workload,cycles_per_sample=40
   MBIST before the search: done seen 5140 core cycles after the start
   BUSY_MAX 440 cycles, LANES 14
   FIGURE search_load_pct 78.57
   FIGURE peak_start_ns 496070
   FIGURE peak_end_ns 1116110

The tracking reports and control words agree with the model bit for bit, at the first comparison of either. The
search load is 440 / (40 x 14) = 78.6%, against 87.3% at 36 cycles a sample. The restart writes end 26 or 27 cycles
after their sample's valid at 40 cycles a sample, and 24 to 27 in the locked bench at 6.510 ns, against 17 to 19 at
7.233 ns. Both stay below the next valid at 40 and at 36 cycles.

The locked bench at 6.510 ns
----------------------------

Release 1.3's bench (``build/eco13/src/tb``) is an extra bench of both configurations, with its own twelve runs as
``designs/livorno_cs14.json`` lists them. Sign-off builds and runs it for the coverage and mutants checks, not for the
bench check. Run bench15-locked-1 built it against ``build/rel15/src/rtl`` as ``tb/README.rst`` shows and ran the
twelve runs with ``+period_ns=6.51``, four at a time. All twelve passed, and they passed again in the coverage and
mutants checks of both sign-off runs.

.. list-table:: Run bench15-locked-1
   :header-rows: 1

   * - Run
     - Result
     - Wall time
   * - ``test=workload``
     - PASS
     - 7.9 s
   * - ``test=multicell``
     - PASS
     - 14.4 s
   * - ``test=skew+lanes``
     - PASS
     - 5.4 s
   * - ``test=aligned``
     - PASS
     - 6.7 s
   * - ``test=track``
     - PASS
     - 16.6 s
   * - ``test=tap``
     - PASS
     - 0.2 s
   * - ``test=registers+resets``
     - PASS
     - 4.3 s
   * - ``test=track_off``
     - PASS
     - 14.8 s
   * - ``test=track_switch``
     - PASS
     - 11.3 s
   * - ``test=track_mbist``
     - PASS
     - 8.5 s
   * - ``test=restart+restart_phases``
     - PASS
     - 6.8 s
   * - ``test=track_off_wait+track_mbist_job``
     - PASS
     - 9.8 s

Coverage and mutants
--------------------

Runs bench15-cs_antenna153 and bench15-livorno_cs153 are sign-off's lock, design, bench, coverage and mutants checks
of the two configurations, with ``-j 4``. Both passed every one of them. Coverage and mutants take both benches: the
grade's twelve runs at 40 cycles a sample and the locked bench's twelve at 6.510 ns, all of which passed there too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Bar
   * - lines
     - 99.5% (749 of 753)
     - 98.6% (3,205 of 3,250)
     - 90%
   * - branches
     - 98.3% (176 of 179)
     - 97.2% (1,180 of 1,214)
     - 90%
   * - mutants, all
     - 27 of 30
     - 26 of 30
     - 26 of 30
   * - mutants, control
     - 17 of 20
     - 19 of 20
     - 14 of 20

The figures are release 1.4's but for one branch of the top: the ``else`` of ``end else if (!ack_p)`` in
``cs_apb_regs`` (line 221), an APB transfer that begins while the core's acknowledge of the one before is still high.
At 6.510 ns the core side lowers it sooner, and no run reaches it. The survivors are the ones that the testbench
document lists under Mutants that no port shows, drawn in the same places as in release 1.4:

.. code-block:: text

   partition, all:     lane 11's clock gate test enable stuck at 1; cs_history tag_tap and cs_metric rec_seq never reset
   partition, control: cs_history clear stuck at 0 for grid_p0; base_next[6] inverted; overrun never reset
   top, all:           cs_mbist_ctrl run_cycles[10] inverted; cs_peak above_insert metric bit 9 stuck at 1;
                       top engine drain_count bit 1 inverted; antenna 2's ring write_valid stuck at 1
   top, control:       cs_readback case match of S_P1B_READ inverted for frac

The top's 26 of 30 is exactly the bar, as it was in release 1.4.

Faults
------

Run bench15-faults-livorno_cs153 is sign-off's faults check of the top's configuration. It planted each fault of
``tests/faults`` in a copy of the project, ran ``make rel15-src`` and the grade's run that the fault names, and all five
failed as they must (the partition's configuration has no faults of its own):

.. list-table::
   :header-rows: 1

   * - Fault
     - Run that fails
     - First failing line
   * - ``forward_three_stages``
     - ``test=workload,cycles_per_sample=40``
     - ``fwd_out 160fbb31d4c50728d8d8debe197624f68f, expected cd14f72c10e6aa8c2287ae4fdfa0ca7538``
   * - ``tap_reset_sync``
     - ``test=tap+track_loop,cycles_per_sample=40``
     - ``tdo_en 0 in TAP state SHIFT_DR``
   * - ``slot_35_cycles``
     - ``test=aligned,cycles_per_sample=40``
     - ``MISS_COUNT0 after the valid lost in reset: read 00000000 at 040, expected 00000001``
   * - ``mbist_skip_sram``
     - ``test=track,cycles_per_sample=40``
     - ``MBIST from APB: MBIST_RESULT 00010002, expected done with no fail bit``
   * - ``candidate_overwrite``
     - ``test=aligned,cycles_per_sample=40``
     - ``CAND_0 word 0 changed from 0000132c to 00000e74 before every entry was reported``

In ``slot_35_cycles`` antenna 0's second valid, 30 cycles after the slot that antennas 1 to 3 opened, still joins
that slot at 40 cycles a sample, as it does at 36.

Each new check, seen failing
----------------------------

Each check that the patch adds was run once on a bad input (run bench15-bad-1), with the patched bench built against
release 1.4's RTL and the cases in scratch folders under ``build/bench15/bad``, pointed at with ``+case_root``. The
strobe gap and the number of bursts needed a bad RTL instead, a scratch copy of ``cs_track`` whose next prediction adds
10 or 100 samples (run bench15-bad-2):

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Failing lines
   * - case rate
     - ``multicell`` at 40 cycles a sample (``+case_suffix=``), and ``multicell_40`` at 36 (``+case_suffix=_40``)
     - ``case multicell was generated for 36 cycles a sample, the bench runs at 40``; at 36 also the reports (below)
   * - reports of the shorter step
     - ``multicell_40`` with the model's results formed at 36 cycles a sample and word 22 set to 40, played at 40
     - ``4 reports, model 2``, ``report 1 is 45e000d83f0b3395, model 45e001583f0b3395``, ``CELL_COUNT 4, expected 2``
   * - the same, the other way
     - ``multicell_40`` played at 36 cycles a sample
     - ``2 reports, model 4``, ``report 1 is 45e001583f0b3395, model 45e000d83f0b3395`` (A's burst at 5,507
       instead of 3,459)
   * - a model report
     - report 1 of ``multicell_40`` with bit 28 flipped
     - ``report 1 is 45e000d83f0b3395, model 45e000d82f0b3395``
   * - slot rule at 40 cycles a sample
     - ``skew_40`` with antenna 2 at cycle 18, past the slot
     - ``MISS_COUNT2 1350, expected 1``, the other three 1,349 instead of 0, and no copy
   * - ``track_loop``: no expectation
     - the track case at 36 cycles a sample
     - ``case track holds no tracking expectation (0 bursts)``
   * - ``track_loop``: lock, report, control word, residual
     - ``track_40`` with one bit flipped in each of the lock's report, tracking report 0, the second control word and
       the last residual
     - ``report of the lock is 48e00083c1e16893, model 48e00083c1e16892``, ``tracking report 0 is 88e00103c1e1a514,
       model 88e00103d1e1a514``, ``fcw_word 7ffa4f at strobe 1 after the lock, model 7ffa4e``, ``RESIDUAL -20 after
       the last measured burst, model -19``
   * - ``track_loop``: strobe gap
     - the tracker 10 samples late at every burst
     - ``fcw_strobe 1 after the lock came 2058 samples after the one before``
   * - ``track_loop``: number of bursts
     - the tracker 100 samples late at every burst
     - ``2 reports and 2 fcw strobes after the lock by sample 8952, model 3 of each``

What is not checked
-------------------

* The check that no burst is skipped in ``track_loop`` was not seen to fail. The track case leaves no way to make a
  tracking request late from the ports.
* ``multicell_40`` has two entries near the step's limits, with 41 samples (1,640 cycles) on either side. A step
  that grows or shrinks by more than that fails the run, as ``multicell`` does at 36 with 4,000 more cycles.
* The other grade cases play the 36-cycle signals. Apart from ``multicell_40`` no case places a capture where the
  rate decides, and only the first three tracking bursts of one lock are compared with the model. Tracking while the
  search shares the bursts is not modelled.
* ``track_loop`` runs after ``tap`` in one simulation, so a failure of the TAP that hangs the core hides it.
* The locked bench at 6.510 ns counts for coverage and mutants but not for the bench check, as sign-off runs an
  extra bench. Its twelve runs were run by hand and within those checks.
* The wait, drain and time-limit counts that the patch leaves in cycles were checked only in that the runs pass at
  40 cycles a sample; none of them was made to expire.
