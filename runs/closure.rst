Closure at the specification's outline
=====================================

The first full pass routed the partition at 47.85% and gave an 8.81 mm2 die. This pass sizes the partition to the
specification's 52% from its own routed growth, shrinks the top to the outline that gives, and fixes the thin hold
at the SRAM inputs where it arises. Both levels then passed the whole sign-off again (runs signoff-partition-5 and
signoff-top-4), and the own checks passed on the same layouts (run own-checks-2). All layouts were built at 8
threads.

Partition size
--------------

The core used to hold 1.2 times the synthesized cells at 52%, and the cells grew only by 9.1% to routing. We first
took that growth as the factor, and the routed utilization then moved by about a point from run to run, because
repair on a tighter core adds a different number of cells each time. The factor is the mean of the growths seen.

.. list-table::
   :header-rows: 1

   * - Run
     - Factor
     - Core (um2)
     - Routed cells (um2)
     - Utilization
   * - signoff-partition-4
     - 1.2
     - 1,390,375
     - 566,341
     - 47.85%
   * - route-3 (trial)
     - 1.091
     - 1,279,849
     - 571,873
     - 52.42%
   * - route-4 (trial)
     - 1.102
     - 1,293,830
     - 567,786
     - 51.53%
   * - route-5 (trial)
     - 1.098
     - 1,287,382
     - 564,933
     - 51.57%
   * - route-6
     - 1.095
     - 1,285,727
     - 566,985
     - 51.80%

The utilization check now holds the routed partition to 51.5% to 52.5%. On the layout of signoff-partition-4 it
failed, as it must::

   utilization: 47.85% against the band 51.5% to 52.5%: FAIL

The trials route-3 to route-5 were laid out from uncommitted settings on top of 1898169; route-6 is the setting
of 872a96e. The partition is 1,139.04 x 1,171.80 um (1.335 mm2, goal 1.345 mm2).

Hold at the SRAM inputs
-----------------------

The worst hold at both levels was into SRAM inputs (+5 ps at the top's FFT SRAM in signoff-top-2, +52 ps at the
partition's ring SRAMs in signoff-partition-4). The tree clocked each SRAM through its own leaf buffer, as late as
the flops that launch into it, and the SRAM asks for up to 0.30 ns of hold. A stage after the tree's timing repair
(``flow/scripts/sram_hold.tcl``) now raises the hold uncertainty at the SRAM clock pins alone to 0.15 ns, repairs
hold, and restores the constraints. Its first version missed the partition's BIST inputs, which are clocked by
``A_BIST_CLK``; both clock pins are covered now.

On the smaller outline the top's worst setup path became the result SRAM's read (+0.557 ns in run signoff-top-3,
against +0.694 ns in the first pass), because the SRAM was clocked 0.21 ns after the flop that captures its data.
A second stage (``flow/scripts/sram_clock.tcl``) moves each of the top's SRAM clock pins onto the input net of its
single-load leaf buffer and removes the buffer. The flow's routed setup rose from +0.620 to +0.763 ns, and the
hold repair above takes up what the earlier clock costs at the SRAM inputs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Setup (ns)
     - Hold (ns)
   * - signoff-partition-4 (first pass)
     - 68e190d
     - +0.764
     - +0.052
   * - signoff-partition-5
     - ffe0b91
     - +0.821
     - +0.081
   * - signoff-top-2 (first pass)
     - 743a62c
     - +0.694
     - +0.005
   * - signoff-top-3 (hold stage only)
     - 6f3c0d6
     - +0.557
     - +0.077
   * - signoff-top-4 (both stages)
     - e856a02
     - +0.680
     - +0.089

The hold aim of +20 ps is met at both levels in every mode. The top's setup is 14 ps below the first pass's
+0.694 ns; the partition's is 57 ps above it.

Top outline and taps
--------------------

The spine is sized from the top's routed growth of 1.091, and the die is 2,458.56 x 3,322.62 um (8.17 mm2, goal
8.35 mm2). The channels are 29.76 um, the forward bus keeps its two stages with fences at both ends of the spine,
and the ten taps lie at a quarter and three quarters of the north and south edges and at mid-east. The floorplan
writes their centres into ``signoff/livorno_cs.power.toml``, and ``make check-taps`` passed on the layout and
failed on its self-test, which moves one VDD source by 30 um (``source (644.640, 3311.820) lies on no tap pin``).
Changing the top's make include once re-placed the top for nothing, because the placement stamp was hashed before
the partition views were rebuilt; the stamp now waits for the views.

Sign-off of the partition, run signoff-partition-5
--------------------------------------------------

Commit ffe0b91, with ``--record``, 18 min 42 s at 8 jobs. The testbench was that of ffe0b91; the bench changes
after it (ac87fec, ac618e3) were run by signoff-top-4 and the release runs.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    6 of 6 items passed, 14 s
   PASS  antenna      1 of 1 items passed, 21 s
   PASS  equiv        6 of 6 items passed, 26 s
   PASS  grid         7 of 7 items passed, 32 s
   PASS  placement    3 of 3 items passed, 55 s
   PASS  macros       7 of 7 items passed, 61 s
   PASS  coverage     3 of 3 items passed, 142 s
   PASS  routing      6 of 6 items passed, 149 s
   PASS  bench        12 of 12 items passed, 167 s
   PASS  parasitics   3 of 3 items passed, 187 s
   PASS  corners      15 of 15 items passed, 187 s
   PASS  electrical   28 of 28 items passed, 187 s
   PASS  slack        60 of 60 items passed, 187 s
   PASS  crossings    6 of 6 items passed, 214 s
   PASS  rtl          6 of 6 items passed, 217 s
   PASS  lvs          10 of 10 items passed, 251 s
   PASS  power        3 of 3 items passed, 380 s
   PASS  ir           2 of 2 items passed, 434 s
   PASS  exceptions   3 of 3 items passed, 448 s
   PASS  clocks       15 of 15 items passed, 448 s
   PASS  constrained  26 of 26 items passed, 448 s
   PASS  sdc          29 of 29 items passed, 448 s
   PASS  gatesim      18 of 18 items passed, 732 s
   PASS  drc          3 of 3 items passed, 932 s
   PASS  mutants      2 of 2 items passed, 1119 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cs_antenna: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst paths of run signoff-partition-5 over every mode and corner (generated by scripts/timing_excerpt.py from the run's timing tables).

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

Sign-off of the top, run signoff-top-4
--------------------------------------

Commit e856a02, with ``--record``, about 32 min at 10 jobs. The five faults (5 of 5 caught) ran in it. Run
signoff-top-3 on 6f3c0d6 also passed, with the setup slack above.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  placement    3 of 3 items passed, 23 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  antenna      1 of 1 items passed, 39 s
   PASS  grid         7 of 7 items passed, 41 s
   PASS  bench        15 of 15 items passed, 71 s
   PASS  equiv        6 of 6 items passed, 75 s
   PASS  crossings    13 of 13 items passed, 107 s
   PASS  parasitics   3 of 3 items passed, 109 s
   PASS  electrical   28 of 28 items passed, 115 s
   PASS  slack        69 of 69 items passed, 119 s
   PASS  corners      15 of 15 items passed, 126 s
   PASS  macros       11 of 11 items passed, 184 s
   PASS  coverage     3 of 3 items passed, 189 s
   PASS  clocks       42 of 42 items passed, 243 s
   PASS  constrained  26 of 26 items passed, 244 s
   PASS  exceptions   3 of 3 items passed, 245 s
   PASS  sdc          32 of 32 items passed, 266 s
   PASS  power        6 of 6 items passed, 310 s
   PASS  ir           2 of 2 items passed, 462 s
   PASS  gatesim      18 of 18 items passed, 505 s
   PASS  lvs          11 of 11 items passed, 533 s
   PASS  routing      6 of 6 items passed, 543 s
   PASS  rtl          7 of 7 items passed, 826 s
   PASS  mutants      2 of 2 items passed, 1259 s
   PASS  drc          3 of 3 items passed, 1772 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 94 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS livorno_cs: 31 passed; not applicable: frozen, rebuilt, record

Worst paths of run signoff-top-4 over every mode and corner (generated by scripts/timing_excerpt.py from the run's timing tables).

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

Own checks, run own-checks-2
----------------------------

``make own-checks`` on the layouts of signoff-partition-5 and signoff-top-4, at 59c4619, and
``make own-checks-self-test`` afterwards; every check passed, and every self-test failed on its damaged input.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - utilization, channels, taps
     - 51.80%; 29.76 um; 5 VDD and 5 VSS taps on their sources
   * - drop at 1.25 times the workload, both levels
     - VDD 1.061% (top 1.017, partition 0.044), VSS 0.990% (0.953, 0.037), limit 2%
   * - current
     - worst 38.7% of the DC limit (east VDD tap, 99.1 mA); none above 50%
   * - flat timing, both netlists and SPEF
     - func setup +0.763, hold +0.085 ns; shift setup +0.240 ns; every mode and corner passes
   * - scan shift
     - 6 partition chains and 32 top chains
   * - reset values, MBIST and TAP on the netlists
     - pass, with MBIST over 11 SRAMs and the TAP run starting MBIST
   * - stricter antenna deck on the top's merged GDS
     - worst metal ratio 199.9, no gate at 200 or more (1,178 gates at 100 or more), 17 min at 4 threads

The stricter deck had run once before on the layout of signoff-top-3 (run antenna-strict-1), with the same worst ratio of 199.9. Its
worst gates lie inside the partitions, where the partition's own antenna repair aims just under 200.

The bench after the TAP run gained its MBIST start was run alone first (run bench-4, ``--only bench`` at the top,
15 of 15 items in 32 s), before signoff-top-4 and the release run ran it in full. The port comparison (run ports-1,
``make compare-ports`` on the views of handoff-1) passed its 18 group checks; its table is
``doc/ports_timing.rst``.
