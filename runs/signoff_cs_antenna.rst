Sign-off of the antenna partition
=================================

Whole sign-off run of ``cs_antenna`` on the routed partition (its RTL as of commit 23187d1, with the testbench and flow
as later committed in 0c00969 and 4d8f909), with
``--record``, which wrote ``runs/signoff.csv``. The verdict was SIGNOFF PASS with 28 checks passed. The lines below
are the report's check lines, notes left out; the full report stays in the build folder.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  structure    6 of 6 items passed, 8 s
   PASS  antenna      1 of 1 items passed, 18 s
   PASS  placement    3 of 3 items passed, 23 s
   PASS  grid         7 of 7 items passed, 51 s
   PASS  crossings    6 of 6 items passed, 167 s
   PASS  lvs          10 of 10 items passed, 209 s
   PASS  parasitics   3 of 3 items passed, 250 s
   PASS  electrical   28 of 28 items passed, 250 s
   PASS  corners      15 of 15 items passed, 250 s
   PASS  slack        60 of 60 items passed, 250 s
   PASS  rtl          6 of 6 items passed, 252 s
   PASS  macros       7 of 7 items passed, 293 s
   PASS  exceptions   3 of 3 items passed, 431 s
   PASS  constrained  26 of 26 items passed, 431 s
   PASS  clocks       15 of 15 items passed, 431 s
   PASS  sdc          29 of 29 items passed, 432 s
   PASS  bench        12 of 12 items passed, 434 s
   PASS  routing      6 of 6 items passed, 470 s
   PASS  equiv        6 of 6 items passed, 483 s
   PASS  coverage     3 of 3 items passed, 789 s
   PASS  power        3 of 3 items passed, 874 s
   PASS  drc          3 of 3 items passed, 936 s
   PASS  ir           2 of 2 items passed, 959 s
   PASS  gatesim      18 of 18 items passed, 1009 s
   PASS  mutants      2 of 2 items passed, 1447 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_search_load_pct=87.3 bench_peak_start_ns=4.9995e+05 bench_peak_end_ns=1.1201e+06 synth_cells=19083 die_area_um2=1.4413e+06 core_area_um2=1.390
   SIGNOFF PASS cs_antenna: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Two earlier whole runs failed. The first (RTL 617a40f) failed crossings, because the reset synchronizer let the raw
reset reach every flop, gatesim, because flops behind closed clock gates never saw a reset edge from a random start,
mutants (25 of 30 caught) and record (no runs/signoff.csv yet). The reset synchronizer was fixed in 23187d1, the
testbench now drives each reset high before asserting it, and the mutants got better tests. The second failed only on
the stale pending row for mutants and on record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +0.749 ns
   * - hold slack, worst mode and corner
     - +0.040 ns
   * - clock latency and skew
     - 1.447 ns, 0.122 ns
   * - placed cells, logic cells
     - 23,467, 18,436
   * - utilization (cells and SRAMs over the core)
     - 47.8%
   * - die
     - 1,184.16 x 1,217.16 um
   * - power at the workload
     - 34.7 mW
   * - static IR drop (limit 0.6%)
     - 0.038%
   * - router violations, DRC, LVS
     - 0, clean, clean

.. image:: ../doc/images/cs_antenna_routed.png
   :alt: Routed antenna partition, supply nets hidden

The picture is the routed partition of this run, drawn by ``flow/scripts/layout_image.tcl``.
