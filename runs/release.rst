Releases
========

Release 1.5
-----------

Release 1.5 is the 153.6 MHz grade (6.510 ns, 40 core cycles a sample) with release 1.4's RTL and the mends of
``eco/rtl15.patch``. The release run builds the grade's partition and top from synthesis, with the layouts of
releases 1.1 and 1.4 that the frozen checks start from, signs off both levels with the release bars, runs the own
checks, release 1.3's locked bench as the bench of both levels on the RTL and both netlists, the APB crossing checker
with its self-test and the March gate's enable check, and rebuilds the GDS of releases 1.1 to 1.4 to compare their
checksums (``make check-release-gds15``) instead of signing them off again.

Release commit 0a30725, tagged ``v1.5``. Its RTL, bench, constraints and flow are those of 6c35bdf, on which the
working build's sign-off runs were made, and the commits between change only documents, ``runs/``, comments and the
model's study script. The commits after it change only ``runs/``, the README, the documents and the record of these
runs.

Release run, run release-7
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--release THREADS=8`` in a clean clone of 0a30725 with an empty build folder and an
empty HOME, started at 13:44:29. It ended at 17:14:30, exit 0: wall time 3 h 30 min 1 s (12,601 s). For its first
71 minutes a CI dry run (ci-16, five threads) and a bench run of four processes ran beside it. Synthesis and layout
of both levels and of the older releases' layouts took 10 min, the partition's sign-off 64 min (13:54:18 to
14:58:00), the top's 68 min (to 16:06:26), the own checks 33 min (to 16:39:34), the locked bench on both levels 32
min (to 17:11:00), and the crossing checker, the clock gate check and the GDS checksums the last 3.5 min.

Both verdicts are SIGNOFF PASS with the figures of signoff-partition153-5 and signoff-top153-5 (partition 21.554 mW,
setup +0.257 ns, hold +0.076 ns; top 134.88 mW, setup +0.276 ns, hold +0.082 ns, 5 of 5 faults caught), and the
record check compared 18 of 18 recorded figures with ``runs/signoff.csv`` at each level. The mutant figures are those
of the working build (partition 27 of 30 and 17 of 20, top 26 of 30 and 19 of 20, the same survivors). Every own
check passed with own-checks-153-4's figures (scan shift on 6 and 33 chains, reset values, MBIST and TAP on the
netlists, grid 0.812% / 0.659% with the worst tap at 33.0% of its limit, utilization 52.16%, channels, flat timing,
stricter antenna deck worst 199.5, both equivalence proofs EQUIVALENT). Release 1.3's locked bench passed 15 of 15
and 18 of 18 bench items and 24 of 24 gatesim items at each level, the crossing checker and its self-test passed, the
March gate's enable check passed at both corners, and the GDS of releases 1.1 to 1.4 kept their released checksums.
The GDS files equal the working build's by sha256: partition a44aa72439989935..., top 8ae31f70b09a457d....
Verdicts and check lines::

   PASS  gatesim      24 of 24 items passed, 3012 s
   PASS  mutants      2 of 2 items passed, 3822 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cs_antenna153: 31 passed; not applicable: rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1133 s
   PASS  gatesim      24 of 24 items passed, 2410 s
   PASS  mutants      2 of 2 items passed, 3532 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 568 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS livorno_cs153: 33 passed; not applicable: rebuilt
   crossing: self-test PASS, release 1.4's RTL fails the check
   release GDS: releases 1.1 to 1.4 rebuilt with their released checksums

The partition's 31 checks are the 30 of signoff-partition153-5 and the record check, which applies only with
``--release``; likewise the top's 33.

``make handoff-153 HANDOFF_RUN=release-7`` in the same clone, with the tracked files clean at 0a30725: 26 files and
``MANIFEST.txt`` in 41 s. Every view equals that of handoff-153-2, made in the working build on the same commit;
only the MBIST and TAP logs differ, by the folder named in their first line. The TAP log carries the simulator's
warning that ``tests/cases/lanes/mirror_frac.hex`` could not be opened from the run's folder; the TAP test reads no
fine timing table, and the warning is the same in handoff-153-2.

Release 1.4
-----------

Release 1.4 is release 1.3 with the antenna partition hardened again for power inside release 1.1's abstract
(``runs/power14.rst``). The release run builds the new partition, its views and the GDS of release 1.3's routed top
merged with it, signs off both levels with the release bars, runs the own checks on the top with the new partition
and the proofs of ``tests/formal``, and rebuilds the tops of releases 1.1, 1.2 and 1.3 to compare their GDS
checksums with their release runs' (``make check-release-gds14``) instead of signing them off again.

Release commit 294472d, tagged ``v1.4``; its code is that of 772016c, on which the working build's runs were made,
and the commits between change only documents and ``runs/``. The commits after it change only ``runs/``, the README
and the release notes' record of these runs.

Release run, run release-6
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--release THREADS=8`` in a clean clone of 294472d with an empty build folder, started
at the session's first minute, at 03:09:58, with nothing else running. It ended at 04:53:38, exit 0: wall time
1 h 43 min 40 s (6,220 s). Synthesis and layout of both partitions (1.1's and the new one), 1.1's top, 1.2's and
1.3's ECOs and the new top's GDS took 6 min, the partition's sign-off 30 min (03:15:40 to 03:45:44), the top's
43 min (to 04:29:12), the own checks 23 min (to 04:52:06), the proofs 1 min and the GDS checksums the last 30 s.
Both verdicts are SIGNOFF PASS, with the figures of signoff-partition14-2 and signoff-top14-2 (partition 20.973 mW,
setup +0.732 ns, hold +0.068 ns; top 128.974 mW, setup +0.695 ns, hold +0.070 ns), and the record check compared
18 of 18 recorded figures with ``runs/signoff.csv`` at each level. Every own check passed with own-checks-rel14-1's
figures (scan shift on 6 and 32 chains, MBIST and TAP on the netlists, grid 0.774% / 0.628%, utilization 52.24%,
flat timing, stricter antenna deck, the top's equivalence proof), both proofs passed, and the GDS of releases 1.1,
1.2 and 1.3 kept their released checksums. The GDS files equal the working build's by sha256: partition
113a966102546556..., top 1949cb8660cbfe0b.... Verdicts and check lines::

   SIGNOFF PASS cs_antenna14: 31 passed; not applicable: rebuilt, levels, faults
   PASS  slack        69 of 69 items passed, 227 s
   PASS  frozen       19 of 19 items passed, 255 s
   PASS  power        6 of 6 items passed, 689 s
   PASS  lvs          11 of 11 items passed, 839 s
   PASS  drc          3 of 3 items passed, 980 s
   PASS  ir           2 of 2 items passed, 1128 s
   PASS  gatesim      24 of 24 items passed, 1571 s
   PASS  mutants      2 of 2 items passed, 2313 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       5 of 5 items passed, 291 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS livorno_cs14: 33 passed; not applicable: rebuilt
   release GDS: releases 1.1, 1.2 and 1.3 rebuilt with their released checksums

The partition's 31 checks are the 30 of signoff-partition14-2 and the record check, which applies only with
``--release``; likewise the top's 33.

``make handoff-rel14 HANDOFF_RUN=release-6`` in the same clone, with the tracked files clean at 294472d: 20 files and
``MANIFEST.txt`` in 21 s. Every view equals that of handoff-5; only the MBIST and TAP logs differ, by the folder
named in their first line.

Release 1.3
-----------

Release 1.3 is release 1.2 with the metal-only ECO of ``runs/eco13.rst``. The partition, its views and the tops of
releases 1.1 and 1.2 are built as before, and the ECO is made on 1.2's routed top. The release run rebuilds 1.1's
and 1.2's tops and compares their GDS checksums with release-3's (``make check-release-gds``) instead of signing
them off again, which with all four sign-offs and the own checks on three tops would take about four hours (``make
signoff-all``).

Release commit 91036df, tagged ``v1.3``. The commits after it change only ``runs/`` and the README's record of these
runs.

First release run, run release-4 (failed)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--release THREADS=8`` in a clean clone of 10e46f3, the first commit tagged ``v1.3``,
with an empty build folder, started 2 h 6 min into the session at 17:37:07, on 8 of the 15 cores beside the CI dry
run ci-12. The partition's sign-off passed (``SIGNOFF PASS cs_antenna: 30 passed``), and the ECO's failed::

   FAIL  record       16 of 17 items passed, 0 s
           fail measured: 1 recorded figures were not measured: synth_cells
   SIGNOFF FAIL livorno_cs_eco13 (not signed off): 29 passed; failed: gatesim, size, equiv, record; not applicable: rebuilt

``make signoff`` had built the patched RTL and every layout but not the netlist synthesized from the patched RTL
(``build/eco13/synth/livorno_cs.v``, ``[files] synth``), which the working build had from ``make eco13-synth`` and
which size, equiv, gatesim and the record's ``synth_cells`` read. The own checks would have missed it as well. The
run was stopped during its own checks at 19:08. Commit 91036df makes ``make signoff``, ``make signoff-all`` and
``make own-checks-eco13`` build it, and the tag moved there.

Release run, run release-5
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--release THREADS=8`` in a clean clone of 91036df with an empty build folder, started
3 h 39 min into the session at 19:10:32, with nothing else running: synthesis and layout of the partition, of
release 1.1's top and of 1.2's ECO, the metal-only ECO on it and the netlist synthesized from the patched RTL, the
whole sign-off of the partition and of the ECO with the release bars (the record check compares
``runs/signoff.csv``), the own checks on the ECO's top, and the checksums of 1.1's and 1.2's rebuilt GDS. It ended
at 20:56:03, exit 0: wall time 1 h 45 min 31 s (6,331 s), of which the partition's sign-off took about 27 min, the ECO's 58 min and the own checks 16 min. Both verdicts are SIGNOFF PASS with the figures of signoff-partition-7
and signoff-eco13-1, every own check passed, and the GDS of releases 1.1 and 1.2 kept release-3's checksums. The
GDS files equal the working build's by sha256: partition af9a21496c13f30c..., the ECO 8b4bda1294814fa9....
Verdicts and the ECO's check lines::

   SIGNOFF PASS cs_antenna: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  bench        18 of 18 items passed, 189 s
   PASS  slack        69 of 69 items passed, 270 s
   PASS  frozen       9 of 9 items passed, 284 s
   PASS  rtl          7 of 7 items passed, 1182 s
   PASS  gatesim      24 of 24 items passed, 1618 s
   PASS  mutants      2 of 2 items passed, 2717 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       5 of 5 items passed, 362 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS livorno_cs_eco13: 33 passed; not applicable: rebuilt
   release GDS: releases 1.1 and 1.2 rebuilt with their released checksums

``make handoff-eco13 HANDOFF_RUN=release-5`` in the same clone, with the tracked files clean at 91036df: 20 files and ``MANIFEST.txt``.
Every view equals that of handoff-4; only the MBIST and TAP logs differ, by the folder named in their first line.

Release 1.2
-----------

Release 1.2 is release 1.1 with the ECO of ``runs/eco.rst``. The partition, its views and release 1.1's top are
built as in 1.1, and the ECO is built on that top.

Release commit ed8887e, tagged ``v1.2``. The commits after it change only ``runs/`` and the README's record of these
runs.

Release run, run release-3
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--release THREADS=8`` in a clean clone of ed8887e with an empty build folder: synthesis
and layout of the partition and of release 1.1's top, the ECO on that top, the whole sign-off of the partition, of
1.1's top and of the ECO with the release bars (the record check compares ``runs/signoff.csv``), then the own checks
on both tops. Started 2 h 23 min into the session, at 05:16:07, and ended at 07:55:03, exit 0: wall time 2 h 38 min
56 s (9,536 s). The CI dry run ci-11 ran beside it for its first 40 min, and the own checks of own-checks-eco-1 for
its first 20. All three verdicts are SIGNOFF PASS, with the figures of signoff-partition-6, signoff-top-6 and
signoff-eco-1, and every own check passed. The GDS files equal the working build's by sha256: partition
af9a21496c13f30c..., 1.1's top 945e9ffc9fdbf9fb..., the ECO fe0fea0666685b28.... Verdicts and the ECO's check
lines::

   SIGNOFF PASS cs_antenna: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS livorno_cs: 32 passed; not applicable: frozen, rebuilt
   PASS  bench        18 of 18 items passed, 162 s
   PASS  equiv        6 of 6 items passed, 165 s
   PASS  slack        69 of 69 items passed, 242 s
   PASS  frozen       5 of 5 items passed, 306 s
   PASS  lvs          11 of 11 items passed, 885 s
   PASS  rtl          7 of 7 items passed, 1029 s
   PASS  drc          3 of 3 items passed, 1169 s
   PASS  gatesim      24 of 24 items passed, 1475 s
   PASS  mutants      2 of 2 items passed, 2299 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       5 of 5 items passed, 191 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS livorno_cs_eco: 33 passed; not applicable: rebuilt

``make handoff-eco HANDOFF_RUN=release-3`` in the same clone, with the tracked files clean at ed8887e: 20 files and
``MANIFEST.txt`` in 20 s. Every view equals that of handoff-3; only the MBIST and TAP logs differ, by the folder
named in their first line.

Hand-off, run handoff-3
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-eco HANDOFF_RUN=handoff-3`` in the working folder on ed8887e, from the layouts of signoff-eco-1 and
signoff-partition-6 and the reports of own-checks-eco-1: 20 files and ``MANIFEST.txt``. The partition's eight files
and the top's LEF equal release-2's, since the partition is unchanged and the ECO kept the top's outline and pins.
First 16 digits of each sha256 of the top's files::

   livorno_cs/livorno_cs.gds        fe0fea0666685b28
   livorno_cs/livorno_cs.lef        fd8d2d312503354c
   livorno_cs/livorno_cs.sdc        9cc1ac6b4fd34021
   livorno_cs/livorno_cs.spef       013789b7a08a4b30
   livorno_cs/livorno_cs.v          0d87d14185a2120f
   livorno_cs/livorno_cs_fast.lib   13d4ec5985afd6f9
   livorno_cs/livorno_cs_slow.lib   cfdefa5ec163054d
   livorno_cs/livorno_cs_typ.lib    9d614224704560e1

Release 1.1
-----------

Release commit f9182ec, tagged ``v1.1``. The commits after it change only ``runs/`` and the README's record of
these runs.

Release run, run release-2
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--release THREADS=8`` in a clean clone of f9182ec with an empty build folder: synthesis
and layout of both levels, the whole sign-off of each level with the release bars (the record check compares
``runs/signoff.csv``), then every own check. Wall time 78 min 29 s (00:32:24 to 01:50:53, exit 0), about 60 min
of it alone on the machine; the own checks' self-tests ran beside it for its first 18 min and the CI dry run
(ci-10) for its last 20 min. Both verdicts are SIGNOFF PASS, and the figures equal signoff-partition-6 and
signoff-top-6. Check lines, the partition first::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    6 of 6 items passed, 16 s
   PASS  equiv        6 of 6 items passed, 36 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  antenna      1 of 1 items passed, 53 s
   PASS  crossings    6 of 6 items passed, 78 s
   PASS  placement    3 of 3 items passed, 106 s
   PASS  macros       7 of 7 items passed, 113 s
   PASS  bench        12 of 12 items passed, 125 s
   PASS  lvs          10 of 10 items passed, 252 s
   PASS  parasitics   3 of 3 items passed, 275 s
   PASS  corners      15 of 15 items passed, 276 s
   PASS  electrical   28 of 28 items passed, 276 s
   PASS  slack        60 of 60 items passed, 277 s
   PASS  coverage     3 of 3 items passed, 390 s
   PASS  drc          3 of 3 items passed, 463 s
   PASS  clocks       15 of 15 items passed, 488 s
   PASS  exceptions   3 of 3 items passed, 488 s
   PASS  constrained  26 of 26 items passed, 488 s
   PASS  sdc          29 of 29 items passed, 488 s
   PASS  routing      6 of 6 items passed, 498 s
   PASS  rtl          6 of 6 items passed, 542 s
   PASS  power        3 of 3 items passed, 799 s
   PASS  gatesim      18 of 18 items passed, 814 s
   PASS  ir           2 of 2 items passed, 834 s
   PASS  mutants      2 of 2 items passed, 1249 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cs_antenna: 30 passed; not applicable: frozen, rebuilt, levels, faults
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  antenna      1 of 1 items passed, 114 s
   PASS  grid         7 of 7 items passed, 114 s
   PASS  placement    3 of 3 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  bench        15 of 15 items passed, 125 s
   PASS  parasitics   3 of 3 items passed, 165 s
   PASS  electrical   28 of 28 items passed, 170 s
   PASS  corners      15 of 15 items passed, 181 s
   PASS  slack        69 of 69 items passed, 183 s
   PASS  crossings    13 of 13 items passed, 186 s
   PASS  coverage     3 of 3 items passed, 256 s
   PASS  clocks       42 of 42 items passed, 383 s
   PASS  constrained  26 of 26 items passed, 383 s
   PASS  exceptions   3 of 3 items passed, 383 s
   PASS  sdc          32 of 32 items passed, 384 s
   PASS  macros       11 of 11 items passed, 390 s
   PASS  routing      6 of 6 items passed, 594 s
   PASS  lvs          11 of 11 items passed, 668 s
   PASS  power        6 of 6 items passed, 791 s
   PASS  drc          3 of 3 items passed, 895 s
   PASS  ir           2 of 2 items passed, 903 s
   PASS  gatesim      18 of 18 items passed, 978 s
   PASS  rtl          7 of 7 items passed, 1210 s
   PASS  mutants      2 of 2 items passed, 1726 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 109 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS livorno_cs: 32 passed; not applicable: frozen, rebuilt

The own checks that followed in the same run all passed: scan shift through 6 and 32 chains, reset values, MBIST
from the TAP and from APB and the TAP run on the netlists, grid (VDD 1.081%, VSS 0.829% for both levels at 1.25
times the workload), utilization 51.80%, channels 29.76 um, flat timing, taps, the stricter antenna deck, and the
top's equivalence proof of both netlists (EQUIVALENT, exit 0).

The clean clone's top GDS has the same sha256 as the one built in the working folder for signoff-top-6
(945e9ffc9fdbf9fb...), and its partition GDS the same as release 1.0's (af9a21496c13f30c...).

Hand-off, run release-2
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff HANDOFF_RUN=release-2`` in the same clone, with the tracked files clean at f9182ec: 20 files and
``MANIFEST.txt``. Every view equals that of handoff-2, and the partition's eight files equal release-1's; only the
MBIST and TAP logs differ, by the folder named in their first line. First 16 digits of each sha256::

   cs_antenna/cs_antenna.gds        af9a21496c13f30c
   cs_antenna/cs_antenna.lef        8793b1532106810d
   cs_antenna/cs_antenna.sdc        0bbf4c5998b3f5d7
   cs_antenna/cs_antenna.spef       2c7150607cf91a7c
   cs_antenna/cs_antenna.v          e236eb24d6bfcc91
   cs_antenna/cs_antenna_fast.lib   a9d5008449e3dc56
   cs_antenna/cs_antenna_slow.lib   180a493be6a0e7a8
   cs_antenna/cs_antenna_typ.lib    6483f54bcba886b8
   livorno_cs/livorno_cs.gds        945e9ffc9fdbf9fb
   livorno_cs/livorno_cs.lef        fd8d2d312503354c
   livorno_cs/livorno_cs.sdc        9cc1ac6b4fd34021
   livorno_cs/livorno_cs.spef       5acb20242063908a
   livorno_cs/livorno_cs.v          18236e34f230a0bf
   livorno_cs/livorno_cs_fast.lib   191e09e77bbfb3ad
   livorno_cs/livorno_cs_slow.lib   247c95c0d2ed8fde
   livorno_cs/livorno_cs_typ.lib    6bf212ec6fc762fa
   reports/grid_current.rpt         7e300fa2010acbec
   reports/grid_drop.rpt            a56557ed654296cb
   reports/mbist.log                4a8bcfb890e25b31
   reports/tap.log                  afd4c5a9ad7bd6a0

Release 1.0
-----------

Hand-off, run handoff-1
~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~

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
~~~~~~~~~~~~

The release run release-1 was ``make signoff SIGNOFF_ARGS=--release THREADS=8`` from a clean clone of 629b013,
the commit tagged ``v1.0``, with an empty build folder, beside a copy of the locked limits. It synthesized and laid
out both levels, ran ``signoff run --release`` at both levels without ``--record``, so that the record check
compared runs/signoff.csv, and then ran the own checks. It took 57 min 27 s of wall time (18:03 to 19:01), of which
synthesis and the layouts of both levels took about 4 min, the partition's sign-off 16 min, the top's 21 min and
the own checks about 17 min, most of them in the stricter antenna deck. Both verdicts are SIGNOFF PASS with nothing pending, and every own
check passed. The figures equal those of signoff-partition-5 and signoff-top-4 to the last digit, so the clean
build repeats the signed-off layouts. No release run failed. At a release the kit's extra DRC rules are left out
for blocks of over 10,000 cells, which sign-off notes; they passed in the whole runs signoff-partition-5 and
signoff-top-4.

Partition::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  structure    6 of 6 items passed, 9 s
   PASS  placement    3 of 3 items passed, 10 s
   PASS  grid         7 of 7 items passed, 14 s
   PASS  antenna      1 of 1 items passed, 16 s
   PASS  equiv        6 of 6 items passed, 20 s
   PASS  crossings    6 of 6 items passed, 57 s
   PASS  rtl          6 of 6 items passed, 84 s
   PASS  electrical   28 of 28 items passed, 103 s
   PASS  parasitics   3 of 3 items passed, 103 s
   PASS  corners      15 of 15 items passed, 103 s
   PASS  slack        60 of 60 items passed, 103 s
   PASS  routing      6 of 6 items passed, 142 s
   PASS  bench        12 of 12 items passed, 146 s
   PASS  drc          3 of 3 items passed, 238 s
   PASS  clocks       15 of 15 items passed, 273 s
   PASS  constrained  26 of 26 items passed, 273 s
   PASS  exceptions   3 of 3 items passed, 273 s
   PASS  sdc          29 of 29 items passed, 273 s
   PASS  macros       7 of 7 items passed, 309 s
   PASS  coverage     3 of 3 items passed, 424 s
   PASS  lvs          10 of 10 items passed, 427 s
   PASS  power        3 of 3 items passed, 514 s
   PASS  ir           2 of 2 items passed, 598 s
   PASS  gatesim      18 of 18 items passed, 628 s
   PASS  mutants      2 of 2 items passed, 956 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cs_antenna: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  antenna      1 of 1 items passed, 45 s
   PASS  bench        15 of 15 items passed, 66 s
   PASS  crossings    13 of 13 items passed, 66 s
   PASS  placement    3 of 3 items passed, 89 s
   PASS  equiv        6 of 6 items passed, 91 s
   PASS  parasitics   3 of 3 items passed, 110 s
   PASS  electrical   28 of 28 items passed, 114 s
   PASS  corners      15 of 15 items passed, 114 s
   PASS  slack        69 of 69 items passed, 116 s
   PASS  coverage     3 of 3 items passed, 184 s
   PASS  macros       11 of 11 items passed, 292 s
   PASS  constrained  26 of 26 items passed, 298 s
   PASS  clocks       42 of 42 items passed, 298 s
   PASS  exceptions   3 of 3 items passed, 298 s
   PASS  sdc          32 of 32 items passed, 298 s
   PASS  power        6 of 6 items passed, 317 s
   PASS  drc          3 of 3 items passed, 530 s
   PASS  routing      6 of 6 items passed, 584 s
   PASS  gatesim      18 of 18 items passed, 608 s
   PASS  ir           2 of 2 items passed, 622 s
   PASS  lvs          11 of 11 items passed, 762 s
   PASS  rtl          7 of 7 items passed, 785 s
   PASS  mutants      2 of 2 items passed, 1235 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 73 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS livorno_cs: 32 passed; not applicable: frozen, rebuilt

Worst paths of the release run, partition:

Worst paths of run release-1 (partition) over every mode and corner (generated by scripts/timing_excerpt.py from the run's timing tables).

Setup:

=====  ===============  ==========================================  =======================  ==========
Mode   Corner           Start point                                 End point                Slack (ns)
=====  ===============  ==========================================  =======================  ==========
func   slow_1p08V_125C  u_ring.g_sram[1].u_sram.u_macro/A_DOUT[23]  rb_data[23]$_DFF_PP0_/D  +0.821
mbist  slow_1p08V_125C  u_ring.g_sram[1].u_sram.u_macro/A_DOUT[23]  rb_data[23]$_DFF_PP0_/D  +0.821
func   slow_1p08V_125C  u_ring.g_sram[0].u_sram.u_macro/A_DOUT[14]  rb_data[14]$_DFF_PP0_/D  +0.842
mbist  slow_1p08V_125C  u_ring.g_sram[0].u_sram.u_macro/A_DOUT[14]  rb_data[14]$_DFF_PP0_/D  +0.842
func   slow_1p08V_125C  u_ring.g_sram[0].u_sram.u_macro/A_DOUT[15]  rb_data[15]$_DFF_PP0_/D  +0.844
=====  ===============  ==========================================  =======================  ==========

Hold:

=====  ===============  ============  ==========================  ==========
Mode   Corner           Start point   End point                   Slack (ns)
=====  ===============  ============  ==========================  ==========
func   fast_1p32V_m40C  sample_iq[3]  sample_iq_q[3]$_DFF_PP0_/D  +0.081
mbist  fast_1p32V_m40C  sample_iq[3]  sample_iq_q[3]$_DFF_PP0_/D  +0.081
shift  fast_1p32V_m40C  sample_iq[3]  sample_iq_q[3]$_DFF_PP0_/D  +0.081
func   fast_1p32V_m40C  sample_iq[9]  sample_iq_q[9]$_DFF_PP0_/D  +0.089
mbist  fast_1p32V_m40C  sample_iq[9]  sample_iq_q[9]$_DFF_PP0_/D  +0.089
=====  ===============  ============  ==========================  ==========

Top:

Worst paths of run release-1 (top) over every mode and corner (generated by scripts/timing_excerpt.py from the run's timing tables).

Setup:

=====  ===============  =========================================  ===================================  ==========
Mode   Corner           Start point                                End point                            Slack (ns)
=====  ===============  =========================================  ===================================  ==========
func   slow_1p08V_125C  u_report.u_result_sram.u_macro/A_DOUT[22]  u_report.dbg_data[22]$_DFFE_PP0P_/D  +0.680
mbist  slow_1p08V_125C  u_report.u_result_sram.u_macro/A_DOUT[22]  u_report.dbg_data[22]$_DFFE_PP0P_/D  +0.680
func   slow_1p08V_125C  u_report.u_result_sram.u_macro/A_DOUT[19]  u_report.dbg_data[19]$_DFFE_PP0P_/D  +0.699
mbist  slow_1p08V_125C  u_report.u_result_sram.u_macro/A_DOUT[19]  u_report.dbg_data[19]$_DFFE_PP0P_/D  +0.699
func   slow_1p08V_125C  u_report.u_result_sram.u_macro/A_DOUT[25]  u_report.dbg_data[25]$_DFFE_PP0P_/D  +0.701
=====  ===============  =========================================  ===================================  ==========

Hold:

=====  ===============  =================================  ================================  ==========
Mode   Corner           Start point                        End point                         Slack (ns)
=====  ===============  =================================  ================================  ==========
func   fast_1p32V_m40C  u_peak.best_center[7]$_DFF_PP0_/Q  u_peak.new_entry[48]$_DFF_PP0_/D  +0.089
mbist  fast_1p32V_m40C  u_peak.best_center[7]$_DFF_PP0_/Q  u_peak.new_entry[48]$_DFF_PP0_/D  +0.089
shift  fast_1p32V_m40C  u_peak.best_center[7]$_DFF_PP0_/Q  u_peak.new_entry[48]$_DFF_PP0_/D  +0.089
func   fast_1p32V_m40C  u_peak.best_center[0]$_DFF_PP0_/Q  u_peak.new_entry[41]$_DFF_PP0_/D  +0.089
mbist  fast_1p32V_m40C  u_peak.best_center[0]$_DFF_PP0_/Q  u_peak.new_entry[41]$_DFF_PP0_/D  +0.089
=====  ===============  =================================  ================================  ==========

Grid check at 1.25 times the peak workload, from the release layouts (``reports/grid_drop.rpt``)::

   rail  level        drop mV  % of supply  worst at
   VDD   top            12.20        1.017  u_antenna2 (642.5100, 653.9400)
   VDD   partition       0.53        0.044  _13223_ (703.3100, 974.9080)
   VDD   sum            12.74        1.061  PASS
   VSS   top            11.44        0.953  u_antenna0 (642.5100, 2668.5160)
   VSS   partition       0.45        0.037  FILLER_153_1832 (891.3600, 593.4600)
   VSS   sum            11.88        0.990  PASS

and the current report's worst elements by kind at the top (``reports/grid_current.rpt``; no element of either
level carries more than 50% of its DC limit)::

   level      rail  kind                count    >50%    >70%  worst %  worst at
   top        VDD   strap Metal1       280059       0       0    26.73  Metal1 (1909.55, 1864.03)-(1909.70, 1863.54), 0.26 um wide
   top        VDD   strap Metal4          984       0       0     3.11  Metal4 (1918.66, 1350.55)-(1918.66, 1355.18), 2.81 um wide
   top        VDD   strap Metal5        14110       0       0     2.71  Metal5 (1915.96, 1355.18)-(1918.66, 1355.18), 2 um wide
   top        VDD   strap TopMetal1     23543       0       0    16.54  TopMetal1 (2450.52, 1679.66)-(2456.40, 1677.70), 14 um wide
   top        VDD   strap TopMetal2     27407       0       0    22.39  TopMetal2 (2436.04, 1672.80)-(2446.04, 1672.80), 16 um wide
   top        VDD   tap                     5       0       0    38.71  tap TopMetal2 at (2447.5, 1672.8), 16 um wide
   top        VDD   via TopVia1         12729       0       0     2.29  TopVia1 at (1915.54, 1355.18), 6 cuts
   top        VDD   via TopVia2          5255       0       0     7.46  TopVia2 at (2450.52, 1672.80), 56 cuts
   top        VDD   via Via1            12099       0       0     3.38  Via1 at (2415.54, 1659.42), 4 cuts
   top        VDD   via Via2            12099       0       0     3.38  Via2 at (2415.54, 1659.42), 4 cuts

Stricter antenna deck on the release GDS: worst metal ratio 199.9 at (1785.41, 2665.50) um, inside a partition,
no gate at 200 or more.

The hand-off release-1 was then written in the same clone (``make handoff HANDOFF_RUN=release-1``), with a clean
tree at 629b013. Its files, with the first 16 digits of their sha256:

::

   cs_antenna/cs_antenna.gds        af9a21496c13f30c
   cs_antenna/cs_antenna.lef        8793b1532106810d
   cs_antenna/cs_antenna.sdc        0bbf4c5998b3f5d7
   cs_antenna/cs_antenna.spef       2c7150607cf91a7c
   cs_antenna/cs_antenna.v          e236eb24d6bfcc91
   cs_antenna/cs_antenna_fast.lib   a9d5008449e3dc56
   cs_antenna/cs_antenna_slow.lib   180a493be6a0e7a8
   cs_antenna/cs_antenna_typ.lib    6483f54bcba886b8
   livorno_cs/livorno_cs.gds        aa49a002bf414695
   livorno_cs/livorno_cs.lef        f74ba9052e068d53
   livorno_cs/livorno_cs.sdc        9cc1ac6b4fd34021
   livorno_cs/livorno_cs.spef       6282802b779a10f8
   livorno_cs/livorno_cs.v          ddd7ab2c90210f41
   livorno_cs/livorno_cs_fast.lib   d6947869576cabf9
   livorno_cs/livorno_cs_slow.lib   d03c25014aa40488
   livorno_cs/livorno_cs_typ.lib    7a2d61cafc553af9
   reports/grid_current.rpt         2433a43ab967660b
   reports/grid_drop.rpt            f9df108215ee1753
   reports/mbist.log                35cf5c04748ac201
   reports/tap.log                  d3d967eec4abef64

The netlists, SPEF, LEF and Liberty files equal those of handoff-1. The top's merged GDS differs from handoff-1's
only in the time stamp that the merge writes into it, which the flow strips from the partition's GDS but not yet
from the top's; with both stamps cleared the two files are equal.
