Fine timing of cells on a sample in the 153.6 MHz grade
=======================================================

The mended fine timing of the grade compared the larger neighbour of a peak alone with the peak, against thresholds
of a ``sinc^2`` lobe. That assumes that the neighbours of a peak on a whole sample are 0. With the other cells of a
site present they are not: the other cells' PSS lay a floor of 4 to 7% of the peak under both neighbours, nearly the
same on each side, and the rule read it as an offset. Three co-timed cells of one site on a sample (PCIs 126, 238 and
350 at -14,632 Hz) reported fracs of +1, -2 and +3. The same rule formed the candidate list's fractions, which is why
release 1.3's locked bench read +4/16 for the restart case's cell.

Both units (``cs_fine_timing`` for the list, pass 1 in ``cs_readback`` for reports) now test the difference of the
two neighbours, ``1024 |m_plus - m_minus| >= C_q metric`` with ``C_q`` = 8, 24, 48, 80, 136, 256, 384 and 640, in
the same schedule and cycle counts. A floor common to both neighbours cancels. On a ``sinc^2`` lobe the difference is
``4 d^3 / (1 - d^2)^2`` of the peak, so near 0 it grows with ``d^3``, and a small difference between the two floors
reads as an offset unless the first steps are high. Each ``C_q`` lies inside two bounds: a cell alone reads within
2/16, and floors that differ by up to 1.5% of the peak move the reading by at most 2/16. The price is that offsets
below 0.124 of a sample read 0 (section Accuracy on the lobe). Every run here is at 8 threads.

Accuracy in the model
---------------------

``model/fine_timing_study.py`` plays 40 random scenes of each kind through the whole-chain model (three bursts each,
30 LSB of noise, random gains, no antenna delay) and takes the error of ``pos + frac/16`` in 1/16 sample. Run
ft-study-1 used the difference rule (commit 476a70b). Run ft-study-old-1 ran the same scenes with the
larger-neighbour rule put back into ``search.fine_timing`` for the run only.

======================== ======== ===== ==================== ====================
Scene                    Field    Count Larger neighbour     Difference
                                        (within 2/16, worst) (within 2/16, worst)
======================== ======== ===== ==================== ====================
Cell alone               report   56    56, 1.12             56, 1.71
Cell alone               CAND_i   56    53, 2.78             55, 2.24
Site on a sample         report   75    68, 3.00             75, 2.00
Site on a sample         CAND_i   118   32, 4.00             114, 3.00
Site between samples     report   60    45, 3.72             54, 3.15
Site between samples     CAND_i   82    45, 5.74             63, 4.74
======================== ======== ===== ==================== ====================

Within 1/16, a cell alone's reports fell from 53 to 45 of 56, and a site on a sample's rose from 24 to 73 of 75.
In each of the six reports of sites between samples that stay more than 2/16 off, the other cells raised the
neighbour on the far side of the true peak more than the near one, so that the difference of the neighbours came out
too small or of the wrong sign. For example, a cell 1.56/16 after ``pos`` had 0.033 of the peak before it and 0.021
after it, and read -1/16, and a cell 5.15/16 before ``pos`` had 0.177 and 0.144, where a ``sinc^2`` lobe gives 0.22
and 0.06, and read -2/16. No rule on the three powers can read those. An estimate from pass 1's complex correlations, whose
neighbours keep their signs, might, and it was not tried. The list's fractions come from the partitions' coarser metrics and stay looser, which the
interface specification states (Reports). These details come from the same scenes as ft-study-1, played again with
their neighbours printed.

The case ``cosited`` of the bench is the scene above, and its test holds every report to 2/16 (`Bench runs of the
corrected RTL <../eco/bench_runs16.rst>`__, section The cosited test). The model gives frac 0 for all five reports,
and 0, -3 and +4 for the copy's three entries.

Accuracy on the lobe
--------------------

On the ``sinc^2`` lobe the first step, ``1024 diff >= 8 metric``, needs ``4 d^3 / (1 - d^2)^2 >= 8 / 1024``, which
takes ``d >= 0.1237``. A cell alone therefore reads 0 for every offset below 0.124 of a sample, 1.98/16 off at
0.1237; offsets from 0.124 to 0.176 read 1 (up to 1.8/16 off); 30% of all offsets read more than 1/16 off; and near
half a sample the reading is high (0.46 of a sample reads 8, 0.64/16 beyond the offset). The worst over the lobe is
1.98/16, so a cell alone reads within 2/16, not within 1/16, with the error low below about 0.44 of a sample. As a
worked case, metric 1,000,000 with ``m_minus`` 8,264 and ``m_plus`` 12,346 (the lobe at ``d = 0.1``) gives 1024 x
4,082 = 4,179,968 against 8,000,000 for q = 1, so frac = 0, 1.6/16 from the offset. An offset of 0.25 of a sample reads
3/16, and the floor bound holds. The interface specification (Reports), the search specification (Fine timing), the
README and the comment of ``FRACTION_STEPS`` in the model state these figures; they had said within 1/16 and low by up
to 1/16, which is the bound at the steps' points, not between them. This is arithmetic on the lobe's formula, at
offsets of 0.0005 of a sample from 0 to 0.5.

Sites between samples
---------------------

ft-study-1's counts for sites between samples (54 of 60 reports within 2/16, the worst 3.2/16) are those of 40
scenes and bound nothing. Between samples, the other cells of a site put their correlation under the two neighbours
of a peak unequally, often the far one higher, and no estimate from the three powers can read that. The documents now
say that the reading has no bound there, and that a cell weaker than the others of its site can read more than a
quarter of a sample off, and the same of the list's fraction. Three more runs of ``model/fine_timing_study.py``, at
commit 57cf811 (ft-study-2 at acf418d, whose script plays the same default scenes without the new options and the
worst report line), show it:

.. list-table::
   :header-rows: 1

   * - Run
     - Scenes
     - Kind
     - Reports within 2/16, worst (1/16)
     - CAND_i within 2/16, worst (1/16)
   * - ft-study-2
     - 100 of each kind, seed 2027, phase gains
     - cell alone
     - 133 of 133, 1.94
     - 126 of 133, 2.37
   * - ft-study-2
     - same scenes
     - site on a sample
     - 188 of 188, 2.00
     - 284 of 298, 3.00
   * - ft-study-2
     - same scenes
     - site between samples
     - 148 of 163, 3.79
     - 194 of 238, 6.23
   * - ft-study-3
     - 100 of each kind, seed 2027, Rayleigh gains
     - cell alone
     - 135 of 135, 1.80
     - 130 of 136, 2.35
   * - ft-study-3
     - same scenes
     - site on a sample
     - 185 of 185, 2.00
     - 220 of 224, 3.00
   * - ft-study-3
     - same scenes
     - site between samples
     - 131 of 146, 3.80
     - 134 of 165, 5.51
   * - ft-study-4
     - 400 of sites between samples, seed 2028, Rayleigh gains
     - site between samples
     - 560 of 592, 6.42
     - 587 of 674, 7.42

"Phase" gains have unit magnitude and a random phase; "Rayleigh" gains are complex Gaussian with unit mean power, for
each cell on each antenna, so that the cells of a site differ in power. The worst report of ft-study-4 is a cell
0.276 of a sample after a whole sample and 2.2 dB below the strongest of its site, which read frac -2: 6.42/16 off,
on the wrong side of ``pos``. The worst report of ft-study-3 between samples is 3.80/16 off (a cell 0.113 of a sample
before a whole sample, 0.9 dB below the strongest). Every cell alone read within 2/16 in all three runs, the worst
1.94/16, as the lobe's arithmetic gives.

Top layouts
-----------

The partition's RTL is not touched, so its layout stands. The top was implemented again from synthesis.

The first layout (run t153-route-9, on the RTL of commit 476a70b) routed with no overflow and no violation, but the
flow's setup fell to +0.176 ns at slow, on the result SRAM's read into ``report_data``. The clock move of
``flow/livorno_cs153/sram_clock.tcl`` takes both clock pins of an SRAM two buffers up the tree when the net there stays
within the fanout limit of 8. This tree's level-2 nets above the result and the channel SRAM held 7 loads each, so
both SRAMs stayed one level up, and the result SRAM was clocked 37 ps after the ``report_data`` flops (1.936 against
1.899 ns). The script now sends ``A_CLK`` to the wanted level alone when only one pin fits there, and ``A_BIST_CLK``
to the pair's level, because the functional reads bind and the BIST clock serves only the March test (commit
6394c54).

The second layout (run t153-route-10) is the final one: no global-route overflow, no detailed-route violation,
setup +0.335 ns at slow and hold +0.092 ns at fast in the flow. The flow's own path groups (``scripts/path_budgets.tcl``,
slow corner, extracted wires):

================================ ==================== ====================
Path group                       t153-route-8         t153-route-10
================================ ==================== ====================
Result SRAM to ``report_data``   +0.450               +0.335
Result SRAM, any end             +0.438               +0.335
FFT SRAM read                    +0.539               +0.623
Channel SRAM read                +0.410               +0.443
MBIST controller (March compare) +0.410               +0.419
``state[3]`` to ``coeff_im``     +1.421               +1.734
FFT twiddle multiplier           +1.003               +1.009
Tracking loop                    +0.581               +0.676
Report and ``fcw`` ports         +0.917               +0.775
Sample ports                     +1.164               +0.979
Out of the partitions            +0.797               +1.000
================================ ==================== ====================

The result SRAM's clock sits one level lower than in t153-route-8, where its pair found room two levels up, and its
read binds again. The fine timing units are on no worst path.

Early sign-off of the top on its synthesized netlist (``make t153-early``, run t153-early-2, commit 0205aa8): lock,
constrained, exceptions and sdc pass (4 checks) in 40 s.

Sign-off's layout and timing checks on t153-route-10 before the whole run (run t153-pre-2, commit dd31061): lock,
design, structure, frozen, placement, macros, routing, antenna, electrical, slack, corners, parasitics and clocks
pass (13 checks), with setup +0.276 ns and hold +0.082 ns.

Own checks and other runs
-------------------------

``make own-checks-153`` (run own-checks-153-4, commit dd31061) passed every check but the grid,
which it ran before the top's sign-off had written the new supply files. On the previous layout's files it refused to
judge 14,818 VDD and 9,429 VSS rows of the solver that lie on no supply shape, and failed, as it must. Run again with
the grade's settings after the top's sign-off (``make check-grid``), it passes: VDD 0.812% and VSS 0.659% at 1.25
times the workload (2% per rail), the east VDD tap at 84.5 mA, 33.0% of its DC limit, and no element above that. The
other checks: scan shift at both levels, with ``search_flush`` on chain 4 at place 124 of 1,193; reset values, MBIST
over the eleven SRAMs and the TAP on both netlists; utilization 52.16%; channels 29.76 um; taps; the top's full
equivalence proof of its synthesized and routed netlists with the RTL (EQUIVALENT, exit 0, for both); and the
stricter antenna deck on the merged GDS, worst gate 199.5 (vias 0.64), none at 200 or more. Flat timing of both
routed netlists with their parasitics:

====== ====== ========= ======== ==============
Mode   Corner Setup WNS Hold WNS Reset pins WNS
====== ====== ========= ======== ==============
func   slow   +0.275    +0.252   +4.662
func   fast   +1.893    +0.092   +6.157
shift  slow   +0.435    +0.252   +0.435
shift  fast   +4.412    +0.092   +4.412
mbist  slow   +0.275    +0.252   +4.662
mbist  fast   +1.893    +0.092   +6.157
====== ====== ========= ======== ==============

Release 1.3's locked bench, run alone by ``make locked-bench-153`` on the grade's RTL and both netlists of each
level, passes at 6.510 ns and 36 cycles a sample (runs locked-p153-3 and locked-t153-3): bench 15 of 15 items at the
partition and 18 of 18 at the top, gate-level simulation 24 of 24 at each, with a search load of 87.3%. Its
``skew+lanes`` and ``restart+restart_phases`` runs read the fractions that ``model/ssb_gen.py`` writes. The APB
crossing checker passes on the grade's RTL (160 resets, 2,074 requests and 2,051 responses followed) and fails on
release 1.4's (run crossing-153-2). The March engine's clock gate meets its enable check on the unchanged partition
(run clock-gate-153-3): setup +4.594 / +5.608 ns and hold +1.076 / +0.418 ns at slow / fast. The GDS of releases 1.1
to 1.4 in the build, which its stamps found current with the committed files, equal their released checksums, and a
damaged list is refused (run release-gds15-3).

Sign-off
--------

Both levels' whole sign-off ran with ``--record``, on commit 6c35bdf, at 10 and 12 jobs, one after the other. The
top's configuration lists release 1.3's locked bench as its extra bench, which sign-off runs in the coverage and
mutant checks only. Its bench and gate-level runs on the RTL and both netlists are those of ``make
locked-bench-153`` above.

============================== ================================== ===========================================
Figure                         Partition (signoff-partition153-5) Top (signoff-top153-5)
============================== ================================== ===========================================
Verdict                        SIGNOFF PASS, 30 checks            SIGNOFF PASS, 32 checks, 5 of 5 faults
Setup, slow, every mode        +0.257 ns                          +0.276 ns
Hold, fast, every mode         +0.076 ns                          +0.082 ns
Power at the workload          21.55 mW                           134.9 mW
Static drop at the workload    VDD 0.036%, VSS 0.041% (0.6%)      VDD 0.614%, VSS 0.487% (1.0%)
Coverage, lines / branches     99.5% / 98.3%                      98.7% / 97.4%
Mutants, all / control         27 of 30 / 17 of 20                26 of 30 / 19 of 20
Cells                          19,459 synthesized                 45,626 synthesized, 43,668 logic
============================== ================================== ===========================================

.. code-block:: text

   signoff-top153-5
   PASS  bench        18 of 18 items passed, 218 s
   PASS  coverage     3 of 3 items passed, 509 s
   PASS  gatesim      24 of 24 items passed, 1781 s
   PASS  drc          3 of 3 items passed, 2272 s
   PASS  mutants      2 of 2 items passed, 3043 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
   PASS  faults       5 of 5 items passed, 365 s
   SIGNOFF PASS livorno_cs153: 32 passed; not applicable: rebuilt, record

The partition's layout is unchanged, so its figures are those of signoff-partition153-4. The top's setup slack is
0.065 ns lower than on t153-route-8 (+0.341 ns in signoff-top153-4), on the result SRAM's read, and stays 0.211 ns
above the grade's bar. The top's mutant survivors are those of signoff-top153-4: the MBIST controller's run counter,
the candidate list's insertion compare, the March engine's drain count and a ring's write valid, and in control
logic the case match of ``S_P1B_READ`` in pass 1. The locked bench, which counts in this check, catches none of them.
No test was added for them.

What was not run: ``make signoff`` as one command. Its steps ran one by one on the same commit (both whole sign-offs,
``make own-checks-153`` with its grid check again after the top's run, ``make locked-bench-153``, ``make
check-crossing-153-self-test``, ``make check-clock-gate-153`` and ``make check-release-gds15-self-test``), and every
one passed. The release bars (``--release``), the release run from a clean clone and the hand-off were not run.
