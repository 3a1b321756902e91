The top's ring on TopMetal2 in the 153.6 MHz grade
===================================================

The kit's rule TM2.bR, one of its recommended rules, asks 5.0 um of space beside a TopMetal2 line wider than 5.0 um
over a parallel run of more than 50 um. The top's core ring had its north and south segments on TopMetal2, 14.0 um
wide and 3.0 um apart over the die's whole width, so the layout breaks the rule once at each edge, as
``livorno_cs153:drc:rule/TM2.bR``. Sign-off passed on that layout. Every layout here is built at 8 threads.

The gaps
--------

Release 1.5's top, rebuilt from scratch on commit 4792b70 (``make p153-views``, then ``make t153-gds``; run
t153-rebuild-1), has GDS files equal to release 1.5's by sha256 (partition a44aa72439989935..., top
8ae31f70b09a457d...). On it:

* The kit's deck (its own runner, the tables ``topmetal2``, ``mim``, ``pad`` and ``npnsubstratetie``, which hold
  all of its recommended rules, with those rules on) ran TM2.bR and reported no marker (run kit-drc-rec-1). The deck
  measures from the layer to a copy of its own wide parts. That copy lies on each wide line's own edge and shields
  the gap between two lines that are both wide along it, so the deck does not report such a gap.
* The own check ``make check-wide-space`` (``scripts/check_wide_space.py``) measures from every TopMetal2 edge to
  the layer's wide parts without that shield, with the rule's values read from the kit's rule table. It reports
  the two gaps and fails (run wide-space-1):

.. code-block:: text

   wide space: TM2.bR: space 5 um beside a line wider than 5 um over a run of more than 50 um, layer 134/0: 2 gaps
   wide space: TM2.bR:   at (1229.28, 19.30) um, box (14.04, 17.80) to (2444.52, 20.80)
   wide space: TM2.bR:   at (1229.28, 3276.86) um, box (14.04, 3275.36) to (2444.52, 3278.36)
   wide space: FAIL

The tops of releases 1.1 to 1.4, rebuilt by ``make check-release-gds15`` with their released checksums (run
release-gds15-4), have the same ring and the same two gaps (run wide-space-rel-1). The partitions have no
TopMetal2.

The ring
--------

The grade now has its own grid script (``flow/livorno_cs153/pdn.tcl``), the released top's but for the ring's
TopMetal2 segments: 13.0 um wide and 5.0 um apart, 3.0 um off the core as before. The outer segment keeps 3.8 um
from the die edge, and the inner one keeps 5.0 um from the first mesh strap and 5.56 um from the last, both of its
own net, which the rule also measures. The TopMetal1 segments (west and east) keep 14.0 um, 3.0 um apart, since the
kit has no such rule on TopMetal1. The released 138.24 MHz grade's grid is unchanged.

========================= ================================ ================================
TopMetal2 ring, y (um)    Release 1.5                      This layout (run t153-route-12)
========================= ================================ ================================
South, VDD (outer)        3.80 to 17.80                    3.80 to 16.80
South, VSS (inner)        20.80 to 34.80                   21.80 to 34.80
North, VSS (inner)        3261.36 to 3275.36               3261.36 to 3274.36
North, VDD (outer)        3278.36 to 3292.36               3279.36 to 3292.36
========================= ================================ ================================

The four north and south taps of each net move by 0.5 um with their segments, to y = 3285.86 and 10.30 (VDD) and
3267.86 and 28.30 (VSS), and are 13 um wide. The east taps are unchanged. ``make t153-power-sources`` copied the new
centres into the sign-off configuration, and the own check ``check-taps`` compares them with the routed DEF.

The layout, from scratch on commit ddf4933 (run t153-route-11), and again on commit 834528c, whose change to the
grid script is a comment (run t153-route-12, top GDS f70e9a6b429426462f...), has the same routed netlist as release
1.5, byte for byte. Its DEF differs only in the supply wiring on TopMetal1 and TopMetal2, their vias and the tap
pins, and the router's summary is unchanged: slow setup +0.335 ns, fast hold +0.092 ns, no overflow and no router
violation. The parasitics differ in the coupling of a few nets near the ring (``apb_paddr[0]`` among them) in the
sixth digit. The own check passes on it (run wide-space-2, on t153-route-12):

.. code-block:: text

   wide space: TM2.bR: space 5 um beside a line wider than 5 um over a run of more than 50 um, layer 134/0: 0 gaps
   wide space: PASS: TM2.bR

Its self-test runs the check on a small layout of two TopMetal2 lines 14 um wide and 100 um long, 3 um apart
(``scripts/wide_space_sample.py``), which must fail with one gap, and it does. A missing GDS, a missing cell, an empty
layer and an unknown rule key were each seen to fail.

The kit's deck codes its other rules of space beside a wide line (M1.e, M1.f and Mn.e, Mn.f on Metal2 to Metal5) in
the same way. The own check holds TopMetal2's only. A one-off run of the same script with those rules on this
layout found no gap on any of the five metals (run probe-wide-metal-1), and it reports the gap of a small sample of
two Metal2 lines 0.5 um wide and 0.2 um apart.

Sign-off
--------

Both levels' whole sign-off ran with ``--record`` on commit 834528c, one after the other: the partition, whose
layout is release 1.5's, at 6 jobs beside the locked bench (81 min), then the top on t153-route-12 at 14 jobs
(55 min). Both pass, and the record's figures are those of release 1.5's runs, so ``runs/signoff.csv`` is unchanged.
The top's static drop at the workload rises from 0.614% to 0.628% on VDD and stays at 0.49% on VSS, with the
narrower ring.

.. code-block:: text

   signoff-partition153-6
   PASS  drc          3 of 3 items passed, 1628 s
   PASS  ir           2 of 2 items passed, 1645 s
   PASS  mutants      2 of 2 items passed, 4856 s
   SIGNOFF PASS cs_antenna153: 30 passed; not applicable: rebuilt, levels, faults, record

   signoff-top153-6
   PASS  lvs          11 of 11 items passed, 1007 s
   PASS  ir           2 of 2 items passed, 1452 s
   PASS  drc          3 of 3 items passed, 2816 s
   PASS  mutants      2 of 2 items passed, 2874 s
   PASS  faults       5 of 5 items passed, 423 s
   SIGNOFF PASS livorno_cs153: 32 passed; not applicable: rebuilt, record

============================== ================================== ===========================================
Figure                         Partition (signoff-partition153-6) Top (signoff-top153-6)
============================== ================================== ===========================================
Verdict                        SIGNOFF PASS, 30 checks            SIGNOFF PASS, 32 checks, 5 of 5 faults
Setup, slow, every mode        +0.257 ns                          +0.276 ns
Hold, fast, every mode         +0.076 ns                          +0.082 ns
Power at the workload          21.55 mW                           134.9 mW
Static drop at the workload    VDD 0.036%, VSS 0.041% (0.6%)      VDD 0.628%, VSS 0.491% (1.0%)
Coverage, lines / branches     99.5% / 98.3%                      98.7% / 97.4%
Mutants, all / control         27 of 30 / 17 of 20                26 of 30 / 19 of 20
============================== ================================== ===========================================

The own checks, ``make -k own-checks-153`` on commit 834528c after the top's sign-off, pass in 26 min 5 s (run
own-checks-153-5): scan shift at both levels with ``search_flush`` on chain 4, reset values, MBIST over the eleven
SRAMs and the TAP on both netlists, utilization 52.16%, channels 29.76 um, taps (five of each net against the
sign-off configuration's sources), flat timing as in release 1.5 (setup +0.275 ns in ``func``, +0.435 ns in
``shift``, hold +0.092 ns), the stricter antenna deck (worst gate 199.5, none at 200 or more), the top's full
equivalence proof of both netlists (EQUIVALENT, exit 0) and the new check of TM2.bR (0 gaps). The grid check, at 1.25
times the workload, moves with the narrower ring:

=============================== ========================== ==========================
Figure                          Release 1.5 (own-checks-   This layout (own-checks-
                                153-4)                     153-5)
=============================== ========================== ==========================
Drop of both levels, VDD / VSS  0.812% / 0.659%            0.830% / 0.665% (2%)
East VDD tap                    84.5 mA, 33.0% of its      86.0 mA, 33.6% of its
                                DC limit                   DC limit (70%)
=============================== ========================== ==========================

The east taps carry more, since the north and south ring segments are 1 um narrower. No strap, via or tap of either
level carries more than the east VDD tap's share.

Release 1.3's locked bench, the APB crossing checker with its self-test, the March gate's enable check and the
checksums of the GDS of releases 1.1 to 1.4 passed in ``make signoff SIGNOFF_ARGS='--release --record'`` on commit
bcbc062, on t153-route-11, whose netlists are those of this layout (runs locked-p153-4 and locked-t153-4, bench 15 of
15 and 18 of 18, gate-level simulation 24 of 24 each, search load 87.3%; crossing-153-3; clock-gate-153-4, setup
+4.594 / +5.608 ns and hold +1.076 / +0.418 ns at slow / fast; release-gds15-4). In that run sign-off refused
``--release`` with ``--record`` for both levels (SIGNOFF ERROR), and the own checks stopped at the grid check for want
of the top's sign-off files, so both sign-offs and the own checks ran again as above.

``make handoff-153`` after the sign-off and before the own checks' last check, on commit 834528c with these
documents not yet committed (so the manifest marks the commit ``-dirty``), wrote 26 files and ``MANIFEST.txt`` (run
handoff-153-3); the grid reports and the MBIST and TAP logs it copies were already written. The partition's GDS is
release 1.5's by sha256 (a44aa72439989935...), and its views are written from the same layout; the top's GDS is
f70e9a6b429426462f..., and its LEF, Liberty views and parasitics are written from this layout. No release run was
made of this layout, and it carries no tag.
