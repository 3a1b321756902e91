153.6 MHz grade layouts
=======================

The 153.6 MHz grade is release 1.4's RTL implemented again at 6.510 ns, with both levels in their released outlines
(partition 1,139.04 x 1,171.80 um, die 2,458.56 x 3,296.16 um). The partition keeps release 1.4's flow settings
(pins from release 1.1's placement, spare groups, leaf buffers) and the grade's constraints. The top keeps release
1.1's floorplan, with 48 spare groups on the spine as release 1.2's ECO placed them. Every run here is at 8 threads.
The slacks in the tables are the flow's own (``scripts/path_budgets.tcl``, slow corner, the worst path of each
group), and the sign-off figures are named where they are given.

Partition
---------

Synthesis at 6.510 ns gave 19,461 cells (531,929 um2), against 19,524 at 7.233 ns. The first layout (runs
p153-place-1 and p153-route-1) routed with no overflow and no violation, and it met every budget of the plan, so it
stands. Sign-off's timing groups on it (run p153-timing-1) read setup +0.257 ns and hold +0.076 ns, in every mode.

============================= ============================== ======================= ===============================
Path group                    Release 1.4 routed (7.233 ns)  Placed (6.510 ns)       Routed (6.510 ns)
============================= ============================== ======================= ===============================
Ring SRAM read to ``rb_data`` +0.766                         +0.150                  +0.275
March compare                 +1.065                         +0.311                  +0.419
Rotator                       +0.985 (scan enable)           +0.213                  +0.485
Sample broadcast              +2.036                         +2.519                  +2.544
Into the ring SRAMs           +3.863                         +2.930                  +2.948
Boundary outputs              +2.036                         +1.460                  +1.555
============================= ============================== ======================= ===============================

The ring SRAMs' read into ``rb_data`` binds, as the plan expected: 5.45 ns of access (derated), then 0.39 ns through
the 2:1 choice, with ``rb_data`` placed beside the macros by the placer. Its wire to the pin uses the boundary's
output budget, which has 1.5 ns to spare. The routed partition holds 571,645 um2 of cells and 98,977 um2 of SRAMs,
52.16% of its core (``make check-utilization``), which is below release 1.4's 52.24%, so the grade needed none of
the band's last 0.26 points.

Top
---

Synthesis at 6.510 ns against the grade's partition views gave 45,941 cells, of which 43,714 are logic (2,227
buffers, ties and delay cells), against 42,871 logic cells in release 1.3's netlist and the 45,000 that sign-off
allows. At placement (run t153-place-1) the worst path ran from the secondary step's ``job_seq`` to the tracker's
integrator (-0.81 ns, on a flop and an inverter driving 0.13 and 0.15 pF before repair), and the result SRAM's read
into ``report_data`` was -0.44 ns. Repair after the tree took the first to +0.63 ns, but the SRAM read stayed the
top's worst path.

================================ ======================= =================== ===================== ==============
Path group                       Release 1.3/1.4 routed  Placed (6.510 ns)   Routed, t153-route-1  t153-route-6
================================ ======================= =================== ===================== ==============
Result SRAM to ``report_data``   +0.890                  -0.439              +0.144                +0.359
Result SRAM, any end             +0.881                  -0.516              +0.144                +0.331
FFT SRAM read                    +1.134                  +0.148              +0.393                +0.346
Channel SRAM read                +0.928                  +0.172              +0.394                +0.520
``state[3]`` to ``coeff_im``     +0.910                  +0.233              +1.091                +0.991
FFT twiddle multiplier           +1.282                  +0.622              +0.929                +1.050
MBIST controller (March compare) +0.949                  -0.029              +0.255                +0.346
Tracking loop                    +0.777                  -0.809              +0.511                +0.664
Report and ``fcw`` ports         +1.159                  +1.120              +0.982                +0.924
Sample ports                     +1.683                  +1.250              +1.146                +1.093
Out of the partitions            +1.472                  +1.179              +1.095                +0.964
================================ ======================= =================== ===================== ==============

The first routed top (run t153-route-1) passed every timing group in sign-off, but with setup at +0.068 ns (run
t153-timing-1), on the result SRAM's read into ``report_data[26]``: 5.50 ns of access from an SRAM clocked 31 ps
after the register, then 0.37 ns of inverters on a 0.14 pF wire, since the placer put ``report_data`` near the
channel mouth, 650 um from the SRAM and 1.25 mm from the south pins. We tried three changes, each judged after
routing:

* The result SRAM moved from the east end of the spine to 60 um east of the channel (run t153-route-2). The read
  gained (+0.378 ns), but the SRAM then sat over the southern partition's pin band (``u_antenna3``'s pins span x
  1,264 to 1,811 um), and global routing overflowed at its corner. Dropped.
* ``report_data`` fenced into a 40 um band along the SRAM's pin side (run t153-route-3). The SRAM's outputs also
  feed the debug read register and the March compare, which stayed elsewhere, so the read did not gain (+0.131 ns)
  and the debug read fell to -0.013 ns. Dropped.
* Each top SRAM's clock pins two tree levels up instead of the released one (run t153-route-4,
  ``flow/livorno_cs153/sram_clock.tcl``). Kept: every SRAM read gains about 0.12 to 0.24 ns, and the SRAM inputs,
  which keep at least +1.308 ns of setup and +0.437 ns of hold in the flow's report, pay for it. Global routing
  left an overflow of 2 (0.2% of the die above 100%, in the channel near the south edge), which detailed routing
  cleared with no violation.

Sign-off's timing groups on that layout (run t153-timing-2) read setup +0.320 ns at slow in func and mbist and hold
+0.087 ns at fast. Its first whole sign-off (run signoff-top153-1) then failed the electrical check: the FFT SRAM's
two clock pins had landed on a net whose buffer then drove 9 loads, one over Liberty's fanout limit. The move now
takes the level nearest two up whose net has room for the SRAM's pins, one level more at most, or leaves the pins on
their leaf (run t153-route-6): the result and channel SRAMs go two levels up, and the FFT SRAM, whose nets one to
three levels up all drive 7 other loads, stays. The final column of the table is that layout. Global routing left an
overflow of 2 there (0.2% of the die above 100%, in the channel between the southern partitions, next to the spine),
which detailed routing cleared with no violation.

The top's flush flop of release 1.3 is now an ordinary scan flop: the scan check finds ``search_flush`` on chain 4,
at place 1,187 of 1,198, on the layouts of t153-route-4 (run scan-153-1) and t153-route-6 (own-checks-153-2), and
fails for a flop name that is on no chain.

Flat timing and the reset pins
------------------------------

Flat timing of both routed netlists with their parasitics (``make check-timing`` with the grade's constraints)
passes in every mode and corner, and it now reports the reset pins by themselves. The table is the final layout
(run flat-153-2, in own-checks-153-2); on the layout of t153-route-4 (run flat-153-1) the figures were within
0.25 ns of these, and the shift-mode reset path had +0.489 ns.

====== ====== ========= ======== ==============
Mode   Corner Setup WNS Hold WNS Reset pins WNS
====== ====== ========= ======== ==============
func   slow   +0.275    +0.278   +4.574
func   fast   +1.661    +0.103   +6.124
shift  slow   +0.347    +0.278   +0.347
shift  fast   +4.379    +0.103   +4.379
mbist  slow   +0.275    +0.278   +4.574
mbist  fast   +1.661    +0.103   +6.124
====== ====== ========= ======== ==============

The reset pins are not crossings, so both levels keep their 7.2 ns bound, with its reason in the constraints. In
shift the path from ``rst_n`` through a partition's reset bypass takes 6.85 ns flat, the worst setup path of that
mode, so the plan's 6.5 ns would fail by 0.35 ns. With the bound lowered to 5.0 ns in a copy of the constraints,
the same check fails in shift at the slow corner with -1.711 ns (run flat-153-bad-1, on the layout of
t153-route-4).

Sign-off
--------

Both levels' whole sign-off ran with ``--record``, which wrote their figures to ``runs/signoff.csv``.

============================== ================================== ===========================================
Figure                         Partition (signoff-partition153-2) Top (signoff-top153-2)
============================== ================================== ===========================================
Verdict                        SIGNOFF PASS, 30 checks            31 checks pass, levels fails (below)
Setup, slow, every mode        +0.257 ns                          +0.296 ns (func and mbist), +1.387 (shift)
Hold, fast, every mode         +0.076 ns                          +0.073 ns
Power at the workload          21.85 mW                           136.9 mW, each partition at 21.85 mW
Static drop at the workload    VDD 0.036%, VSS 0.041% (0.6%)      VDD 0.622%, VSS 0.488% (1.0%)
Coverage, lines / branches     99.5% / 98.3%                      98.6% / 97.2%
Mutants, all / control         27 of 30 / 17 of 20                26 of 30 / 19 of 20
Faults                         none listed                        5 of 5, each by a run at 40 cycles a sample
============================== ================================== ===========================================

Excerpts of the two runs' reports (last lines of each, and the top's timing, layout and project lines):

.. code-block:: text

   signoff-partition153-2
   PASS  mutants      2 of 2 items passed, 3393 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cs_antenna153: 30 passed; not applicable: rebuilt, levels, faults, record

   signoff-top153-2
   PASS  electrical   28 of 28 items passed, 229 s
   PASS  slack        69 of 69 items passed, 242 s
   PASS  power        6 of 6 items passed, 620 s
   PASS  ir           2 of 2 items passed, 896 s
   PASS  lvs          11 of 11 items passed, 952 s
   PASS  drc          3 of 3 items passed, 2957 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail cs_antenna: build/signoff/cs_antenna153/report.json says PASS, but changed since: build/rel15/src/rtl/cs_antenna.sv
   PASS  faults       5 of 5 items passed, 259 s
   SIGNOFF FAIL livorno_cs153 (not signed off): 31 passed; failed: levels; not applicable: rebuilt, record

The top's levels check failed: "build/signoff/cs_antenna153/report.json says PASS, but changed since:
build/rel15/src/rtl/cs_antenna.sv". The partition ran on commit 81ed189, and the comment in ``eco/rtl14.patch`` that
states the cause of the first March gate's failure was corrected after it (commit d0c689a, `K1 record
<k1_mbist_gate.rst>`__). The change is to comment lines alone: the partition's synthesized netlist came out the
same, so its placement and layout were not run again, but the RTL text that the partition's report names has
changed. Release 1.4's partition, synthesized again from the corrected text, kept its released GDS checksum
(113a9661...). A whole partition run on the corrected text (signoff-partition153-3) was started but did not finish
before this record was written, and the top's run after it is still to come, so the top is not signed off here.

Power at 6.510 ns rises less than the plan's 40/36. The workload plays the same samples at the same rate, so only
the clock network and the registers that run on every cycle scale with the clock: the partition draws 21.85 mW
against release 1.4's 20.97 mW (+4.2%), and the top 136.9 mW against 128.97 mW (+6.1%), below the plan's estimates
of 23.3 and 143 mW. The partition's breakdown by the power record's method (``scripts/power_breakdown.py`` on the
power table of signoff-partition153-2):

=================== ======= ======== ========= ======= ======= ======
Kind                Cells   Internal Switching Leakage Total   Share
=================== ======= ======== ========= ======= ======= ======
Clock network       1,307   2.239    2.709     0.001   4.949   22.7%
Registers           6,237   13.687   0.732     0.004   14.423  66.0%
Combinational       16,720  0.791    1.646     0.002   2.439   11.2%
Ring SRAMs (two)    2       0.035    0.001     0.000   0.037   0.2%
=================== ======= ======== ========= ======= ======= ======

============== ====== ========= ============= ====== ======
Unit           Clock  Registers Combinational Total  Share
============== ====== ========= ============= ====== ======
Sample input   0.167  0.523     0.013         0.703  3.2%
History        0.661  2.221     0.282         3.166  14.5%
Lanes          0.736  2.275     0.743         3.755  17.2%
Rotator        1.316  7.671     1.296         10.287 47.1%
Metric         0.338  1.048     0.042         1.428  6.5%
Ring           0.222  0.579     0.018         0.854  3.9%
MBIST          0.028  0.075     0.007         0.111  0.5%
Control        0.000  0.026     0.035         0.061  0.3%
Clock trunk    1.481  0.000     0.000         1.482  6.8%
============== ====== ========= ============= ====== ======

The ring column includes the SRAMs' 0.036 mW, and the 240 spare cells draw nothing. Against the grid, both levels at
1.25 times the workload drop 0.823% on VDD and 0.662% on VSS (2% per rail), and the east VDD tap carries 85.9 mA,
33.6% of its DC limit, the most of any element (own check ``make check-grid``, run own-checks-153-2). The plan
estimated 0.86%, 0.70% and 35%.

Own checks
----------

The own checks ran on the final layouts (run own-checks-153-2, ``make own-checks-153`` by its parts): scan shift
through all 33 chains of the top and the 6 of the partition, with ``search_flush`` on chain 4; reset values with
clocks running and stopped, on RTL and netlists; MBIST over all eleven SRAMs and the TAP run on the netlists;
utilization 52.16%; both channels 29.76 um; flat timing in every mode and corner (the table above); the taps; the
stricter antenna deck on the merged GDS (worst gate 197.4, none at 200 or more); the top's full equivalence proof,
synthesized and routed netlists equal to the RTL; and the grid. All pass. The March gate's enable check on the
grade's partition (run clock-gate-153-1, ``make check-clock-gate-153``) gives setup +4.594 ns and hold +1.076 ns at
slow, +5.608 ns and +0.418 ns at fast.

Hand-off trial
--------------

``make handoff-153 HANDOFF_RUN=handoff-153-1 HANDOFF_UNSIGNED=allow`` wrote 26 files and ``MANIFEST.txt`` to
``build/handoff153``: both levels' GDS, LEF, Liberty at three corners, netlists, SPEF and constraints, each level's
constraints written out flat for func, shift and mbist, the grid reports and the MBIST and TAP logs. The manifest
marks it NOT SIGNED OFF, because the top's sign-off ended FAIL on levels, so it is a trial of the recipe and not a
hand-off.
