Release 1.2: tracking requests that outlive tracking, fixed by ECO
==================================================================

Release 1.1 held one defect that no bench run reached. When CTRL.track_en falls, ``cs_track`` returns to its initial
state, but a request that it has already handed to the secondary step stays held: ``trk_pending`` in
``cs_readback`` was cleared only by ``grant_track``, which did not look at ``trk_active``, and ``S_TRACK_DONE``
always raised ``res_valid`` and ``trk_resp_valid``. The MBIST clear reaches the step only through ``trk_active``.
A second reading found that one write of CTRL = 0x101 was judged against the idle CTRL from before the write,
because ``mbist_idle`` is built from ``cfg_search_en`` two cycles late, so the start was accepted together with the
search.

We fixed both in the RTL and brought the fix into 1.1's routed top as a functional ECO, with spare cells added on
the spine while the layout was open. The partition is unchanged.

The defect, shown first
-----------------------

Three new bench runs (``eco/bench_runs.rst``) were written from the specification and run on 1.1's RTL before the
fix (run eco-bench-1). All three fail there:

.. code-block:: text

   track_off     ERROR at 2357.043 us: report 3 (kind 10, pci 243, pos 8342) after tracking was turned off
                 ERROR at 2881.754 us: report 5 (kind 10, pci 683, pos 13889) after tracking was turned off during its job
   track_switch  ERROR at 2356.645 us: fcw_word 800692 after the lock on B, expected 7ff9cd from its first measurement (freq -20293)
   track_mbist   ERROR at 2390.930 us: STATUS after CTRL = 0x101: read 00000010 at 00c, expected 00000041 under mask 00000053

Case (a), tracking turned off while a request is held, gives A's stale report after the write. Case (b), a lock on
B while A's request is held, makes B's tracker take A's measurement as its own and strobe the word from it. Case
(c) did not show as the issue's reading expected: the MBIST idle rule does not let the stale request survive an
MBIST run, because the step grants it straight after the identification while that report is still queued, so the
core is never idle with the request held. The stale job then runs, and a start written right after the
identification's report is refused although the specification requires it to be accepted. ``track_mbist`` keeps
that check, and the CTRL = 0x101 write, which starts a run and clears the counters a second time at its end.

The rule and the fix
--------------------

The interface specification (sections Frequency control word and MBIST) and the specification's secondary step
(section Sharing bursts) now state the rule, and ``model/track.py`` follows it:

* Once tracking has ended, a request that the step holds is dropped, and a tracking job that is already running
  goes to its end but gives neither a report nor an answer. The request's position and frequency belong to a lock
  that no longer exists, so running it later would report a cell nobody asked for, or hand its measurement to the
  next lock.
* An MBIST start is judged against CTRL both before and after the write that carries it, so CTRL = 0x101 is
  refused and its search enable takes effect as written.

In the RTL (``eco/rtl.patch``) ``grant_track`` is gated with ``trk_active``, ``trk_pending`` clears while
``trk_active`` is low, ``S_TRACK_DONE`` and ``S_SKIP`` raise their strobes only while ``trk_active`` is high, and
the MBIST controller's idle input is also gated by ``ctrl_idle`` (both CTRL enables low as written). No register is
added. ``trk_active`` can rise again only on an identification result, which no tracking job gives, so its level at
the end of a job tells whether tracking ended during it. On the patched RTL the three new runs and the nine
released ones pass (run eco-bench-1).

The ECO
-------

``make eco-gds`` works on 1.1's routed database (``results/.../base/6_final.odb``) and writes the flow variant
``eco``. Its stages:

1. Synthesis of the patched RTL with 1.1's script, constraints and partition views.
2. The points whose next state changed, found by comparing the old and the new synthesized netlist register by
   register. For each, the new netlist's fan-in cone is copied into the database down to registers, ports and macro
   pins, or to a released net that carries the same function. A released net is read only where its paths had at
   least 1.3 ns of setup slack in 1.1 and where the routed net still carries the old netlist's values, since timing
   repair had remapped some of the released logic. The old netlist with the patch in it is compared with the new
   one again, and where a patched point still differs, its reused nets are copied in the next round. Five rounds
   ended with the two netlists equal.
3. Every released net that the new logic reads gets a buffer beside its driver, and the new loads hang on it. At
   the fanout limit of 8, the farthest released load moves onto the buffer as well.
4. The released cells that were left without loads are removed, up their cones, with the antenna diodes on their
   nets.
5. The spare-cell groups (integration notes, section Spare cells).
6. Fill out, the new cells placed beside what they connect to and legalized with every released cell locked.
7. Timing repair at the placement's estimate and again on extracted wires, with the released cells and nets held
   untouchable, so that only the new cells are sized and buffers go only on nets that new cells drive.
8. Incremental global route, the wires of every touched net destroyed and routed again, antennas checked, fill
   placed again, then the flow's final report and the GDS.

.. list-table:: The patch (run eco-route-2)
   :header-rows: 1

   * - Item
     - Count
   * - Points changed, registers' data inputs
     - 157: 114 in the secondary step (26 ``elapsed``, 24 ``predicted``, 24 ``job_pos``, 16 ``job_freq``,
       10 ``job_pci`` and 14 bits of nine other registers), 43 in the MBIST controller
   * - Cells copied from the new netlist
     - 855
   * - Released nets read by the new logic
     - 274, and 613 shield buffers on them
   * - Released loads moved onto a shield at the fanout limit
     - 6
   * - Released cells removed (dead logic)
     - 483
   * - Spare cells
     - 432 in 48 groups, with 48 tie cells
   * - Repair on the new nets
     - 43 buffers in, 40 out, 679 new cells resized
   * - Nets routed again
     - 2,232 by the layout stage, 3,196 by sign-off's count (which also counts nets whose wires the router moved)

Getting there
-------------

The first layouts met the flow's own timing and missed sign-off's, each for a cause that the next one removed.
Figures are sign-off's slow-corner setup (``--only slack``), against 1.1's +0.703 ns.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Setup
     - Cause of the worst path
   * - eco-route-1a
     - cones copied as synthesized, no repair
     - -1.748 (flow)
     - the copied cones' smallest cells on spine-length wires
   * - eco-route-1b
     - repair at the placement's estimate
     - +0.405
     - repair put inverter pairs on released nets, which slowed a released path into the channel SRAM
   * - eco-route-1c
     - shield buffers, repair only on nets that new cells drive
     - +0.599
     - several shielded state-decode nets in series on a released path, 0.39 ns slower than in 1.1
   * - eco-route-1d
     - every cone copied down to registers
     - +0.463 (flow)
     - the new logic itself, 17 gates deep and spread over the step
   * - eco-route-1e
     - released nets read only with 1.3 ns of slack in 1.1
     - +0.698
     - a released path 4 ps slower than in 1.1
   * - eco-route-1f
     - released nets read only where the routed net carries the old function
     - +0.695
     - as above; the own equivalence proof of eco-route-1e had found one reused net remapped by 1.1's repair
   * - eco-route-2
     - the same, rebuilt from an empty patch folder
     - +0.695
     - GDS sha256 fe0fea06... in both builds

The proof that found the remapped net is the own check ``make check-equiv-top`` on the ECO's routed netlist: it
named three data points of one register and the copied ``eco_396``, which should have been the complement of a
released net. The routed-function test in the patch then left that net alone.

Sign-off and margins
--------------------

The whole sign-off of the ECO (run signoff-eco-1, ``signoff run signoff/livorno_cs_eco.toml -j 10 --record`` on
aa6a4e2, 43 min 42 s) ends SIGNOFF PASS with 32 checks. Its configuration includes the top's limits and taps, the
``[frozen]`` table against 1.1's routed DEF, and the ECO's goals. The bench's eighteen items include the three new
runs; gatesim runs all twelve on the resynthesized netlist and on the ECO's routed netlist; equivalence compares the
routed netlist with the resynthesized patched RTL, and the RTL check with the patched RTL. All five faults apply to
the ECO, since each is planted in ``rtl/`` and ``make eco-src`` carries it into the patched copy, and all five are
caught::

   PASS  bench        18 of 18 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  slack        69 of 69 items passed, 165 s
   PASS  frozen       5 of 5 items passed, 264 s
           note: placement: frozen.except allows 483 changes
           note: clock_tree: frozen.except allows 48 changes
   PASS  rtl          7 of 7 items passed, 1161 s
           note: not a full proof: 93 of 24089 compare points rest on 20000 random cycles (u_secondary.u_fft.low_1[10], ...)
   PASS  gatesim      24 of 24 items passed, 1294 s
   PASS  mutants      2 of 2 items passed, 2438 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       5 of 5 items passed, 162 s
   SIGNOFF PASS livorno_cs_eco: 32 passed; not applicable: rebuilt, record

The goals are the ECO's plan: at most 2,500 cells added (1,928), 600 removed (483), none moved or resized (0 and 0),
and 3,500 nets routed again (3,196).

.. list-table:: Margins kept from release 1.1
   :header-rows: 1

   * - Figure
     - Kept at
     - 1.1
     - 1.2
     - Runs
   * - Setup, slow corner, every mode
     - +0.680 ns
     - +0.703
     - +0.695 (``state[3]`` to ``coeff_im``, a released path)
     - signoff-top-6, signoff-eco-1
   * - Hold, fast corner, every mode
     - +20 ps
     - +0.092
     - +0.070 (``cand_pos_q[6]`` to the next flop of its scan chain)
     - signoff-top-6, signoff-eco-1
   * - Static drop at the workload
     - 1.0%
     - 0.830%
     - 0.830%
     - signoff-top-6, signoff-eco-1
   * - Both levels at 1.25 times, VDD / VSS
     - 2%
     - 1.081% / 0.829%
     - 1.082% / 0.829%
     - own-checks-3, own-checks-eco-1
   * - Worst current, 1.25 times
     - 70% of the DC limit
     - 41.0% (105.0 mA, east VDD tap)
     - 41.0% (105.0 mA, east VDD tap)
     - own-checks-3, own-checks-eco-1
   * - Stricter antenna deck
     - no gate at 200 or more
     - 199.9
     - 199.9 (inside a partition), 1,153 gates at 100 or more
     - own-checks-3, own-checks-eco-1
   * - Flat timing, setup func / shift / mbist, hold
     - positive
     - +0.812 / +0.244 / +0.812, +0.085
     - +0.777 / +0.230 / +0.777, +0.085
     - own-checks-3, own-checks-eco-1
   * - Power at the workload
     - reported
     - 173.5 mW
     - 173.5 mW
     - signoff-top-6, signoff-eco-1

The own checks on the ECO's netlists (run own-checks-eco-1, ``make own-checks-eco``) pass: scan shift through the 6
partition and 32 top chains, reset values with clocks running and stopped on the patched RTL and the netlists, MBIST
over the eleven SRAMs and the TAP run, the grid at 1.25 times the ECO's workload, utilization and channels, flat
timing in every mode, the taps, the stricter antenna deck, the full equivalence proof of the ECO's synthesized and
routed netlists with the patched RTL, and the check that ``signoff/livorno_cs_eco.frozen.toml`` lists exactly the
cells that the ECO removed. They took 26 min 31 s. The frozen table's check was seen to fail on a list with one
removed cell left out (``make check-eco-frozen-self-test``).

Setup is 8 ps under 1.1's. The worst path, ``state[3]`` to ``coeff_im``, has no new cell on it: it crosses four
state-decode nets that the new logic reads, and each shield buffer's pin and the fanout of one adds 14 to 29 ps,
0.142 ns in all on that path, which had +0.82 ns in 1.1. Hold fell by 22 ps on the scan path from ``cand_pos_q[6]``
to the next flop of its chain (``u_peak.insert_entry[55]``). In 1.1 that register also drove ``_42714_``, a gate of
``job_pos``'s old cone. The sweep removed the gate, a shield buffer took its place and the net was routed again, and
its data now arrives earlier at the chain's next flop.

Open or weak
------------

* The ECO is large for a two-line RTL change: 855 copied cells and 613 shield buffers, because synthesis of the
  patched RTL restructured the step's state decoding, and the copied cones are read from registers or from
  released nets with slack to spare rather than from the nearest equal net.
* The partition has no spare cells.
* The bench's new runs depend on the step's present length (``eco/bench_runs.rst``, section What is not checked),
  and part of the second phase of ``track_off`` plays samples faster than the interface allows.
* Neither the MBIST clear during a tracking job nor the end of tracking while a job waits for its burst is run.
