Partition placement
===================

The first placement of ``cs_antenna`` (commit d35ad00) ran the flow through detailed placement with scan flops
swapped in, the six chains stitched by location, clock gates, 5% derates and 0.2 ns of setup uncertainty, at the slow
corner. After the placement repair the worst setup slack was -0.367 ns (TNS -0.697 ns). The failing paths were not
logic paths. They started at the ``test_mode`` pin and ended at flop reset pins as recovery checks::

    Startpoint: test_mode (input port clocked by clk)
    Endpoint: u_sample_in.ring_sample[9]$_DFFE_PN0P_
              (recovery check against rising-edge clock clk)

``test_mode`` only bypasses the reset synchronizer, so this path is live in scan shift alone, where the clock runs
at 40 ns. The layout flow had left both test controls free so that shift paths get their hold repair. We now hold
``test_mode`` at 0 in the flow's timing (commit 08c5cd2) and keep ``scan_en`` free. The next run, on the pipelined
partition RTL (commit 617a40f), met the clock at placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup slack
     - TNS
     - Worst hold (not repaired before the tree)
     - Placed instances
   * - place-1
     - -0.367 ns
     - -0.697 ns
     - -0.396 ns
     - not recorded (19,007 cells synthesized)
   * - place-2
     - +0.504 ns
     - 0
     - -0.428 ns
     - 21,889

The core is 1,157.8 x 1,186.9 um (die 1,183.2 x 1,217.2 um), sized from 1.2 times the synthesized area at 52%, and
the placed utilization is 46.5%. The partition is a third larger than the plan's 1,000 x 1,025 um because it has about
6,200 registers rather than 3,500. Hold was not judged here. It is repaired after the clock tree.
