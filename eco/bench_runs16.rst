Bench runs of the corrected RTL
===============================

The corrected RTL is release 1.4's with the grade's patch ``eco/rtl15.patch``, which changes six files
(``cs_apb_regs``, ``cs_chan_est``, ``cs_fine_timing``, ``cs_mbist_ctrl``, ``cs_peak`` and ``cs_readback``). The runs
up to the section Each test against the faulty RTL used the patch text with SHA-256
``0109a8e308ade41b28806ac4415771c76a6e7ac9d146fd67320c75a82e575caf``, whose fine timing takes the larger neighbour
over the peak. The runs from the section The cosited test on used the patch text with SHA-256
``2eb432c1ab7bb83a12af012ec5645cb643c85ce6cffe1feba844752907e1833c``, whose fine timing takes the difference of the
two neighbours, as item A gives it. The patch makes five corrections:

.. list-table::
   :header-rows: 1

   * - Item
     - Unit
     - Correction
   * - A
     - ``cs_fine_timing``, pass 1 of ``cs_readback``
     - the fraction is the largest q of 1 to 8 with ``1024 |m_plus - m_minus| >= C_q m0``, signed by the larger
       neighbour, in place of the three-point quotient
   * - B
     - ``cs_chan_est``
     - one channel value for each group of eight elements, the mean of Y d(n), written once per group
   * - C
     - ``cs_readback``
     - a tracking request answered with a skip does not count as the tracker's turn
   * - D
     - ``cs_mbist_ctrl``
     - a TAP start held through a core reset is acknowledged after it and runs nothing
   * - E
     - ``cs_apb_regs``
     - the held request fields and the held response have no reset from the other side's domain

The grade's bench gains one test for each item in ``eco/tb16.patch``, which applies after ``eco/tb15.patch``, and
``cosited`` for item A with other cells of a site present. Its tests and their checks are listed in the testbench
document (section Tests of the corrected RTL).

The model and the cases
-----------------------

``model/search.py`` and ``model/secondary.py`` follow items A and B. Pass 1 uses the fine timing of the candidate list
on its metrics, with the fraction still 0 when ``j*`` is 0 or 8. The channel estimate sums the bins of each group,
rounds by ``sh + 3`` and writes word ``64 a + g`` with the value in both halves. Words 16 to 63 of each antenna hold
the March test's last background (0x55555555 at even words, 0xAAAAAAAA at odd ones), since the bench runs MBIST
before each search whose buffers it reads. The combining takes element ``n``'s value from its group and 0 for element 127. ``model/chain.py`` takes
3 cycles off the step when pass 1's fraction is found after its first test (``j*`` at 0 or 8, equal neighbours or the
clamp), as the secondary step section of the specification gives it (Cycle count). Item C changes no model
result, because the whole-chain model follows tracking only from a lock with the search off, where no candidate waits
for a burst, so neither ``model/chain.py`` nor ``model/track.py`` chooses between the two.

All sixteen cases were written again with the commands that their headers record:

.. code-block:: sh

   model/ssb_gen.py
   model/ssb_gen.py aligned
   model/ssb_gen.py track
   model/ssb_gen.py --cycles-per-sample 40

Every ``samples.hex`` came out byte for byte as before, and so did the first line of every ``case.hex``. The shorter
step moves no capture in any case, since none lies within a sample of the 64-sample lead. In every
report the PCI, position and frequency stayed as they were. The words that changed are these:

.. list-table::
   :header-rows: 1

   * - Cases (36 and 40 cycles a sample alike)
     - Changed words
   * - ``skew``, ``restart``
     - CAND word 2 of entry 0 (frac)
   * - ``tie``, ``lanes``
     - CAND word 2 of every entry
   * - ``workload``, ``multicell``, ``aligned``
     - CAND word 2, the frac of every report, the quality of ``aligned``'s second report (16 to 15), 127 FFT words
       (U) and all 256 channel words
   * - ``track``
     - CAND word 2, the frac of the three reports, the FFT and channel images, and in ``track_40`` the frac of the
       three tracking reports

With fine timing taken from the difference of the two neighbours (search section of the specification, Fine
timing), every case was written again with the same commands, and ``cosited`` was added. Again every ``samples.hex``
stayed as it was, and the only words that changed are frac fields: CAND word 2 of one to four entries in every case
but ``fraction`` and ``track``, and the frac of reports in ``workload`` (2), ``multicell`` (3, and 2 at 40 cycles),
``aligned`` (1), ``cotimed`` (3), ``fraction`` (1) and ``sharing`` (14). No capture, PCI, position, frequency or
buffer image moved. The three fine timing files that release 1.3's bench reads (``lanes/mirror_frac.hex``,
``restart/restart_frac.hex`` and ``restart/restart_report.hex``) come from ``model/ssb_gen.py`` with the lanes and
restart cases.

Three new cases at each rate serve the new tests. The testbench document gives their cells (section Test signals).
Seed 299 of ``cotimed`` is one for which the element-by-element estimate reports PCI 260 as 815, as the faulty RTL
does. The amplitudes of ``sharing`` (170 to 110) are taken as ratios with the loop at an RMS of 1,000, because in
LSB, or at the usual RMS of 600, the fourth cell's combined peak (72 and 1,906) stays below THRESHOLD 3000 and the
list would hold three cells.

Each test against the faulty RTL
--------------------------------

Run bench16-faulty-1 ran each new test on release 1.4's RTL, and run bench16-corrected-1 on the corrected one, at 40
cycles a sample. Each fails on the first and passes on the second. Lines from the logs:

.. list-table::
   :header-rows: 1

   * - Test
     - Faulty RTL
     - Corrected RTL
   * - ``cotimed`` (B)
     - ``report 1 (pci 815 pos 5096 frac 0 freq -173) matches no cell of case cotimed_40``, ``pci 260 never
       reported``, and the reports and fracs against the model
     - reports of PCI 148, 260 and 36 at 3,048, 5,096 and 7,144, equal to the model's
   * - ``fraction`` (A)
     - ``copy 0: CAND_0 at pos 600 frac 0 is 4/16 from pci 181, which lies at 9596/16``, the same for the second
       cell at -4/16, and both reports matching no cell at 2/16
     - ``report 0: kind 01 pci 181 pos 2648 frac -4`` and ``report 1: kind 01 pci 923 pos 5996 frac 4``, both
       copies within 2/16
   * - ``sharing`` (C)
     - ``fcw_strobe 3 came 6 bursts (12287 samples) after the one before while candidates waited``, four strobes in
       36,864 samples and three gaps with candidates waiting
     - ``8 fcw strobes in 36864 samples, 7 gaps with candidates waiting, the longest 2 bursts``
   * - ``mbist_reset`` (D)
     - ``TAP start 0 during rst_n, released 273 ns after the update: MBIST_RESULT 00010000, busy or done in 108
       reads after the reset``, the TAP's MBIST_STATUS showing done, and ``SRAM word at ffc changed from 00000000 to
       aaaaaaaa``; every one of the eight trials runs MBIST
     - ``TAP start 3 updated 0.089 ns before rst_n: nothing ran`` for all eight, then the TAP start passes
   * - ``crossing`` (E)
     - ``APB request fields 0110000ca3ff changed to 000000000000 before the core side copied them`` (``presetn``) and
       ``core response 000000000 changed to 000000001 while the APB side waited for it`` (``rst_n``)
     - ``160 resets across APB transfers, 2080 requests and 2064 responses followed by the crossing checker``

In the faulty RTL each item's own check fails, and ``cotimed``, ``fraction`` and ``sharing`` also fail the model's
fracs, since those cases hold the corrected fine timing. These two runs had the crossing checker compiled into the
bench, where it also failed the faulty RTL in the ``resets`` test, whose ``rst_n`` sweeps meet a held response. The
checker now runs only in ``make check-crossing-153`` (What is not checked, below).

The cosited test
----------------

Three cells of one site with their PSS on the same whole sample are the case that item A must read right with other
cells present. The other two cells lay a floor of a few percent of the peak under both neighbours of each cell's
peak. Fine timing from the larger neighbour reads that floor as an offset, while in the difference of the two
neighbours the common part cancels and only the part in which the floors differ remains.

The case ``cosited`` (``cosited_40`` at 40 cycles a sample) holds PCI 126, 238 and 350, one on each N_ID2, all at
sample 1,000 and -14,632 Hz, with amplitudes 150, 130 and 110, a random gain for each cell on each antenna and noise
of 30 LSB. It plays for seven burst periods with WINDOW 2,000 and THRESHOLD 3,000. The test makes the checks of every
search run (the truth within one sample, the candidate list against the cells, and the first copy, the reports and the
counters against the model), and then holds every report to its cell's timing within 2/16 of a sample
(``FRACTION_TOLERANCE`` of ``fraction``), taken over the cell's repetition. The copy's fractions are held to the model
only. The specification gives the list's fine timing a coarser accuracy with other cells of a site present, and the
model reads 0, -3 and +4 there.

Run bench16-cosited-1 built the grade's bench with the test against the RTL of each patch text and ran ``+test=cosited
+cycles_per_sample=40``. The test fails with the larger neighbour and passes with the difference:

.. list-table::
   :header-rows: 1

   * -
     - Larger neighbour (``0109a8e3``)
     - Difference (``2eb432c1``)
   * - Result
     - BENCH FAIL, 9 errors
     - BENCH PASS
   * - Report fracs (PCI 126, 238, 350, 126, 238)
     - +1, -2, +3, +1, -2
     - 0, 0, 0, 0, 0
   * - Copy fracs (PCI 126, 238, 350)
     - +2, -4, +5
     - 0, -3, +4, the model's
   * - CPU
     - 25.4 s
     - 26.4 s

Lines from the run against the larger neighbour:

.. code-block:: text

   2175.723 us: report 2: kind 01 pci 350 pos 7144 frac 3 freq -14493 quality 16
   ERROR at 4257.146 us: CAND_0: metric 5495 pos 1000 word2 80000044, model metric 5495 pos 1000 word2 80000004
   ERROR at 4258.390 us: report 2 is 55e001be81e3b190, model 55e001be8063b190
   ERROR at 4258.810 us: report 2: pci 350 at pos 7144 frac 3 is 3/16 from the cell, which lies at 16000/16
   BENCH FAIL

The three copy entries and the five reports differ from the model, and the report of PCI 350 lies 3/16 from its
cell. The reports of PCI 126 and 238 (+1/16 and -2/16) stay within the tolerance. Against the difference every report
gives frac 0:

.. code-block:: text

   2175.723 us: report 2: kind 01 pci 350 pos 7144 frac 0 freq -14493 quality 16
   LIST_DROP_COUNT 5
   CELL_COUNT 5
   BENCH PASS

The search lists the three cells in one copy, and the step takes them in the bursts at 3,048, 5,096 and 7,144 and then
PCI 126 and 238 once more. The test also passed at 36 cycles a sample (``cosited``, 20.1 s), and the simulator
(``tools/README.rst``) with seed 1 gave the same failing report line against the larger neighbour and passed
``mbist_reset+registers+resets+crossing+cosited`` against the difference. With the third cell's truth set to PCI 351 in a scratch copy of ``cosited_40``
(``+case_root``), the report check fails ``report 2: pci 350 is no cell of case cosited_40``, besides the truth checks.

The test runs last in ``mbist_reset+registers+resets+crossing+cosited``, which was the shortest of the twelve runs
(7.7 s in run bench16-corrected-1). With it the run takes 32.9 s of CPU, and 30.8 s in the simulator with its build.

The grade's runs
----------------

The twelve runs of ``designs/livorno_cs153.json`` and ``designs/cs_antenna153.json`` carry the new tests after
those of five runs. Run bench16-corrected-2 built the grade's bench (``tb/`` with the four patches) with Verilator as
the testbench document shows, against the corrected RTL with the difference, and ran the twelve with
``+period_ns=6.51``, two at a time, with the cases that ``model/ssb_gen.py`` writes for that fine timing. Run
bench16-mutants-1 built the same bench against ``build/rel15/src`` and ran the twelve exactly as the plusargs of
``designs/livorno_cs153.json`` give them, four at a time, so the clock took the 6.510 ns that 40 cycles a sample
implies. All twelve passed in both. The last columns are those of run bench16-corrected-1 and of release 1.4's RTL
(run bench16-faulty-1), before ``cosited``.

.. list-table::
   :header-rows: 1

   * - Run
     - bench16-mutants-1
     - CPU
     - bench16-corrected-2
     - CPU
     - CPU, bench16-corrected-1
     - Faulty RTL
   * - ``test=workload``
     - PASS
     - 11.5 s
     - PASS
     - 10.5 s
     - 13.3 s
     - FAIL
   * - ``test=multicell``
     - PASS
     - 19.3 s
     - PASS
     - 21.3 s
     - 22.6 s
     - FAIL
   * - ``test=skew+lanes+cotimed``
     - PASS
     - 27.4 s
     - PASS
     - 21.7 s
     - 19.4 s
     - FAIL
   * - ``test=aligned+fraction``
     - PASS
     - 22.5 s
     - PASS
     - 20.6 s
     - 18.3 s
     - FAIL
   * - ``test=track``
     - PASS
     - 23.9 s
     - PASS
     - 22.1 s
     - 21.0 s
     - PASS
   * - ``test=tap+track_loop``
     - PASS
     - 14.5 s
     - PASS
     - 13.3 s
     - 16.0 s
     - FAIL
   * - ``test=mbist_reset+registers+resets+crossing+cosited``
     - PASS
     - 32.6 s
     - PASS
     - 32.9 s
     - 7.7 s
     - FAIL
   * - ``test=track_off``
     - PASS
     - 18.8 s
     - PASS
     - 20.8 s
     - 17.7 s
     - FAIL
   * - ``test=track_switch``
     - PASS
     - 16.9 s
     - PASS
     - 12.1 s
     - 17.6 s
     - FAIL
   * - ``test=track_mbist``
     - PASS
     - 15.0 s
     - PASS
     - 12.2 s
     - 10.5 s
     - FAIL
   * - ``test=restart+restart_phases+sharing``
     - PASS
     - 82.5 s
     - PASS
     - 59.3 s
     - 61.3 s
     - FAIL
   * - ``test=track_off_wait+track_mbist_job``
     - PASS
     - 17.2 s
     - PASS
     - 12.9 s
     - 15.3 s
     - PASS

Each run is given with ``+cycles_per_sample=40``. The faulty RTL (run bench16-faulty-1) fails ten of them on the
corrected fine timing that the cases hold, and ``workload`` also on 192 channel words, for example ``CHAN_BUF word 16
is e00efadf, 55555555 before the search: the step wrote outside the group words``. Lines of the corrected runs:

.. code-block:: text

   test=skew+lanes+cotimed,cycles_per_sample=40
   case cotimed_40: 2048 loop samples, 8450 run, 3 cells, window 2000, threshold 3000
   2865.666 us: report 1: kind 01 pci 260 pos 5096 frac 0 freq -173 quality 17
   test=mbist_reset+registers+resets+crossing+cosited,cycles_per_sample=40
   case cosited_40: 2048 loop samples, 14336 run, 3 cells, window 2000, threshold 3000
   3543.162 us: report 2: kind 01 pci 350 pos 7144 frac 0 freq -14493 quality 16
   test=restart+restart_phases+sharing,cycles_per_sample=40
   978.508 us: report 0: kind 01 pci 873 pos 2548 frac 3 freq 154 quality 19
   8 fcw strobes in 36864 samples, 7 gaps with candidates waiting, the longest 2 bursts
   test=workload,cycles_per_sample=40
   MBIST before the search: done seen 5140 core cycles after the start
   FIGURE search_load_pct 78.57

The CPU times come from the machine of these runs, which takes 2.0 to 2.8 times the figures that Testbench runs of the
153.6 MHz grade gives for the same runs (``track`` 22.1 s against 10.3 s, ``workload`` 10.5 s against 4.8 s). The
sharing test takes about 50 s of its run, since it plays 18 burst periods (36,864 samples). So
``restart+restart_phases+sharing`` is over 40 s on this machine, and at that record's rate it would take about 25 s.
The twelve runs took 302 s of CPU together in run bench16-mutants-1, 260 s in run bench16-corrected-2 and 241 s
in run bench16-corrected-1. ``restart+restart_phases+sharing`` took 82.5 s in run bench16-mutants-1, and the
other eleven stayed within 33 s.

The team's simulator (``tools/README.rst``) ran the same twelve runs with seed 1 (run bench16-sim-1), and all twelve
passed. The five new tests also failed there on the faulty RTL with the same first lines, apart from the random
timings of ``mbist_reset`` and ``crossing``.

At 36 cycles a sample the grade's bench reads ``cotimed``, ``fraction`` and ``sharing``, and all five new tests passed
on the corrected RTL there too (run bench16-corrected-36).

The locked bench
----------------

Release 1.3's bench (``tb/`` with ``eco/tb.patch`` and ``eco/tb13.patch``) is the extra bench of the grade top's
sign-off, with its twelve runs at 36 cycles a sample and 6.510 ns, and ``make locked-bench-153`` runs it alone on the
RTL and the netlists. It reads the fine timing fractions of its mirrored search (``MIRROR_FRAC``) and of its restart
(``RESTART_FRAC``), and the restart's first report (``RESTART_REPORT``), from the files that ``model/ssb_gen.py``
writes beside the lanes and restart cases, so those runs follow the model's fine timing.

Run bench16-locked-2 built it with Verilator from ``build/eco13/src/tb`` against the corrected RTL with the
difference and ran the twelve runs of ``designs/livorno_cs153_locked.json`` with ``+period_ns=6.51``, four at a
time. All twelve passed, 134 s of CPU together:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - CPU
   * - ``test=workload``
     - PASS
     - 9.8 s
   * - ``test=multicell``
     - PASS
     - 22.5 s
   * - ``test=skew+lanes``
     - PASS
     - 6.1 s
   * - ``test=aligned``
     - PASS
     - 10.1 s
   * - ``test=track``
     - PASS
     - 19.0 s
   * - ``test=tap``
     - PASS
     - 0.4 s
   * - ``test=registers+resets``
     - PASS
     - 3.7 s
   * - ``test=track_off``
     - PASS
     - 17.5 s
   * - ``test=track_switch``
     - PASS
     - 11.4 s
   * - ``test=track_mbist``
     - PASS
     - 11.2 s
   * - ``test=restart+restart_phases``
     - PASS
     - 8.8 s
   * - ``test=track_off_wait+track_mbist_job``
     - PASS
     - 13.0 s

Run locked-p153-2 at the partition, with those fractions held as tables in the bench, failed ``skew+lanes``
(``mirrored CAND_0: metric 212 pos 66 word2 800003a8, model metric 212 pos 66 seq 0 hyp 2 frac 0``) and
``restart+restart_phases`` (``restart before the sequence-1 records: CAND_0 metric 7621 pos 500 word2 80000088, model
... frac 0``). Both pass against the files above. An earlier run of the same bench (bench16-locked-1) also failed
``workload`` on CHAN_BUF words 16 to 63, which the step does not write and which the model then held at 0. The model
holds them at the March test's background, and ``workload`` passes. The netlist runs of ``make locked-bench-153``
were not part of run bench16-locked-2.

Each new check, seen failing
----------------------------

Run bench16-bad-1 gave bad inputs to the new and changed checks, on the corrected RTL, with cases in scratch folders
(``+case_root``) or a scratch copy of the bench:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Failing line
   * - channel words of the model
     - ``workload_40`` with one bit of channel word 3 flipped
     - ``CHAN_BUF word 3 is e104e104, model e114e104``
   * - one copy for each cell (``fraction``)
     - ``fraction_40`` with the run cut to 3,900 samples
     - ``1 copies, expected one for each of the 2 cells``
   * - the TAP's request dropped (``mbist_reset``)
     - the request read while ``rst_n`` is still low
     - ``bad input: the TAP still holds its MBIST request in rst_n``
   * - only the addressed register (``crossing``)
     - each access sent to the next register of the list
     - ``presetn at core cycle 5 of a write of 024: 028 reads 0000000b, held 003ba5df``, and for reads ``read
       000000c8, expected 00003481``

Survivors of the top's mutant check
-----------------------------------

Sign-off's mutant check of the grade's top, with the twelve runs above, caught 26 of 30 mutants. We read the four
that survived against the RTL and the specification, and none of them can be caught by a check of what the
specification states, so the bench has no new test for them and the runs stay as they are. For each one we looked at
every port that the bench sees: the report port, ``fcw_word`` and ``fcw_strobe``, the registers over APB (STATUS,
MBIST_RESULT, the counters, the CAND_i words, FFT_BUF, CHAN_BUF and RESULT_BUF), the TAP with MBIST_STATUS and the
``bsr_`` controls, and the forward bus. Line numbers are those of ``build/rel15/src/rtl``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Verdict
     - Reason
   * - A, bit 10 of ``run_cycles`` inverted at the flop (``cs_mbist_ctrl``, line 145)
     - equivalent
     - The counter is read only by the compare with the 8,191-cycle limit. From the start's 0, the value seen in cycle
       k of a run is k for odd k and k with bit 10 flipped for even k, because adding 1 to an even value carries
       nothing into bit 10. The compare therefore holds in cycle 8,191, as in the RTL, and in no other cycle. A model
       of the counter over two wraps of its 13 bits found no cycle in which the compare differs.
   * - B, bit 9 of the new metric set in ``above_insert`` (``cs_peak``, line 544)
     - equivalent
     - The compare is used only when positions are listed in two consecutive cycles. Records of one sequence come in
       consecutive cycles, but a listed position exceeds the two before it and is not below the two after it, so
       listed positions of one sequence lie at least three apart. The last record of one sequence and the first of
       the next are 129 cycles apart, and the records of two batches at least 145 (specification, section Metric
       stream).
   * - C, bit 1 of ``drain_count`` inverted after the last element, in the top engine (``cs_mbist``, line 108)
     - no port shows it with working SRAMs
     - The top engine starts its drain at 2 and raises done 5,121 cycles after the start instead of 5,123. The
       partitions' done comes through the pin and status registers, so it still ends the run and MBIST busy stays
       5,137 cycles. The controller then stores the top engine's fail bits before the compares of the last two reads
       (words 254 and 255 in the last element of the checkerboard pass), so a fault that only those two reads see
       passes. The bench cannot make an SRAM fail from the ports.
   * - D, ``write_valid`` stuck at 1 in antenna 2's ring (``cs_ring``, line 35)
     - no check of the specification shows it
     - While it is not frozen, the ring writes the last strobed sample again at its own index. That changes a word
       only after a release or an MBIST run whose last sample came while writes were off, and the word then holds
       the true sample where the RTL keeps an older one. The step reads samples Q - 4 to Q + 405, and Q lies at
       least 64 samples after the count at the take, less the drift correction. So the step reads that word only
       when the correction reaches 60 samples, which needs ``E |h|`` of at least 5,950 times CARRIER (E and h as in
       the specification's burst prediction). The RTL's ring then also holds older words in that range, so neither
       ring holds the samples that the specification gives. A correction of 520 samples or more brings the arm after
       its sample, which freezes the mutant's ring at once, but the step still waits for the other three rings, which
       freeze only when the count comes round, 2^24 samples later.

Run bench16-mutants-probe-1 built the bench against a scratch copy of the RTL with counters beside ``above_insert``,
each ring and the MBIST controller, which drive nothing in the design, and ran the twelve runs. All twelve passed.
Of 2,418 listed positions none followed another in the next cycle, although bit 9 would have turned the compare in
2,081 cycles of an insertion. Every ring wrote 5 to 180 words again in a run, after releases and MBIST runs, the
step read none of them before a new sample replaced it, and no arm came after its sample. In all 13 MBIST runs the
top engine finished three cycles before the last partition, which the mutant's two cycles only widen:

.. code-block:: text

   PROBE_B livorno_cs_tb.dut.u_peak: 2012 listings, 0 in consecutive cycles, 1912 insertion cycles where bit 9 flips the compare
   PROBE_D livorno_cs_tb.dut.u_antenna2.u_ring: 180 words written again, 0 reads of them, 0 late freezes
   PROBE_C at 33875000: top engine ended at run cycle 5124, last partition at 5127, fail 000

The first line is from ``restart+restart_phases+sharing``, the second from
``mbist_reset+registers+resets+crossing+cosited`` and the third from ``workload``.

Run bench16-mutants-engine-1 ran ``cs_mbist`` with three SRAMs in a scratch unit bench that stores the fail bits as
the controller does, and read one bit wrong in one of the last three of the 2,560 reads. The RTL stores the fail bit
in every case. With C applied the store misses the last two reads:

.. list-table::
   :header-rows: 1

   * - Wrong read
     - RTL: done, stored fail bits
     - C applied: done, stored fail bits
   * - 2,558 (word 253)
     - 5,123, ``010``
     - 5,121, ``010``
   * - 2,559 (word 254)
     - 5,123, ``010``
     - 5,121, ``000``
   * - 2,560 (word 255)
     - 5,123, ``010``
     - 5,121, ``000``

Run bench16-mutants-hand-1 applied all four mutants by hand to another scratch copy of the RTL (D only in
``u_antenna2``, through a parameter of the copy) and ran the twelve runs. All twelve passed, as in sign-off.

Commands
--------

``make rel15-src`` writes the corrected RTL and the grade's bench to ``build/rel15/src``. The bench is built as the
testbench document shows, with the RTL and bench files from there, and each run adds ``+period_ns=6.51``:

.. code-block:: sh

   make rel15-src
   K=$PDK_ROOT/ihp-sg13g2/libs.ref
   R=build/rel15/src/rtl
   T=build/rel15/src/tb
   verilator --binary --timing -Wno-fatal -DFUNCTIONAL --top-module livorno_cs_tb -Mdir build/bench16/obj \
     $R/cs_pkg.sv $(ls $R/*.sv | grep -v cs_pkg) \
     $K/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
     $K/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
     $K/sg13g2_stdcell/verilog/sg13g2_stdcell.v $K/sg13g2_stdcell/verilog/sg13g2_udp.v \
     $T/cs_tb_forward.sv $T/cs_tb_report_sink.sv $T/livorno_cs_tb.sv
   build/bench16/obj/Vlivorno_cs_tb +test=restart+restart_phases+sharing +cycles_per_sample=40 +period_ns=6.51

The faulty runs take ``build/rel14/src/rtl`` in place of ``R``, and the runs against the larger neighbour the RTL
that release 1.4's takes from the patch text with SHA-256 ``0109a8e3...``. The locked bench takes
``build/eco13/src/tb`` in place of ``T`` with the runs of ``designs/livorno_cs153_locked.json``. The simulator runs
use the same files through the ``simulate`` macro of ``tools/tools.mk`` with seed 1.

What is not checked
-------------------

* The crossing checker reads ``cs_apb_regs`` from inside the design, which sign-off's design check refuses in a
  bench, so it runs only in the own check ``make check-crossing-153`` (``tests/crossing``): on the mended RTL 160
  resets, 2,074 requests and 2,051 responses followed, BENCH PASS (run crossing-153-1), and on release 1.4's RTL
  ``APB request fields 017000002a9f changed to 000000000000 before the core side copied them``, BENCH FAIL. A build
  without the checker and with ``+crossing_checker`` fails ``the crossing checker followed no transfer: it is not
  bound``. Sign-off's runs of ``crossing``, and its gate-level runs, check only the registers.
* The SRAM words of ``mbist_reset`` are sharp only while no March test has run, so only its first trial shows a run
  by them. The other seven rely on MBIST_RESULT, STATUS and the TAP's MBIST_STATUS.
* ``sharing`` compares only its first copy with the model, which does not share bursts. Its gap check allows two
  bursts and needs at least four gaps with candidates waiting.
* With item A a cell on a whole sample can read a few sixteenths off, because its two neighbours are not exactly
  equal as they are for a lone ``sinc^2`` lobe: the cells at 150.0 of ``workload`` and ``tie`` read +2/16 and -1/16,
  the cell at 500.0 of ``restart`` +2/16, within the one-sample tolerance of the truth checks. ``fraction`` reads its
  cells at -0.24 and +0.24 of a sample as -3/16 and +4/16 in its reports, and ``track``'s cell at 60.25, whose
  antennas add delays of up to 0.3 of a sample, reads 60.69.
* ``cosited`` holds the copy's fractions to the model only, not to the cells' timing. Its cells lie on one whole
  sample with floors that differ by a few percent of the peak. No case plays cells of a site between samples, or
  floors that differ by more than the 1.5% for which the specification bounds the reading.
* No bench run makes an SRAM fail, so the top engine's last two compares (mutant C) are not checked. A test would
  need a fault inside an SRAM, which the ports cannot set. The own MBIST check's self-test holds one output bit of
  one SRAM for the whole run, which the first reads already catch.
* ``restart+restart_phases+sharing`` takes 59 s to 83 s of CPU on the machine of these runs (bench16-corrected-2,
  bench16-mutants-1), over sign-off's 40 s.
