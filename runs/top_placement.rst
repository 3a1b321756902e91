Top placement
=============

The first placement of ``livorno_cs`` (commit f0ee46e) used abstracts written from the placed partition, one
session per corner. The die came out at 2,487 x 3,376 um rather than the plan's 2,110 x 2,580 um, because the top's
own logic synthesized to about 43,900 cells and 820,000 um2 (plan: 15,000 cells and 300,000 um2), which makes the
spine 863 um high instead of 450. The side corridors are 40 um, not 30, because the south edge needs 261 signals and
three 30 um channels give only 252 usable tracks.

At the slow corner, before the clock tree and repair, the worst setup slack was -1.255 ns (TNS -82.4 ns) and the
worst hold -0.340 ns. The worst paths ran inside the secondary step, from its job sequencer into the FFT's operand
registers and accumulators, and a forward-bus reset path swung between -0.66 and +1.47 ns from run to run. Every
port interface had positive slack (samples +1.405, reports +0.769, forward bus inputs +3.383, stage 1 to stage 2
+5.053 ns).

.. list-table::
   :header-rows: 1

   * - Interface
     - Worst setup slack (ns)
   * - samples
     - 1.405
   * - reports
     - 0.769
   * - APB inputs and outputs
     - 10.220 and 9.738
   * - forward bus inputs and outputs
     - 3.383 and 2.651
   * - forward bus stage 1 to stage 2
     - 5.053
   * - JTAG inputs and outputs
     - 8.220 and 8.313

Reading the synthesis of the same units showed the cause: by default synthesis aims at the whole period and spends
every path's spare time on area, so every unit arrived at placement with 0.0 to 0.2 ns. Pipelining the search units
was tried and reverted, because at a tighter aim it raised their attainable clock little or not at all. Synthesis
now aims at 90% of the period (commit f255e6a), which gives the top's units 0.78 to 1.6 ns by synthesis's estimate
for 1.1% more cells. The top has to be placed again on that netlist.

Second placement
----------------

The second placement (run top-place-2, commit 86a2bb5), on the netlist synthesized for 90% of the period and the
pipelined partition, gave a die of 2,546.9 x 3,398.2 um with 49,417 placed instances. The worst setup slack improved
from -1.255 to -0.799 ns (TNS -8.66 ns) and the secondary step no longer appears among the worst paths. Two paths
remain, both through wide fan-out that synthesis could not see:

.. code-block:: text

   -0.799  u_apb_regs.c_word[2] -> u_apb_regs.resp_rdata[6]        core-side register read multiplexer, 17 levels
   -0.580  u_sample_stage.input_valid[2] -> u_sample_stage.part_iq[108]   slot-close decision enabling 112 bits

The APB handshake already takes several pclk wait states, so a register stage in the read multiplexer costs nothing
at the ports, and the slot-close decision can be registered a cycle earlier. Both are RTL changes.

Third placement
---------------

The APB decode is now registered in the existing decode cycle, the slot-close decision is registered before it
enables the 112 sample bits (the strobe leaves one cycle later), and three values that stay fixed during a read-back
job are registered (commit 9033b79). The run used that RTL with the reset synchronizer of the commit before
23187d1, because at 23187d1 the top's grid stopped with PDN-0179 until b64743e moved its TopMetal1 straps. Placed at
the slow corner:

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS (ns)
     - TNS (ns)
     - Violating endpoints
   * - before the change
     - -0.537
     - -6.87
     - 54 (APB 6, sample stage 20, candidate list 14, secondary step 12, reports 2)
   * - APB and sample stage only
     - -0.870
     - -26.8
     - 96, all in the secondary step and the candidate list
   * - all three changes
     - -0.403
     - -7.55
     - 57

No endpoint of the APB block or the sample stage fails any more. The remaining paths are pass 1's 34-bit metric add
and compare in the secondary step (-0.403 ns, ``minus_metric`` and ``best_metric``) and the candidate list's
one-cycle insertion (-0.345 ns, ``entry_q``). The same secondary RTL placed at -0.09, -1.48 and -0.87 ns in three
runs with other netlists around it, so these paths need margin in the RTL, not one lucky placement. A setup repair
of the placed database reached WNS 0, but the flow does not repair setup before the clock tree, and the figure that
counts here is the unrepaired one. The top misses the placed target of -0.36 ns by 0.04 ns on this commit.

Fourth and fifth placements
---------------------------

The candidate list now compares a listed position in one cycle and inserts it in the next, and pass 1, the match and
the FFT register their deep operands (commit 0d316d4). Placed in a fresh clone, that RTL went from -1.387 ns to
-0.527 ns (TNS -3.39 ns), and the worst paths then sat in the shared complex multiplier's 17x9 partial products and
four-term sums (``u_fft.high_iq``, ``sum_q``). The same logic placed at -0.229, -0.900 and -0.135 ns at other
densities, so the multiplier got a fifth stage instead of another placement trial (commit 72e46a7). Each real
product is now three small products, summed a stage later, and the combining and match are re-timed to the new
latency.

.. list-table::
   :header-rows: 1

   * - Commit
     - Partition views
     - WNS (ns)
     - TNS (ns)
     - Worst endpoint
   * - 0d316d4
     - routed
     - -0.527
     - -3.387
     - ``u_secondary.u_fft.high_iq[25]``
   * - 72e46a7
     - routed
     - +0.072
     - 0
     - ``u_secondary.dbg_data[2]`` (FFT SRAM to the debug register)
   * - 72e46a7
     - placed
     - -0.138
     - -0.215
     - ``dbg_data`` paths straight from the SRAMs

The top now meets the placed target with the routed partition's views, and misses 0 by 0.14 ns with the placed
views, both within the -0.36 ns limit. The top's own logic grew to 44,433 logic cells, 570 under sign-off's ceiling.
Worst hold at ideal clocks is -0.391 ns into the channel SRAM, before the clock tree and hold repair.
