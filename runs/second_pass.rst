Second layout pass and whole sign-off of both levels
===================================================

The first whole run of the top (route-top-1) failed structure, crossings, one antenna net and record. This pass mended
them in the flow and in the sign-off configuration, with the RTL unchanged (RTL of 72e46a7, text of c150a96), and took
both levels through the whole sign-off again (runs signoff-partition-4 and signoff-top-2, flow of 68e190d, sign-off
configuration of 743a62c).

Causes and fixes
----------------

* Structure, drivers that can fight. The top's stitch moved each of its 8 scan_out ports onto the chain's last flop
  but left the buffer that synthesis had put behind the RTL's tie on a net that kept the port's name. Both stitch
  scripts now remove a net left without loads with the buffers and ties that drove only it (37b3e2f).
* Structure, unread inputs. PENABLE, PPROT and the fourth byte lane of a write (PSTRB[3], PWDATA[31:24]) are not read
  by design. They are listed under ``[[allow]]`` with their reasons, and the interface specification says so.
* Crossings. The MBIST request, acknowledge and status entries named ports of modules, which sign-off does not match;
  they now name the registers. The partitions' reset pins end rst_n's crossing at this level (each partition releases
  its reset through its own synchronizer, which its own sign-off checks), and scan_in into the partitions' chains is
  static outside shift.
* Antenna. Sign-off read 220.46 against 200 on the MBIST address into the FFT SRAM, which the flow's count, without
  the SRAM's own inner wire, never saw. The flow could not mend rb_req into the partitions either, because the
  partition's inner wire took 199 of 200. A diode now stands beside each partition input inside the partition (81)
  and beside each SRAM input at the top that logic drives (261), besides the 843 at the partitions' pins
  (68e190d). The flow's antenna count after detailed routing went from 4 nets to 0.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup WNS, slow (flow's extraction)
     - +0.783 ns
     - +0.762 ns
   * - hold WNS, fast (flow's extraction)
     - +0.068 ns
     - +0.043 ns
   * - global route overflow
     - 0
     - 2 gcell edges over the reduced capacity, with free tracks
   * - router violations, antenna nets
     - 0, 0
     - 0, 0

Partition sign-off
------------------

SIGNOFF PASS, 28 checks, with ``--record``. Setup +0.764 ns, hold +0.052 ns (+0.040 ns in signoff-partition-3),
23,526 placed cells, 47.85% utilization, 0.037% static drop, 32.1 mW at the workload, lines 99.5% and branches
98.3% covered, mutants 26 of 30 and 16 of 20.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  structure    6 of 6 items passed, 9 s
   PASS  antenna      1 of 1 items passed, 34 s
   PASS  equiv        6 of 6 items passed, 40 s
   PASS  placement    3 of 3 items passed, 47 s
   PASS  crossings    6 of 6 items passed, 50 s
   PASS  parasitics   3 of 3 items passed, 111 s
   PASS  corners      15 of 15 items passed, 111 s
   PASS  electrical   28 of 28 items passed, 111 s
   PASS  slack        60 of 60 items passed, 111 s
   PASS  routing      6 of 6 items passed, 138 s
   PASS  bench        12 of 12 items passed, 140 s
   PASS  grid         7 of 7 items passed, 172 s
   PASS  lvs          10 of 10 items passed, 197 s
   PASS  coverage     3 of 3 items passed, 287 s
   PASS  macros       7 of 7 items passed, 287 s
   PASS  rtl          6 of 6 items passed, 314 s
   PASS  clocks       15 of 15 items passed, 352 s
   PASS  constrained  26 of 26 items passed, 352 s
   PASS  exceptions   3 of 3 items passed, 352 s
   PASS  sdc          29 of 29 items passed, 352 s
   PASS  power        3 of 3 items passed, 420 s
   PASS  ir           2 of 2 items passed, 611 s
   PASS  gatesim      18 of 18 items passed, 764 s
   PASS  drc          3 of 3 items passed, 874 s
   PASS  mutants      2 of 2 items passed, 1131 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cs_antenna: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Top sign-off
------------

SIGNOFF PASS, 30 checks, with ``--record``; the run took 31 minutes on 12 cores. Setup +0.694 ns, hold +0.005 ns,
static drop 0.884% from the ten taps (limit 1.0%), 176.1 mW at the workload, 44,211 logic cells (ceiling 45,000),
lines 98.6% and branches 97.3% covered, mutants 26 of 30 and 18 of 20.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  placement    3 of 3 items passed, 20 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  grid         7 of 7 items passed, 43 s
   PASS  antenna      1 of 1 items passed, 44 s
   PASS  bench        15 of 15 items passed, 52 s
   PASS  crossings    13 of 13 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 77 s
   PASS  parasitics   3 of 3 items passed, 90 s
   PASS  electrical   28 of 28 items passed, 91 s
   PASS  slack        69 of 69 items passed, 92 s
   PASS  macros       11 of 11 items passed, 95 s
   PASS  corners      15 of 15 items passed, 106 s
   PASS  coverage     3 of 3 items passed, 136 s
   PASS  constrained  26 of 26 items passed, 235 s
   PASS  clocks       42 of 42 items passed, 238 s
   PASS  exceptions   3 of 3 items passed, 240 s
   PASS  sdc          32 of 32 items passed, 249 s
   PASS  gatesim      18 of 18 items passed, 383 s
   PASS  power        6 of 6 items passed, 398 s
   PASS  routing      6 of 6 items passed, 430 s
   PASS  ir           2 of 2 items passed, 497 s
   PASS  lvs          11 of 11 items passed, 564 s
   PASS  rtl          7 of 7 items passed, 567 s
   PASS  mutants      2 of 2 items passed, 1011 s
   PASS  drc          3 of 3 items passed, 1816 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS livorno_cs: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's worst hold path is the FFT result register into the FFT SRAM's A_DIN[27] at the fast corner: the SRAM
asks for 0.30 ns of hold, and its clock arrives 76 ps after the launching flop's. It meets sign-off by 5 ps. The
flow's own extraction reads +0.043 ns at the same corner, and flat timing +0.041 ns. A trial with the flow's hold
margin raised from 0.10 to 0.15 ns at the top (run hold-trial-1, not committed) gave sign-off +0.019 ns of hold but
+0.397 ns of setup, so it was not taken. The margin is thin and stays listed as a weakness.

Own checks
----------

``make own-checks`` on the same layouts and sign-off's IR files, each check also seen to fail on its self-test's
damaged input (``make own-checks-self-test``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, 0101 and all-zero
     - pass: the partition's 6 chains, and the top's 32 (8 own, 24 through the partitions)
   * - reset values, clocks running and clk stopped, RTL and netlist
     - pass
   * - MBIST over 11 SRAMs and the TAP run, on the netlists
     - pass
   * - partition utilization (limit 52%)
     - 47.85%
   * - channels between partitions (limit 30 um)
     - 29.76 um, both
   * - flat timing, every mode, slow and fast
     - setup +0.762 ns, hold +0.041 ns
   * - drop of both levels at 1.25 times the workload (limit 2%)
     - VDD 1.147%, VSS 0.829%
   * - current against 70% of the DC limit
     - worst 41.1% (the east VDD tap on TopMetal2)

Two own checks failed at their first run on these layouts, and both causes were in the checks. Flat timing read its
SDC before marking the clock trees as built, so the port budgets counted from the clock ports, 2.2 ns ahead of the
registers (-0.886 ns setup, -1.373 ns hold, 13ea94d). The grid check could not place 16,249 of the top's VDD rows,
because the solver carries current through each cell's own supply pin shapes and puts some via nodes outside the
via's pads (8113d19). The grid check now takes the nearest via within 5 um for a via row whose nodes lie on no via:
35 rows at the top and 12 in the partition, none above 0.03 mA at 1.25 times the workload.

Mutants
-------

The whole runs left four mutants alive at each level in the all-modules draw and four (partition) and two (top) in
the control draw. Two new checks in the testbench catch three of them (628edbc), and the test plan gives, for each of
the others, why no port shows it. Run bench-3 repeated sign-off's bench, coverage and mutant checks at both levels on
that testbench:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all modules
     - Mutants, control logic
   * - cs_antenna
     - 27 of 30 (26 before)
     - 17 of 20 (16 before)
   * - livorno_cs
     - 26 of 30 (26 before)
     - 19 of 20 (18 before)

