Bench runs of the corrected RTL
===============================

The corrected RTL is release 1.4's with the grade's patch ``eco/rtl15.patch``, which changes six files
(``cs_apb_regs``, ``cs_chan_est``, ``cs_fine_timing``, ``cs_mbist_ctrl``, ``cs_peak`` and ``cs_readback``). The runs
below used the patch text with SHA-256 ``0109a8e308ade41b28806ac4415771c76a6e7ac9d146fd67320c75a82e575caf``. It makes
five corrections:

.. list-table::
   :header-rows: 1

   * - Item
     - Unit
     - Correction
   * - A
     - ``cs_fine_timing``, pass 1 of ``cs_readback``
     - the fraction is the largest q of 1 to 8 with 1024 side >= C_q m0, signed by the larger neighbour, in place
       of the three-point quotient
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

The grade's bench gains one test for each item in ``eco/tb16.patch``, which applies after ``eco/tb15.patch``. Its
tests and their checks are listed in the testbench document (section Tests of the corrected RTL).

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

The grade's runs
----------------

The twelve runs of ``designs/livorno_cs153.json`` and ``designs/cs_antenna153.json`` carry the new tests after
those of four runs. Run bench16-corrected-1 built the grade's bench (``tb/`` with the four patches) with Verilator as
the testbench document shows, against the corrected RTL, and ran the twelve with ``+period_ns=6.51``, three at a time.

.. list-table::
   :header-rows: 1

   * - Run
     - Corrected RTL
     - CPU
     - Faulty RTL
   * - ``test=workload``
     - PASS
     - 13.3 s
     - FAIL
   * - ``test=multicell``
     - PASS
     - 22.6 s
     - FAIL
   * - ``test=skew+lanes+cotimed``
     - PASS
     - 19.4 s
     - FAIL
   * - ``test=aligned+fraction``
     - PASS
     - 18.3 s
     - FAIL
   * - ``test=track``
     - PASS
     - 21.0 s
     - PASS
   * - ``test=tap+track_loop``
     - PASS
     - 16.0 s
     - FAIL
   * - ``test=mbist_reset+registers+resets+crossing``
     - PASS
     - 7.7 s
     - FAIL
   * - ``test=track_off``
     - PASS
     - 17.7 s
     - FAIL
   * - ``test=track_switch``
     - PASS
     - 17.6 s
     - FAIL
   * - ``test=track_mbist``
     - PASS
     - 10.5 s
     - FAIL
   * - ``test=restart+restart_phases+sharing``
     - PASS
     - 61.3 s
     - FAIL
   * - ``test=track_off_wait+track_mbist_job``
     - PASS
     - 15.3 s
     - PASS

Each run is given with ``+cycles_per_sample=40``. The faulty RTL (run bench16-faulty-1) fails ten of them on the
corrected fine timing that the cases hold, and ``workload`` also on 192 channel words, for example ``CHAN_BUF word 16
is e00efadf, 55555555 before the search: the step wrote outside the group words``. Lines of the corrected runs:

.. code-block:: text

   test=skew+lanes+cotimed,cycles_per_sample=40
   case cotimed_40: 2048 loop samples, 8450 run, 3 cells, window 2000, threshold 3000
   2865.666 us: report 1: kind 01 pci 260 pos 5096 frac 1 freq -173 quality 17
   test=restart+restart_phases+sharing,cycles_per_sample=40
   978.508 us: report 0: kind 01 pci 873 pos 2548 frac 4 freq 154 quality 19
   8 fcw strobes in 36864 samples, 7 gaps with candidates waiting, the longest 2 bursts
   test=workload,cycles_per_sample=40
   MBIST before the search: done seen 5140 core cycles after the start
   FIGURE search_load_pct 78.57

The CPU times come from the machine of these runs, which takes 2.0 to 2.8 times the figures that Testbench runs of the
153.6 MHz grade gives for the same runs (``track`` 21.0 s against 10.3 s, ``workload`` 13.3 s against 4.8 s). The
sharing test takes about 50 s of its run, since it plays 18 burst periods (36,864 samples). So
``restart+restart_phases+sharing`` is over 40 s on this machine, and at that record's rate it would take about 25 s.
The twelve runs took 241 s of CPU together.

The team's simulator (``tools/README.rst``) ran the same twelve runs with seed 1 (run bench16-sim-1), and all twelve
passed. The five new tests also failed there on the faulty RTL with the same first lines, apart from the random
timings of ``mbist_reset`` and ``crossing``.

At 36 cycles a sample the grade's bench reads ``cotimed``, ``fraction`` and ``sharing``, and all five new tests passed
on the corrected RTL there too (run bench16-corrected-36).

The locked bench
----------------

``make locked-bench-153`` runs release 1.3's bench alone (``tb/`` with ``eco/tb.patch`` and ``eco/tb13.patch``) as
sign-off's bench on the mended RTL, with its twelve runs at 36 cycles a sample and 6.510 ns, and with the cases as
written above. At the partition (run locked-p153-2) ten of its twelve runs pass, and two fail, each on a table of
fractions that the locked bench holds itself and that the mended fine timing changes:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Why
   * - ``test=skew+lanes``
     - FAIL
     - the mirrored search's ``MIRROR_FRAC`` table: ``mirrored CAND_0: metric 212 pos 66 word2 800003a8, model metric
       212 pos 66 seq 0 hyp 2 frac 0``
   * - ``test=restart+restart_phases``
     - FAIL
     - the ``RESTART_FRAC`` table and ``RESTART_REPORT``: ``restart before the sequence-1 records: CAND_0 metric 7621
       pos 500 word2 80000088, model ... frac 0``
   * - the other ten
     - PASS
     -

The grade's bench holds these tables formed again with the model. The two failures stay in the locked bench, whose
files are not changed, as listed misses, and the locked bench is no longer an extra bench of the grade's sign-off.
An earlier run of the same bench (bench16-locked-1) also failed ``workload`` on CHAN_BUF words 16 to 63, which the
step does not write and which the model then held at 0; the model now holds them at the March test's background,
and ``workload`` passes.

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

The faulty runs take ``build/rel14/src/rtl`` in place of ``R``, and the locked bench takes ``build/eco13/src/tb`` in
place of ``T`` with the runs of ``designs/livorno_cs153_locked.json``. The simulator runs use the same files through
the ``simulate`` macro of ``tools/tools.mk`` with seed 1.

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
* With item A a cell on a whole sample is reported a few sixteenths off, because the neighbours of its peak are not 0
  as the rule assumes: the cells at 150.0 of ``workload`` and ``tie`` read +3/16 and -2/16, the cell at 500.0 of
  ``restart`` +4/16, within the one-sample tolerance of the truth checks. ``fraction`` shows 0.24 of a sample
  read within 1/100, and ``track``'s cell at 60.25, whose antennas add delays of up to 0.3 of a sample, reads 60.44.
* ``restart+restart_phases+sharing`` takes 61 s of CPU on the machine of these runs, over sign-off's 40 s.
