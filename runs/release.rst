Release 1.0
===========

Hand-off, run handoff-1
-----------------------

``make handoff HANDOFF_RUN=handoff-1`` on the layouts of signoff-partition-5 and signoff-top-4, at 59c4619 with the
release documents not yet committed (so the manifest marks the commit ``-dirty``). It checked every view against
the sha256 that its sign-off recorded and wrote 20 files and ``MANIFEST.txt`` in 18 s:

::

   cs_antenna/cs_antenna.gds
   cs_antenna/cs_antenna.lef
   cs_antenna/cs_antenna.sdc
   cs_antenna/cs_antenna.spef
   cs_antenna/cs_antenna.v
   cs_antenna/cs_antenna_fast.lib
   cs_antenna/cs_antenna_slow.lib
   cs_antenna/cs_antenna_typ.lib
   livorno_cs/livorno_cs.gds
   livorno_cs/livorno_cs.lef
   livorno_cs/livorno_cs.sdc
   livorno_cs/livorno_cs.spef
   livorno_cs/livorno_cs.v
   livorno_cs/livorno_cs_fast.lib
   livorno_cs/livorno_cs_slow.lib
   livorno_cs/livorno_cs_typ.lib
   reports/grid_current.rpt
   reports/grid_drop.rpt
   reports/mbist.log
   reports/tap.log

It was seen to fail, one planted fault at a time in scratch copies, on an unset ``HANDOFF_RUN``, a missing
partition Liberty view, a missing top GDS, an MBIST log without its pass line, a TAP log older than the netlist and
missing grid reports.

The TAP run in ``reports/tap.log`` exercises every instruction that the interface specification lists: EXTEST,
SAMPLE/PRELOAD, IDCODE, BYPASS (1111 and the unused code 0101), MBIST_STATUS and MBIST_CTRL, which starts MBIST.
``reports/mbist.log`` starts MBIST from the TAP and from APB and prints the eleven fail bits, all 0. Note that a
pass shows that no SRAM failed, not that each SRAM was accessed; the deliberate fault that leaves one SRAM out of
the test is caught by the testbench through MBIST_RESULT.

Faults
------

Each fault is a patch in ``tests/faults`` whose first lines say that it is a deliberate test bug. All five were
caught in runs faults-1 and signoff-top-4, each by the testbench run that covers its risk.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
     - First error printed
   * - forward bus with three register stages
     - ``+test=workload`` (and every run)
     - ``fwd_out`` one edge late against ``fwd_in``
   * - TAP reset through a synchronizer (design review S4)
     - ``+test=tap``
     - ``tdo_en 0 in TAP state SHIFT_DR`` after ``trst_n`` in the middle of a shift
   * - sample slot closing 35 cycles after its first valid (S1)
     - ``+test=aligned``
     - ``MISS_COUNT0 after the valid lost in reset: read 00000000``, expected 1
   * - channel estimate SRAM left out of MBIST
     - ``+test=track``
     - ``MBIST from APB: MBIST_RESULT 00010002``, fail bit 1
   * - new candidate list overwriting the copy in use (S2)
     - ``+test=aligned``
     - ``CAND_0 word 0 changed ... before every entry was reported``

The first faults run showed that the three-stage forward bus made a long run print over 50 MB, which sign-off takes
as a crash rather than a failed run. The forward bus checker now prints its first 20 mismatches and counts the
rest (ac87fec).

Release runs
------------

The release runs are ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of the commit tagged ``v1.0``, with
an empty build folder, which rebuilds both levels, runs ``signoff run --release`` at both levels without
``--record`` and then the own checks. They are recorded below in the commit that follows the tag.
