The March engine's gate in gate-level simulation
================================================

Release 1.4 clocks the partition's March engine ``u_mbist`` through the clock gate ``u_mbist_gate`` (cell
``sg13g2_slgcp_1``), so that the engine's registers are clocked only while a run needs them. The SRAMs of the ring
stay on the free-running ``clk``. The first version of the gate took its enable straight from the engine,
``mbist_busy_int || mbist_start_q``. With it the top's sign-off failed in gate-level simulation (run
signoff-top14-1), where the top is its synthesized netlist with cells from the Liberty and no delays, the partitions
are RTL and the runs start from random states (seeds 1 to 3):

.. code-block:: text

   fail synth/test=registers+resets: fails from seed1, seed2, seed3: BENCH FAIL, after: ERROR at 74.070 us:
   MBIST_RESULT after overlapping starts: read 00010600 at 030, expected 00010000 under mask 000707ff

Bits 9 and 10 of MBIST_RESULT are the fail bits of partition 3's two SRAMs. The record Partition power, release 1.4
(section The March engine's gate) named a likely cause, a loop through the gate's latch that zero-delay simulation
of the top's netlist resolves in the wrong order, so that the engine reads the SRAMs one cycle early. That cause was
never shown. This record traces the failure in the simulator and finds another one.

Cause
-----

In every run that failed the MBIST check, one partition's engine was never reset. A partition's ``core_rst_n`` comes
from its reset synchronizer, and in a random start state the synchronizer's last flop starts at 0 in about half the
partitions. Its ``core_rst_n`` is then low from time zero and never falls. The RTL's registers are written as
``always_ff @(posedge clk or negedge rst_n)``, so without that falling edge their reset branch runs only on a clock
edge while the reset is low. The registers on ``clk`` see 13 such edges during the bench's reset, but the gate is
closed then, because its enable is 0 unless busy or the start register happens to start at 1. The engine's registers
therefore keep their random start values (state, drain counter, the compare pipeline and ``bist_ren``) until the
first start opens the gate. What happens then depends on those values. An engine left in DRAIN takes the start pulse
there and does not run (with seed 1 it falls back to IDLE), and the controller marks both of its fail bits when its
time limit runs out (the MBIST run then takes 59.8 instead of 37.4 us). An engine left in IDLE starts normally, but
the stale entries of its compare pipeline are checked two cycles after the start, and both fail bits set.

Silicon has no such hazard. The flops' reset is a level (the cell's ``RESET_B``), and it holds the engine's
registers at 0 while ``core_rst_n`` is low, whether the gated clock runs or not. The effect belongs to the
simulation's start state, and it is neither an ordering effect of zero delays nor tied to the top's netlist.

Trace of the failing cycle
--------------------------

The probes were ``$display`` statements in modules bound into the scratch copy's ``cs_antenna`` and ``cs_mbist``. In
the team's simulator, seed 1 reproduces sign-off's message, with partition 3 (run probe-k1-6, instance paths
shortened):

.. code-block:: text

   K1R 0.001 ns dut.u_antenna3: start state rst_n 1 core_rst_n 0 busy 0 state 2 check_valid 00 bist_ren 1 enable 0
   K1R 1.000 ns dut.u_antenna2: core_rst_n falls
   K1R 90.425 ns dut.u_antenna3: core_rst_n rises after 13 clk and 0 gated edges in reset (fell: 0); busy 0 state 2 check_valid 00 bist_ren 1 enable 0
   MBIST run: 59.8 us
   ERROR at 75.650 us: MBIST_RESULT after overlapping starts: read 00010600 at 030, expected 00010000 under mask 000707ff

Partition 2 had started with its synchronizer at 1, so its ``core_rst_n`` fell at 1 ns and its engine was reset.
Partition 3's engine was still in DRAIN (state 2) when the reset ended. The first start, every event of the gate
and the engine (run probe-k1-17, same seed):

=========== === ====== ===== ========= ===== ==== ===== ===== ======================================================
Time (ns)   clk enable latch gated_clk start busy state drain Note
=========== === ====== ===== ========= ===== ==== ===== ===== ======================================================
15766.503   1   0      0     0         0     0    2     2     rising edge k, the latch is closed
15766.503   1   1      0     0         1     0    2     2     ``mbist_start_q`` rises after the edge, the latch holds
15770.120   0   1      1     0         1     0    2     2     falling edge, the latch opens
15773.737   1   1      1     1         1     0    2     2     edge k+1 and the gated edge in one time step, the
                                                              engine samples start 1 in state 2
15773.737   1   0      1     1         0     0    0     3     after the edge DRAIN has gone to IDLE, busy stays 0
15777.354   0   0      0     0         0     0    0     3     the latch takes enable 0, no further gated edge
=========== === ====== ===== ========= ===== ==== ===== ===== ======================================================

The enable changes only while ``clk`` is high, the latch passes it only while ``clk`` is low, the gated edge comes in
the same time step as the clock edge, and the engine samples the start before its registers and ``mbist_start_q``
change. Nothing in this cycle happens in the wrong order. The engine simply starts from a state that reset should
have cleared. With seed 2 partition 2's engine started in IDLE with ``check_valid`` 10 and ``bist_ren`` 1 left over.
It started its run at 15773.737 ns, and its fail bits were set at the third gated edge, 15788.205 ns, before the
engine had issued a read of its own (MBIST_RESULT 00010180).

Probe runs
----------

The scratch build is a copy of release 1.4's RTL with the first gate's enable put back in ``cs_antenna`` (and the
two registers of the released enable removed), with release 1.3's synthesized top netlist, release 1.3's bench and
the kit's SRAM model with FUNCTIONAL. ``registers+resets`` is the test in every run. Random start states are
Verilator's ``--x-initial unique`` with ``+verilator+rand+reset+2``, and in the team's simulator a two-state start
drawn at random for every ``cs_antenna`` instance (the top's netlist then starts from X).

============ ================================================================ ========= ================================
Run          Build                                                            Seeds     Result
============ ================================================================ ========= ================================
probe-k1-1   Verilator, the kit's cell models                                 1 to 3    no verdict on the gate: wrong
                                                                                        ``fwd_out`` from 0.155 us, 1450 s
                                                                                        a run
probe-k1-2   Verilator, cell models made from the Liberty functions, the      1 to 3    BENCH PASS
             gate cell written from its statetable
probe-k1-3   as probe-k1-2, the gate cell as one ``always_latch``             1 to 3    BENCH PASS
probe-k1-4   as probe-k1-3, the netlist flattened with its cells              1 to 3    BENCH PASS
probe-k1-5   the team's simulator, the kit's cell models, the project's       X, 1 to 3 from X the MBIST part passes,
             runner's netlist copy without flop delays                                  seed 1 FAIL 00010600, seed 2
                                                                                        FAIL 00010180, seed 3 PASS
probe-k1-6   probe-k1-5 with the engine and reset probes                      1 to 3    as probe-k1-5, traced above
probe-k1-7   probe-k1-6 with the released gate                                1 to 3    BENCH PASS
probe-k1-8   probe-k1-6                                                       1 to 12   6 FAIL, each with exactly one
                                                                                        engine not reset
probe-k1-9   probe-k1-6, the gate also open while ``core_rst_n`` is low       1, 2, 4   BENCH PASS, 13 gated edges in
                                                                                        reset
probe-k1-10  probe-k1-2 with a first reset probe                              1 to 24   superseded by probe-k1-14, whose
                                                                                        probe skips the events at time 0
probe-k1-11  probe-k1-6, 1 ns on every netlist flop output                    1         FAIL 00010600 as probe-k1-6
probe-k1-12  probe-k1-6, the whole top as RTL, no netlist                     1         FAIL 00010600 as probe-k1-6
probe-k1-13  probe-k1-6, from X                                               X         BENCH PASS, every ``core_rst_n``
                                                                                        falls at 1 ns
probe-k1-14  probe-k1-2 with the reset probe                                  1 to 24   MBIST fails at seeds 4, 12 and
                                                                                        15, CAND errors at 5 seeds
probe-k1-15  probe-k1-14, the gate also open while ``core_rst_n`` is low      1 to 24   no MBIST error, CAND errors at
                                                                                        the same 5 seeds
probe-k1-16  probe-k1-14 with the released gate                               1 to 48   MBIST fails at seeds 4, 42 and
                                                                                        48, CAND errors at 10 seeds
probe-k1-17  probe-k1-6 with a trace of every event around the first start    1, 2      traced above
============ ================================================================ ========= ================================

Probe-k1-1 says nothing about the gate. Verilator ignored the specify blocks of the kit's cell models (74
warnings), which are what drive the ``delayed_*`` nets into the cells' primitives, and the netlist's forward pipe was
wrong from its first samples. Probe-k1-2 to 4 pass at sign-off's seeds, but a pass at three seeds says little here,
because which partitions start with their reset low changes with the seed and with the build.

In every failing MBIST check of probes k1-8, k1-14 and k1-16 exactly one engine was not reset (no falling edge of
``core_rst_n`` and no gated edge in reset), and the fail bits were that partition's. No engine that was reset ever
failed. Some engines that were not reset passed, because their start values were harmless (IDLE, an empty compare
pipeline). In Verilator:

=========== ============== ================================= ===========================================
Seed        MBIST_RESULT   Engine not reset                  Its state at the end of reset
=========== ============== ================================= ===========================================
4           00010180       ``u_antenna2``                    RUN, ``check_valid`` 10, ``bist_ren`` 1
12          00010060       ``u_antenna1``                    IDLE, ``check_valid`` 01
15          00010018       ``u_antenna0``                    IDLE, ``check_valid`` 10, ``bist_ren`` 1
=========== ============== ================================= ===========================================

The two explanations that were on the table both fail against these runs. An ordering effect of zero-delay
simulation of the netlist would go away with 1 ns on every netlist flop and without a netlist at all, but
probe-k1-11 and probe-k1-12 fail exactly as before. The loop through the latch stays in probe-k1-9 and probe-k1-15,
which only open the gate during reset, and they pass. A hazard in silicon would not depend on the start state, but
the same build passes from X (probe-k1-13), where every ``core_rst_n`` falls, and fails only where one starts low.

============================================== ================== ============== ================================
Change to the failing build                    Run                Seeds          MBIST check
============================================== ================== ============== ================================
none                                           probe-k1-8, -14    1 to 12, 1-24  fails at 6 of 12 and 3 of 24
1 ns on every netlist flop                     probe-k1-11        1              fails
top as RTL, no netlist                         probe-k1-12        1              fails
start from X                                   probe-k1-13        X              passes
gate open while ``core_rst_n`` is low          probe-k1-9, -15    1, 2, 4 / 1-24 passes
the released enable                            probe-k1-7, -16    1 to 3, 1-48   passes 1 to 3, fails at 3 of 48
============================================== ================== ============== ================================

The released gate
-----------------

The released enable, ``mbist_start_q || mbist_start_d || mbist_busy_d``, is built from three registers on
``clk``. They too are reset on the first clock edge of the reset, so the gate is closed through the reset unless one
of them starts at 1, and a start state that leaves the engine unreset is less likely but still possible. Probe-k1-16
fails at seeds 4 and 42 with sign-off's message (``read 00010600``, partition 3) and at seed 48 with partition 0.
The released gate passed sign-off's three seeds because of its start values, not because it removed the cause.
Opening the gate while ``core_rst_n`` is low (probe-k1-9 and probe-k1-15) is one change that removes it. A change
of the bench cannot, since a partition whose synchronizer starts at 0 sees no edge whatever ``rst_n`` does.

What was not shown
------------------

* Sign-off's own run signoff-top14-1 was not repeated, and its start values cannot be read back, so that its
  partition 3 started with ``core_rst_n`` low and the gate closed is inferred from the same message and the same
  fail bits, not observed.
* Why sign-off's run of the partition's netlist inside the top's RTL passes was not traced. Sign-off's translation of
  a netlist gives every flop an event at time zero, which would apply a reset that is already low, but this was not
  run.
* Probes k1-14 to k1-16 also fail at other seeds on the top's candidate registers (``CAND reset value``, 24
  errors), with the same seeds in all three builds. These registers sit behind the top's own clock gates, and the
  cell models of these builds give a netlist flop no event at time zero, so it is likely the same effect in the top's
  netlist. It was not traced, and it does not appear in sign-off or in the team's simulator, where the netlist starts
  from X.
* The proof of the engine's gate (``tests/formal``) takes the reset as a level in its first step, so it cannot see
  this effect either way.
* That silicon resets the engine rests on the cell's function, not on a simulation with delays.

The gate's enable check
-----------------------

``make check-clock-gate`` (``flow/clock_gate.mk``, ``scripts/clock_gate_check.tcl``) times the routed partition of
release 1.4 with its extracted parasitics and the partition's constraints, at the slow and at the fast corner in a
session each (run clock-gate-1). The constraints are read without a sign-off mode, as for the routed partition's own
timing reports (``test_mode`` held at 0, ``scan_en`` free). The timer reports the gate's ``GATE`` pin as a clock
gating check against the cell's own ``CLK`` pin ("rising clock gating-check end-point clocked by clk"), and the
target fails when either check is missing or negative.

====== ============ ========================== =========== ========================== ===========
Corner Setup slack  Setup path                 Hold slack  Hold path                  Report
====== ============ ========================== =========== ========================== ===========
slow   +5.499 ns    ``mbist_start_q`` to GATE  +1.034 ns   ``mbist_busy_d`` to GATE   ``slow.rpt``
fast   +6.406 ns    ``mbist_start_q`` to GATE  +0.399 ns   ``mbist_busy_d`` to GATE   ``fast.rpt``
====== ============ ========================== =========== ========================== ===========

At the slow corner the enable arrives at 2.303 ns against 7.802 ns required, which is the next rising edge at the
gate's clock pin (8.113 ns) less 0.2 ns of uncertainty and 0.203 ns of library setup time, plus 0.092 ns of
reconvergence pessimism. The hold check compares 1.882 ns with 0.847 ns. The gate's clock pin sits about 0.43 ns
earlier in the tree than the flops that drive the enable, which helps hold. The self-test (run
clock-gate-self-test-1) fails the target twice, as it must, with a gate name that matches nothing (``slow: FAIL:
u_missing_gate.u_cell/GATE matches 0 pins``) and with a setup uncertainty of 7 ns (setup slack -1.301 ns). A flop's
D pin given as the enable is also refused, as no clock gating check.

Runs
----

============================ ============================================================= =========================
Run                          What                                                          Result
============================ ============================================================= =========================
probe-k1-1 to probe-k1-17    the probes above, in the build folder ``build/k1_probe``      see Probe runs
clock-gate-1                 ``make -f flow/clock_gate.mk check-clock-gate``, release       PASS, slacks above
                             1.4's routed partition, work folder in ``build/k1_probe``
clock-gate-self-test-1       the same with ``check-clock-gate-self-test``                  PASS (both bad inputs
                                                                                           failed)
patch-k1-1                   ``patch --dry-run`` of ``eco/rtl14.patch`` on release 1.3's   applies, and the result
                             RTL after the comment change, then a real apply               differs from release 1.4's
                                                                                           RTL in three comment lines
============================ ============================================================= =========================
