Routing and first sign-off of the top
=====================================

The top was taken from placement through the clock tree, routing, fill and a GDS merged with the routed partition's
(run route-top-1: RTL of commit 72e46a7, testbench of b7aacf3, flow as committed in 8cfc570). The tree is balanced
against the partition views' insertion delay, and hold and setup are repaired after it with a setup margin of 0.3 ns
and cap and slew margins of 30 and 20, because without them sign-off's extraction read -0.05 ns of setup and two nets
over their capacitance limit. Global route used layer adjustments of 0.3, 0.25 and 0.05, since the partition's 0.65
on Metal2 left 3,303 tracks of overflow here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, slow
     - Flow, fast
     - Sign-off
   * - setup WNS
     - +0.771 ns
     - +2.515 ns
     - +0.743 ns (slow), +2.604 ns (fast)
   * - hold
     - +0.262 ns
     - +0.084 ns
     - +0.283 ns (slow), +0.055 ns (fast)
   * - overflow, router violations
     - 1 track on 1 edge, 0
     -
     - 0
   * - clock latency, skew
     - 2.47 ns, 0.159 ns
     -
     -
   * - static IR drop from the ten taps (limit 1.0%)
     -
     -
     - 0.947%
   * - power at the workload
     -
     -
     - 187.2 mW

The whole sign-off run took 55 minutes and ended SIGNOFF FAIL. The check lines, notes left out:

.. code-block:: text

   PASS   lock
   PASS   design
   PASS   bench
   PASS   coverage
   FAIL   mutants
   PASS   gatesim
   PASS   size
   PASS   equiv
   PASS   rtl
   FAIL   structure
   FAIL   crossings
   N/A    frozen
   PASS   placement
   PASS   macros
   PASS   grid
   PASS   routing
   FAIL   antenna
   PASS   power
   PASS   ir
   PASS   drc
   PASS   lvs
   PASS   corners
   PASS   parasitics
   PASS   slack
   PASS   clocks
   PASS   electrical
   PASS   sdc
   PASS   constrained
   PASS   exceptions
   N/A    rebuilt
   PASS   levels
   PASS   goals
   N/A    faults
   ERROR  record

What failed and what follows:

* structure: 13 unread inputs (apb_penable, apb_pprot, apb_pstrb[3] and more) are neither used nor listed, and the
  8 scan outputs of the top's own chains have drivers that can fight.
* crossings: 40 crossings have no entry (scan_in into the partitions' chains, the MBIST status into the TAP), rst_n is
  seen at the partitions' reset pins, and the two MBIST synchroniser entries match nothing as written.
* antenna: one net into the FFT SRAM's A_BIST_ADDR[3] has a Metal4 ratio of 220.46 against 200; antenna repair with a
  20% margin after global route left it unchanged.
* mutants: 24 of 30 with that commit's testbench. The blanked-SSS search and the copy-status check added since catch
  26 of 30 (CI dry run ci-4).
* record: runs/signoff.csv has no row for the top until a whole run of the top passes or is open with --record.

The flow's own antenna check also flagged rb_req into the four partitions at a ratio of 207.5, which sign-off does
not see because the partition's LEF already uses 199.04 of 200 on that pin. The stricter antenna deck was run only on
an earlier top (two gates inside the east partitions at 201 to 202) and not on this GDS.
