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
Path group                       Release 1.3/1.4 routed  Placed (6.510 ns)   Routed, t153-route-1  Routed, final
================================ ======================= =================== ===================== ==============
Result SRAM to ``report_data``   +0.890                  -0.439              +0.144                +0.385
Result SRAM, any end             +0.881                  -0.516              +0.144                +0.368
FFT SRAM read                    +1.134                  +0.148              +0.393                +0.520
Channel SRAM read                +0.928                  +0.172              +0.394                +0.517
``state[3]`` to ``coeff_im``     +0.910                  +0.233              +1.091                +1.167
FFT twiddle multiplier           +1.282                  +0.622              +0.929                +1.028
MBIST controller (March compare) +0.949                  -0.029              +0.255                +0.439
Tracking loop                    +0.777                  -0.809              +0.511                +0.675
Report and ``fcw`` ports         +1.159                  +1.120              +0.982                +0.689
Sample ports                     +1.683                  +1.250              +1.146                +1.004
Out of the partitions            +1.472                  +1.179              +1.095                +0.539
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
  which keep at least +1.308 ns of setup and +0.437 ns of hold in the flow's report, pay for it. Global routing left an overflow of 2 (0.2% of the die above 100%, in
  the channel near the south edge), which detailed routing cleared with no violation.

Sign-off's timing groups on the final layout (run t153-timing-2) read setup +0.320 ns at slow in func and mbist
(+1.791 ns in shift) and hold +0.087 ns at fast in every mode. The top's flush flop of release 1.3 is now an
ordinary scan flop: the scan check finds ``search_flush`` on chain 4, at place 1,187 of 1,198 (run scan-153-1),
and fails for a flop name that is on no chain.

Flat timing and the reset pins
------------------------------

Flat timing of both routed netlists with their parasitics (``make check-timing`` with the grade's constraints, run
flat-153-1) passes in every mode and corner, and it now reports the reset pins by themselves.

====== ====== ========= ======== ==============
Mode   Corner Setup WNS Hold WNS Reset pins WNS
====== ====== ========= ======== ==============
func   slow   +0.275    +0.278   +4.716
func   fast   +1.895    +0.104   +6.180
shift  slow   +0.489    +0.278   +0.489
shift  fast   +4.435    +0.104   +4.435
mbist  slow   +0.275    +0.278   +4.716
mbist  fast   +1.895    +0.104   +6.180
====== ====== ========= ======== ==============

The reset pins are not crossings, so both levels keep their 7.2 ns bound, with its reason in the constraints. In
shift the path from ``rst_n`` through a partition's reset bypass takes 6.71 ns flat, the worst setup path of that
mode. With the bound lowered to 5.0 ns in a copy of the constraints, the same check fails in shift at the slow
corner with -1.711 ns (run flat-153-bad-1), so the plan's 6.5 ns would have failed by 0.2 ns.
