Livorno-CS integration notes
============================

Livorno-CS is delivered as one hard block, ``livorno_cs``, with its four antenna partitions merged into its GDS. The
ports, registers and reset rules are in the interface specification, and the pin edges and the power grid in the
specification's sections Pins by edge and Power grid. This note gives what the chip needs beyond those.

Views
-----

``make handoff`` writes the views of the routed, signed-off block to ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``livorno_cs.gds``
     - the layout, partitions and SRAMs merged in
   * - ``livorno_cs.lef``
     - outline 2,548.8 x 3,454.92 um, pins, and every layer blocked over the outline
   * - ``livorno_cs_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models at 1.08 V 125 C, 1.2 V 25 C and 1.32 V -40 C
   * - ``livorno_cs.v``, ``cs_antenna.v``
     - the routed netlists of the top and of the partition, for flat timing and gate-level simulation
   * - ``livorno_cs.spef``, ``cs_antenna.spef``
     - extracted wiring of each level (``read_spef -path`` for each of ``u_antenna0`` to ``u_antenna3``)
   * - ``livorno_cs.sdc``, ``cs_antenna.sdc``
     - the constraints, with the mode taken from ``SIGNOFF_MODE`` (``func``, ``shift`` or ``mbist``)

The timing models leave out the constraints' exceptions that name ``-through`` or ``-to`` points, so a path there
can look tighter than it is. For a final check, time the block flat from the netlists and SPEF, as the project's own
flat timing check does.

Power
-----

The block takes VDD and VSS only at its ten taps on TopMetal2, five of each net: two on the north edge, two on the
south edge and one on the east edge. None is on the west edge. Each tap is a 16 um wide shape that the chip's grid
must land on with its full width. At 1.25 times the peak workload the east VDD tap carries 105 mA, the most of any
tap. The block draws 176 mW at the peak workload, of which each partition draws 32 mW.

The drop inside the block, both levels added, is 1.15% of 1.2 V on VDD and 0.83% on VSS at 1.25 times the peak
workload. The chip's grid up to the taps comes on top of that.

Grid check
----------

The figures above come from ``scripts/check_grid.py``, which is delivered with the block so that the chip team can
run it again on its own tap plan or power budget. It does not solve the grid itself. Sign-off's static IR analysis
solves each level at the power of the peak workload, with the supply entering the top only at the tap plan that the
sign-off configuration lists as power sources (``signoff/livorno_cs.power.toml``). The partition is solved on its
own, from its pins. The solver leaves a voltage and a current file for each rail in the level's ``ir`` folder
(``build/signoff/livorno_cs/ir`` and ``build/signoff/cs_antenna/ir``). The script reads these files with the routed
DEF of each level, the LEF of the cells, SRAMs and partition for their supply pins, and the DC current limits of
the technology LEF. It then scales every voltage difference and current by 1.25, because the solver's network is
linear.

``make check-grid`` runs it and writes two reports to ``build/own_checks/grid``, which ``make handoff`` copies to
``reports/``:

.. list-table::
   :header-rows: 1

   * - Report
     - Contents
   * - ``grid_drop.rpt``
     - worst static drop of each rail in each level, where it lies, and the sum of both levels
   * - ``grid_current.rpt``
     - for each level, rail and kind of element (strap layer, via cut layer, tap), the count of elements, how many
       carry more than 50% and more than 70% of the DC limit, and the worst one, then the worst 20 elements overall

The check passes when the sum of both levels' drops is at most 2% of 1.2 V on each rail, when no strap, via or tap
carries more than 70% of its DC limit, and when every row of the solver's current files lies on a supply shape of
the layouts. The last line of both reports is ``grid: PASS`` or ``grid: FAIL``, after the reasons of a failure.
Note that solver files from another layout than the DEF fail the last rule, because their wires no longer match.

For another power, only the scale changes. At a chip budget of 250 mW for the block, against the 176 mW of the peak
workload, the check is run as follows (both levels are scaled alike):

.. code-block:: sh

   make check-grid GRID_SCALE=1.42

For another tap plan, the taps are moved in the top's floorplan (``flow/livorno_cs/taps.tcl``), the sources are
copied by ``make power-sources`` and compared with the layout by ``make check-taps``. Sign-off's IR analysis of the
top is then run again, and the check reads its new folder:

.. code-block:: sh

   signoff run signoff/livorno_cs.toml --only ir --out build/ir_taps
   make check-grid GRID_TOP_FILES=build/ir_taps/ir

The partition's files do not change with the top's tap plan. The top's run charges each partition the power from
the partition's own sign-off report, so that run must be complete first. Without the report the partitions are
charged 0 W and the top's drop comes out far too low.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion delay to the registers, slow corner
   * - ``clk``
     - 7.233 ns (138.24 MHz)
     - 2.24 ns
   * - ``pclk``
     - 20 ns
     - 0.81 ns
   * - ``fwd_clk``
     - 8.138 ns (122.88 MHz)
     - 1.04 ns
   * - ``tck``
     - 40 ns
     - 0.83 ns

The four clocks are asynchronous to each other. Input and output budgets count from the mean arrival of each clock
at its registers, so the chip should balance its side of each interface against the insertion delay that the
timing models give.

``rst_n``, ``presetn`` and ``fwd_rst_n`` may assert at any time and are released through synchronizers inside the
block. ``trst_n`` resets the TAP directly and must be released with ``tms`` high.

Test
----

In functional use ``scan_en`` and ``test_mode`` must be tied low. The block has 32 scan chains on ``scan_in[31:0]``
and ``scan_out[31:0]``: chains 0 to 5 and 8 to 31 shift on ``clk``, chain 6 on ``pclk`` and chain 7 on ``fwd_clk``,
each at 25 MHz, with ``scan_en`` and ``test_mode`` high and the three functional resets held released. The TAP's
registers are on no chain. Memory BIST over all eleven SRAMs starts from the TAP or from APB, as the interface
specification's section MBIST gives.

Known margins
-------------

The block meets every sign-off limit. The thinnest margins are the hold slack of 5 ps at the fast corner into the
FFT buffer SRAM's data pins inside the top, and the top's static drop of 0.884% against its share of 1.0%.
