Mended RTL in the 153.6 MHz grade
=================================

Release 1.4's RTL, which the 153.6 MHz grade takes, had five functional faults: the channel estimate taken
subcarrier by subcarrier (the other cells of a site then gave wrong PCIs), fine timing by a parabola through a
squared correlation (frac 0 for offsets up to a third of a sample), a TAP MBIST start held through a core reset that
ran after it, a skipped tracking request that handed the turn to the next candidate, and held APB crossing fields
that the other side's reset cleared. ``eco/rtl15.patch`` mends them, as the specification now states (secondary
step, Channel estimate and Sharing bursts; search, Fine timing; interface, Resets). The bench's tests of them are in
`Bench runs of the corrected RTL <../eco/bench_runs16.rst>`__. Every run here is at 8 threads.

The partition's RTL is not changed, so the grade's partition is not laid out again: rebuilt from the committed files
it gives the same GDS as before (sha256 a44aa724...), and its whole sign-off runs again for the top's levels check,
on the mended bench. The top is implemented again from synthesis in its released die. Fine timing was changed again
after these runs, and the grade's present layout and sign-off are in `Fine timing of cells on a sample in the
153.6 MHz grade <fine153.rst>`__.

Top layouts
-----------

Synthesis at 6.510 ns against the grade's partition views gave 45,518 cells (sign-off's figure), against 45,941 for
the unmended RTL: pass 1's and fine timing's dividers became threshold tests of shifted copies of the metric, and
the channel estimate writes one word per group instead of one per pair.

The first layout (run t153-route-7, commit 28ca25e) routed with no overflow and no violation, with the flow's setup
+0.423 ns at slow and hold +0.101 ns at fast. Sign-off's layout and logic checks on it (run t153-pre-1, 15 passed)
failed electrical on one item: ``6 ports meet logic with no buffer or pad between: sample3_iq[10], sample3_iq[11],
sample3_iq[18], sample3_iq[19], sample3_iq[20] and 1 more``. Placement had buffered every port (334 inputs, 299
outputs), but the timing repair after global routing removed 255 buffers, among them those of six sample inputs,
which then drove AOI gates of the sample stage directly. The flow now marks every buffer on a signal port net
do-not-touch after detailed placement (``flow/livorno_cs153/port_buffers.tcl``, 633 buffers, clock ports aside).

The second layout (run t153-route-8, commit f694c84) was the final one of these mends. Global routing left an overflow of 1 (one
vertical edge), which detailed routing cleared with no violation, and sign-off's electrical, slack and routing checks
pass on it (run t153-elec-1: 28 of 28, 69 of 69, 6 of 6). The flow's own path groups (``scripts/path_budgets.tcl``,
slow corner, extracted wires) against the unmended grade's final layout:

================================ ==================== ====================
Path group                       t153-route-6         t153-route-8
================================ ==================== ====================
Result SRAM to ``report_data``   +0.359               +0.450
Result SRAM, any end             +0.331               +0.438
FFT SRAM read                    +0.346               +0.539
Channel SRAM read                +0.520               +0.410
``state[3]`` to ``coeff_im``     +0.991               +1.421
FFT twiddle multiplier           +1.050               +1.003
MBIST controller (March compare) +0.346               +0.410
Tracking loop                    +0.664               +0.581
Report and ``fcw`` ports         +0.924               +0.917
Sample ports                     +1.093               +1.164
Out of the partitions            +0.964               +0.797
================================ ==================== ====================

The channel SRAM's read now binds, into the March engine's read register (``read_data[48]``). The SRAM clock move
(``flow/livorno_cs153/sram_clock.tcl``) put the result SRAM's clock pins two levels up and those of the channel and
FFT SRAMs one level up, each onto the nearest net with room within the fanout limit; in t153-route-6 the channel
SRAM went two levels up and the FFT SRAM stayed on its leaf. The mended units themselves are not on the worst paths: synthesis alone gave the channel
estimate's group word +0.34 ns and pass 1's fraction test +0.87 ns.

Early sign-off of the top on its synthesized netlist (``make t153-early``, run t153-early-1, commit 28ca25e): lock,
constrained, exceptions and sdc pass (4 checks) in 79 s, after a synthesis of about one minute.

Own checks and other runs
-------------------------

``make own-checks-153`` (run own-checks-153-3, commit ed6e04b) passed every check but the grid, whose inputs are the
top's sign-off files and which ran after it (below): scan shift at both levels, with ``search_flush`` on chain 4 at
place 1,047 of 1,193; reset values and MBIST over the eleven SRAMs and the TAP on both netlists; utilization 52.16%;
channels 29.76 um; taps; the top's full equivalence proof of its synthesized and routed netlists with the RTL
(EQUIVALENT, exit 0, for both); and the stricter antenna deck on the merged GDS, worst gate 199.9 (vias 0.59), none
at 200 or more. Flat timing of both routed netlists with their parasitics:

====== ====== ========= ======== ==============
Mode   Corner Setup WNS Hold WNS Reset pins WNS
====== ====== ========= ======== ==============
func   slow   +0.275    +0.278   +4.643
func   fast   +1.910    +0.102   +6.160
shift  slow   +0.416    +0.278   +0.416
shift  fast   +4.412    +0.102   +4.412
mbist  slow   +0.275    +0.278   +4.643
mbist  fast   +1.910    +0.102   +6.160
====== ====== ========= ======== ==============

The March engine's clock gate meets its enable check on the grade's partition, which is unchanged (run
clock-gate-153-2): setup +4.594 / +5.608 ns and hold +1.076 / +0.418 ns at slow / fast. The GDS of releases 1.1 to
1.4 rebuilt from this checkout equal their released checksums (run release-gds15-2).

The grid check of both levels at 1.25 times the workload ran after the top's sign-off had written its supply files
(``make check-grid`` with the grade's settings, part of own-checks-153-3): VDD 0.814% and VSS 0.662% (2% per
rail), the east VDD tap at 84.9 mA, 33.2% of its DC limit, and no element above 48.6% (a Metal1 strap on VSS).

Sign-off
--------

Both levels' whole sign-off ran with ``--record``, which wrote their figures to ``runs/signoff.csv``.

============================== ================================== ===========================================
Figure                         Partition (signoff-partition153-4) Top (signoff-top153-3)
============================== ================================== ===========================================
Commit                         38fdc1b                            7156612
Verdict                        SIGNOFF PASS, 30 checks            30 of 32 pass; faults and levels fail (the
                                                                  next run, signoff-top153-4: SIGNOFF PASS)
Setup, slow, every mode        +0.257 ns                          +0.341 ns
Hold, fast, every mode         +0.076 ns                          +0.093 ns
Power at the workload          21.55 mW                           135.3 mW
Static drop at the workload    VDD 0.036%, VSS 0.041% (0.6%)      VDD 0.615%, VSS 0.489% (1.0%)
Coverage, lines / branches     99.5% / 98.3%                      98.7% / 97.4%
Mutants, all / control         27 of 30 / 17 of 20                26 of 30 / 19 of 20
Cells                          19,459 synthesized                 45,518 synthesized, 43,345 logic
============================== ================================== ===========================================

The partition's layout is unchanged, so its timing, drop and layout figures are those of its earlier runs; its
power moved from 21.85 to 21.55 mW with the top's mended logic in the bench's workload. The top's run failed two
checks of its configuration, not of the design:

.. code-block:: text

   signoff-top153-3
   PASS  bench        18 of 18 items passed
   PASS  drc          3 of 3 items passed, 3078 s
   PASS  gatesim      24 of 24 items passed, 3589 s
   PASS  mutants      2 of 2 items passed, 4703 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row livorno_cs153:levels: remove the row
   FAIL  faults       3 of 5 items passed, 654 s
           fail candidate_overwrite: no item of bench:run/test=aligned,cycles_per_sample=40 went from pass to fail
           fail slot_35_cycles: no item of bench:run/test=aligned,cycles_per_sample=40 went from pass to fail
   SIGNOFF FAIL livorno_cs153 (not signed off): 30 passed; failed: levels, faults; not applicable: rebuilt, record

The partition's report satisfied the levels check itself, and the row that had listed it as open was no longer
needed. The grade's bench now runs ``aligned+fraction`` where it ran ``aligned``, so two faults named a run that no
longer exists, although both failed ``aligned+fraction`` (and ``candidate_overwrite`` six more runs). Commit ec1fc31
names the renamed run and empties the pending list. The top's whole run on that commit (signoff-top153-4) passes:

.. code-block:: text

   signoff-top153-4
   PASS  mutants      2 of 2 items passed, 2978 s
   PASS  drc          3 of 3 items passed, 3222 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 428 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS livorno_cs153: 32 passed; not applicable: rebuilt, record

Its figures equal those of signoff-top153-3 in the table above (the same layout, bench and settings).

The top's mutant figure sits at the bar, 26 of 30. Its four survivors over all modules are the MBIST controller's
run counter (``run_cycles[10]`` inverted), the candidate list's insertion compare, the March engine's drain count
and a ring's write valid stuck at 1; the one control survivor is in the mended pass 1 (``cs_readback``, the case
match of ``S_P1B_READ`` inverted, in the logic of ``frac``). No test was added for them.
