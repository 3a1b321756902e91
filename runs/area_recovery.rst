Area recovery of the secondary step (release 1.1)
=================================================

Design review F8 left the top's own logic at 44,490 cells (run signoff-top-4), three times the plan's estimate and
99% of sign-off's ceiling of 45,000. The secondary step takes 40.6% of the shortest burst period, so a slower step
was expected to give area back. The RTL change that follows was made after the 1.0 freeze (c150a96) for that
review item; the new freeze is ff07784.

Where the area sits
-------------------

Each unit synthesized by itself with the project's synthesis script and the core clock alone (``make step-cells``;
run step-cells-1 on the RTL of v1.0, run step-cells-2 on ff07784). Logic cells are all cells but buffers, ties,
SRAMs and partitions, as sign-off counts the top's own logic; the top's figure is from its own synthesis.

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.0 logic cells
     - 1.0 registers
     - 1.1 logic cells
     - 1.1 registers
   * - secondary step (``cs_readback`` with its units)
     - 26,957
     - 3,084
     - 25,307
     - 2,754
   * - FFT and complex multiplier (``cs_fft128``)
     - 8,913
     - 804
     - 8,080
     - 751
   * - SSS match (``cs_sss_match``)
     - 3,605
     - 559
     - 3,605
     - 559
   * - channel estimate and combining (``cs_chan_est``)
     - 1,185
     - 173
     - 1,185
     - 173
   * - sequence generators (``cs_sss_gen``)
     - 136
     - 22
     - 136
     - 22
   * - read-back sequencer's own logic
     - 13,118
     - 1,526
     - 12,301
     - 1,249
   * - candidate list (``cs_peak``)
     - 7,633
     - 2,292
     - 7,633
     - 2,292
   * - top's own logic (``livorno_cs``)
     - 44,490
     - 7,986
     - 42,868
     - 7,661

The read-back sequencer's own logic is the largest part: about 40 registers of 14 to 40 bits (burst prediction
and its 28-step division, the read engine, the pass-1 correlator and metrics, the fraction's division, the CORDIC
and the result fields), most with an adder or comparator of their own and load multiplexers, 1,526 registers in
all. The FFT unit
is mostly the complex multiplier (four real 17 x 17 products with three partial products each, registered in five
stages). The match's eight lanes of 23-bit accumulators are about 3,600 cells, and the candidate list holds two
eight-entry lists of 83-bit entries (1,328 registers).

Cycles by phase
---------------

From simulation of the RTL (run step-timing-1, ``make step-timing``), frozen rings to result, one register stage
at the top on the read-back responses. The figures are the same on v1.0 and on ff07784.

.. list-table::
   :header-rows: 1

   * - Job
     - Total
     - Pass 1
     - Four PSS
     - Four SSS
     - Match
     - Rings released
   * - candidate
     - 29,952
     - 5,889
     - 8,488
     - 9,524
     - 6,051
     - 21,659
   * - tracking
     - 5,876
     - 5,876
     - n/a
     - n/a
     - n/a
     - 5,853

The specification's budget is 66,355 cycles (one step between two bursts at 73,728 cycles, 10% to spare), so the
step could take about 36,400 cycles more. Pass 1 and the eight loads need one complex product a cycle (5,120 and 1,024
products), the FFT one every four cycles, the combining one every three, and the match one for each score.

What limits a slower step: the bench's cases
--------------------------------------------

The bench is fixed for this release. Its cases with several candidates were generated with the candidates placed
so that each capture takes the burst right after the previous step (the test plan, section Test signals). The
step's length decides which burst the next candidate captures, and every report carries that burst's position.
Run step-timing-1 stalls the step after the match on copies of the RTL and runs the four bench runs that have
several jobs:

.. list-table::
   :header-rows: 1

   * - Extra cycles
     - multicell
     - workload
     - aligned
     - track
   * - 0, 1,000, 2,000, 3,000, 3,500
     - pass
     - pass
     - pass
     - pass
   * - 1,500
     - pass
     - FAIL: busy probe (debug read between two jobs)
     - pass
     - pass
   * - 4,000, 4,500, 6,000
     - FAIL: 2 of 4 cells reported
     - FAIL: 1 of 2 cells reported
     - pass
     - pass

So a step that passes the fixed bench may take at most about 3,500 cycles more than 1.0's, 12% more. (The 1,500
failure is a race of the bench's busy probe with the few idle cycles between two jobs, listed in the test plan.)

Three attempts
--------------

1. One real multiplier shared over four cycles, and a four-lane match. Pass 1, the loads and the combining then
   take four cycles a product and the match 84 passes: about 55,700 cycles for a candidate, within the budget,
   and an estimated saving of about three quarters of the multiplier and half of the match (some 6,000 cells;
   an estimate from the table above, not built). It is 25,700 cycles longer than 1.0, far beyond the bench's
   3,500, so it cannot pass the fixed bench.
2. Two real multipliers, a complex product every two cycles, with the eight-lane match. Pass 1 and the loads take
   6,144 cycles more (36,100 in all), again beyond the bench's tolerance. A radix-2x2 FFT (two stages in one pass
   over the buffer) would win back about 6,100 cycles, but needs the same two multipliers and more buffering, and
   its net saving on top of attempt 3 was estimated at a few hundred cells. Not built.
3. Reductions at the same cycle count (built, ff07784): the complex product from three real products,
   ``(x_I + x_Q) w_I``, ``x_I (w_Q - w_I)`` and ``x_Q (w_I + w_Q)``, which give the same exact sums; in the
   read-back sequencer the quotient shifts into the dividend register, the fraction's remainder lives in its
   numerator, the cross product of pass 1 sums in the CORDIC registers, the coefficient signs take one lookup per
   part, and the result, measurement and debug fields come from the registers that already hold them. The bench
   passes on all nine runs and the cycle counts are unchanged. The step loses 1,650 cells (6.1%) and the top's
   logic 1,622.

Result against the aim
----------------------

The aim was at most 13,000 cells for the step and 32,000 for the top's logic. Release 1.1 reaches 25,307 and
42,868. The bench's case spacing limits a slower step; at the same rate, the remaining area is the read-back
sequencer's dedicated datapaths, which a sequencer around one shared arithmetic unit would replace, and the match,
whose lanes set its rate. Both need new bench cases or a redesign of the sequencer, and are left open.

RTL freeze
----------

The RTL is frozen again at ff07784, the commit of attempt 3, for design review F8. Nothing in ``rtl/`` changed after
it; the later commits change the layout scripts, the checks and the records.

The top at its smaller size
---------------------------

The top was synthesized and laid out again from ff07784's RTL with the partition's views of release 1.0 (the
partition's RTL, layout and views are unchanged; its whole sign-off, run signoff-partition-6, recorded every figure
as signoff-partition-5 did, and its eight hand-off files equal release-1's by sha256). The spine is sized as in the
closure, from the synthesized cell area with scan flops counted (834,134 um2 against 865,939) and the growth factor
of 1.091. Measured the same way (routed cells without fill over synthesized cells), the growth was 1.099 on the
first layout of this release and 1.102 on release 1.0's layout rebuilt from v1.0 (run rebuild-v1.0), so the factor
stands. The spine is 816.7 um high instead of 843.2, and the die is 2,458.56 x 3,296.16 um = 8,103,807 um2, 65,054
um2 (0.8%) less than 1.0's 8,168,861 um2. The partitions two by two, the 29.76 um channels, the corridors, the tap
plan (written by the floorplan, ``make check-taps`` PASS), the grid and the forward bus's fences are as designed;
the north taps moved 26.46 um down with the outline.

The first layout (route-top-5) passed the whole sign-off (signoff-top-5), but its worst setup was +0.205 ns, in
shift mode, from ``fwd_rst_n`` to the forward bus's reset pins against the 7.2 ns bound. The placer had put the
forward domain's reset synchronizer and the test-mode multiplexer behind it at the east end of the spine (x = 2,142
um), while the pin and stage 1 are at the west edge, so the path crossed the spine twice; in release 1.0's layout
they sat at x = 161 um and that path had +1.206 ns (run rebuild-v1.0). The floorplan now fences both with stage 1
(commit 54d3048). In route-top-6 the path has +1.326 ns and the top's worst setup is +0.703 ns, on the complex
multiplier's weight pre-sums after the twiddle table.

Sign-off of the top, run signoff-top-6 (commit 54d3048, ``--record``, 41 min 8 s at 10 jobs; the five faults, 5 of
5 caught, ran in it)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  placement    3 of 3 items passed, 39 s
   PASS  antenna      1 of 1 items passed, 58 s
   PASS  bench        15 of 15 items passed, 110 s
   PASS  grid         7 of 7 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  crossings    13 of 13 items passed, 126 s
   PASS  macros       11 of 11 items passed, 175 s
   PASS  parasitics   3 of 3 items passed, 182 s
   PASS  electrical   28 of 28 items passed, 188 s
   PASS  corners      15 of 15 items passed, 191 s
   PASS  slack        69 of 69 items passed, 200 s
   PASS  coverage     3 of 3 items passed, 292 s
   PASS  clocks       42 of 42 items passed, 378 s
   PASS  exceptions   3 of 3 items passed, 380 s
   PASS  constrained  26 of 26 items passed, 382 s
   PASS  sdc          32 of 32 items passed, 426 s
   PASS  power        6 of 6 items passed, 506 s
   PASS  lvs          11 of 11 items passed, 782 s
   PASS  ir           2 of 2 items passed, 816 s
   PASS  routing      6 of 6 items passed, 890 s
   PASS  rtl          7 of 7 items passed, 954 s
   PASS  gatesim      18 of 18 items passed, 992 s
   PASS  mutants      2 of 2 items passed, 1986 s
   PASS  drc          3 of 3 items passed, 2379 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 81 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS livorno_cs: 31 passed; not applicable: frozen, rebuilt, record

Worst paths of run signoff-top-6 over every mode and corner (generated by scripts/timing_excerpt.py from the run's timing tables).

Setup:

=====  ===============  ==========================================  =============================================  ==========
Mode   Corner           Start point                                 End point                                      Slack (ns)
=====  ===============  ==========================================  =============================================  ==========
func   slow_1p08V_125C  u_secondary.u_fft.twiddle_q[1]$_DFF_PP0_/Q  u_secondary.u_fft.op_w_sum[15]$_DFFE_PP0P_/D   +0.703
mbist  slow_1p08V_125C  u_secondary.u_fft.twiddle_q[1]$_DFF_PP0_/Q  u_secondary.u_fft.op_w_sum[15]$_DFFE_PP0P_/D   +0.703
func   slow_1p08V_125C  u_secondary.u_fft.twiddle_q[1]$_DFF_PP0_/Q  u_secondary.u_fft.op_w_diff[12]$_DFFE_PP0P_/D  +0.704
mbist  slow_1p08V_125C  u_secondary.u_fft.twiddle_q[1]$_DFF_PP0_/Q  u_secondary.u_fft.op_w_diff[12]$_DFFE_PP0P_/D  +0.704
func   slow_1p08V_125C  u_secondary.u_fft.twiddle_q[1]$_DFF_PP0_/Q  u_secondary.u_fft.op_w_sum[13]$_DFFE_PP0P_/D   +0.713
=====  ===============  ==========================================  =============================================  ==========

Hold:

=====  ===============  ================================  =====================================  ==========
Mode   Corner           Start point                       End point                              Slack (ns)
=====  ===============  ================================  =====================================  ==========
func   fast_1p32V_m40C  u_peak.new_entry[38]$_DFF_PP0_/Q  u_peak.insert_entry[38]$_DFF_PP0_/SCD  +0.092
mbist  fast_1p32V_m40C  u_peak.new_entry[38]$_DFF_PP0_/Q  u_peak.insert_entry[38]$_DFF_PP0_/SCD  +0.092
shift  fast_1p32V_m40C  u_peak.new_entry[38]$_DFF_PP0_/Q  u_peak.insert_entry[38]$_DFF_PP0_/SCD  +0.092
func   fast_1p32V_m40C  u_peak.new_entry[27]$_DFF_PP0_/Q  u_peak.insert_entry[26]$_DFF_PP0_/SCD  +0.094
mbist  fast_1p32V_m40C  u_peak.new_entry[27]$_DFF_PP0_/Q  u_peak.insert_entry[26]$_DFF_PP0_/SCD  +0.094
=====  ===============  ================================  =====================================  ==========

Sign-off's RTL check says that it is not a full proof: 95 of 24,089 compare points rest on 20,000 random cycles
(88 in signoff-top-5). All are partial-product registers of the complex multiplier in ``u_secondary.u_fft``:
``low_1``, ``low_2``, ``low_3``, ``middle_1``, ``middle_2`` and ``middle_3`` (14 bits each), ``top_1`` (4),
``top_2`` (3) and ``top_3`` (4). The own check ``make check-equiv-top`` proves the top's synthesized and routed
netlists equal to the RTL in full (the checker accepted the certificate; partitions and SRAMs compared at their
pins, scan held off), and its self-test, one ``nand2`` of the routed netlist made a ``nor2``, is not proven (run
own-checks-3).

Own checks on the same layouts, run own-checks-3: scan shift through all 6 partition and 32 top chains, reset
values with the clock stopped, MBIST over the eleven SRAMs from the TAP and from APB and the TAP run on the routed
netlists, utilization 51.80%, channels 29.76 um, flat timing, taps, the stricter antenna deck and the top's
equivalence all PASS. Flat timing of both levels: setup +0.812 ns in ``func`` and ``mbist``, +0.244 ns in
``shift`` (``rst_n`` through a partition's test-mode reset multiplexer to its own flops, +0.240 ns on release 1.0's
layouts), hold +0.085 ns. The stricter antenna deck finds 1,119 gates at a metal ratio of 100 or more, the worst at
199.9 (1,785.41, 2,639.04 um, inside a partition), none at 200 or more.

Grid check at 1.25 times the peak workload (``reports/grid_drop.rpt``)::

   rail  level        drop mV  % of supply  worst at
   VDD   top            12.44        1.037  u_antenna2 (642.5100, 653.9400)
   VDD   partition       0.53        0.044  _13223_ (703.3100, 974.9080)
   VDD   sum            12.98        1.081  PASS
   VSS   top             9.49        0.791  u_antenna2 (642.5100, 654.1040)
   VSS   partition       0.45        0.037  FILLER_153_1832 (891.3600, 593.4600)
   VSS   sum             9.94        0.829  PASS

No strap, via or tap of either level carries more than 50% of its DC limit; the worst is the east VDD tap at 41.0%
(105.0 mA), the east VSS tap at 34.1% (87.3 mA).

Margins against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Margin
     - Bar
     - 1.0
     - 1.1
     - Cause of a change
   * - top setup, slow corner, every mode
     - at least +0.680 ns
     - +0.680 ns
     - +0.703 ns
     - the result SRAM's path improved; the worst is now the multiplier's weight pre-sums
   * - top hold, fast corner, every mode
     - at least +20 ps
     - +0.089 ns
     - +0.092 ns
     -
   * - top static drop at the workload
     - 1.0%
     - 0.814%
     - 0.830%
     - shrinks by 0.016 points: the spine's logic was placed anew on a die 26.46 um lower, with the east taps
       unchanged, so the currents share the five taps differently (the east VDD tap takes 105.0 mA against 99.1)
   * - both levels at 1.25 times, VDD / VSS
     - 2% per rail
     - 1.061% / 0.990%
     - 1.081% / 0.829%
     - VDD shrinks by 0.020 points for the same reason; VSS improves
   * - current at 1.25 times
     - 70% of the DC limit
     - 38.7%
     - 41.0%
     - the east VDD tap's share, as above
   * - stricter antenna deck
     - no gate at 200 or more
     - 199.9
     - 199.9
     - the same gate inside a partition
   * - power at the workload
     -
     - 177.2 mW
     - 173.5 mW
     - 3.7 mW less: fewer registers and cells in the spine (the partitions draw 32.1 mW each, as before)

GDS checksums
-------------

The top's merged GDS is now written without time stamps (commit 68b43b0). The GDS of route-top-5, built at 0e19128
and built again from scratch at 647cc03, had the same sha256 both times (8b73d9bd...), where release 1.0's builds
differed by the merge's time stamp.
