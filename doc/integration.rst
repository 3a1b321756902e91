Livorno-CS integration notes
============================

Livorno-CS is delivered as one hard block, ``livorno_cs``, with its four antenna partitions merged into its GDS. The
ports, registers and reset rules are in the interface specification, and the pin edges and the power grid in the
specification's sections Pins by edge and Power grid. This note gives what the chip needs beyond those.

Views
-----

``make handoff HANDOFF_RUN=NAME`` writes the views of the routed, signed-off block to ``build/handoff``, one folder
for each level (``make handoff-rel14`` for release 1.4, with the new partition's views), and fails on any view whose checksum differs from the one its sign-off recorded. ``MANIFEST.txt``
names each file with the run and commit that made it and its sha256.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``livorno_cs/livorno_cs.gds``
     - the layout, partitions and SRAMs merged in
   * - ``livorno_cs/livorno_cs.lef``
     - outline 2,458.56 x 3,296.16 um, pins, and every layer blocked over the outline
   * - ``livorno_cs/livorno_cs_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models at 1.08 V 125 C, 1.2 V 25 C and 1.32 V -40 C, each written in a session of its own
   * - ``livorno_cs/livorno_cs.v``, ``.spef``, ``.sdc``
     - the routed netlist, extracted wiring and constraints of the top
   * - ``cs_antenna/cs_antenna.gds``, ``.lef``, ``_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the partition's layout, abstract (1,139.04 x 1,171.80 um) and timing models, the files that the top's
       sign-off read
   * - ``cs_antenna/cs_antenna.v``, ``.spef``, ``.sdc``
     - the partition's routed netlist, extracted wiring (``read_spef -path`` for each of ``u_antenna0`` to
       ``u_antenna3``) and constraints
   * - ``reports/grid_drop.rpt``, ``grid_current.rpt``
     - the grid check's reports at 1.25 times the peak workload, described below
   * - ``reports/mbist.log``, ``tap.log``
     - MBIST over all eleven SRAMs, started from the TAP and from APB, and the TAP run with every instruction, on
       the routed netlists of both levels

The constraints take the mode from ``SIGNOFF_MODE`` (``func``, ``shift`` or ``mbist``).

Port timing of the views
------------------------

The timing models are read against the constraints' port budgets at the clock pin, while flat timing counts the
same budgets from the mean clock arrival at the registers and drives every input, clocks included, with the
constraints' ``sg13g2_buf_4``. The table compares the two for every port group of the interface, in ``func``, with
setup at the slow corner and hold at the fast one. Those two terms explain every difference to within 0.15 ns, and
the rest comes from slews and on-chip variation, which a model folds into one arc. None of the exceptions that the
models leave out (those naming ``-through`` or ``-to`` points) touches a port path, because every port path starts
and ends on its own clock.

Read at the clock pin, the models show the report and control word outputs 0.65 ns short of setup and the inputs
up to 0.75 ns short of hold, while flat timing meets both (views of run handoff-2). The chip must therefore count each budget from the
clock at the block's registers, which is the insertion delay in the table under Clocks and resets.
``apb_penable``, ``apb_pprot``, ``apb_pstrb[3]`` and ``apb_pwdata[31:24]`` drive no logic, so they have neither an
arc nor a path. ``make compare-ports`` repeats the comparison, and ``PORT_VIEWS`` names the folder of the models.

.. include:: ports_timing.rst

Power
-----

The block takes VDD and VSS only at its ten taps on TopMetal2, five of each net, which the floorplan places and
writes into the sign-off configuration (``signoff/livorno_cs.power.toml``). None is on the west edge. Each tap is a
20 um long shape on the core ring or on the east end of a mesh strap, 14 um wide on the ring (13 um in the 153.6 MHz
grade, section Speed grades) and 16 um on the strap, and the chip's grid must land on it with its full width. Tap
centres of the 138.24 MHz grade, in um from the block's origin:

.. list-table::
   :header-rows: 1

   * - Tap
     - VDD
     - VSS
   * - north, one quarter
     - (614.64, 3285.36)
     - (614.64, 3268.36)
   * - north, three quarters
     - (1843.92, 3285.36)
     - (1843.92, 3268.36)
   * - south, one quarter
     - (614.64, 10.80)
     - (614.64, 27.80)
   * - south, three quarters
     - (1843.92, 10.80)
     - (1843.92, 27.80)
   * - east, middle
     - (2447.52, 1672.80)
     - (2430.52, 1647.80)

The north taps lie 26.46 um lower than in release 1.0, with the block's outline. At 1.25 times the peak workload
the east taps carry the most current, 105.0 mA on VDD (41.0% of the DC limit) and 87.3 mA on VSS (34.1%), and no
strap, via or tap of either level carries more than 50% of its limit (run own-checks-3). From release 1.4 the block
draws 128.97 mW at the peak workload, of which each partition draws 21.0 mW (runs signoff-top14-2 and
signoff-partition14-2); release 1.3 drew 173.5 mW with 32.1 mW in each partition, and the grid was sized for that.

The drop inside the block, both levels added, is 1.081% of 1.2 V on VDD and 0.829% on VSS at 1.25 times the peak
workload (run own-checks-3). The chip's grid up to the taps comes on top of that.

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

For another power, only the scale changes. At a chip budget of 250 mW for the block, against the 173.5 mW of the
peak workload, the check is run as follows (both levels are scaled alike):

.. code-block:: sh

   make check-grid GRID_SCALE=1.44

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

Insertion delays are the mean clock arrivals at the port registers (run signoff-top-6, check clocks).

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion delay, slow
     - Typical
     - Fast
   * - ``clk``
     - 7.233 ns (138.24 MHz)
     - 2.36 ns
     - 1.51 ns
     - 1.03 ns
   * - ``pclk``
     - 20 ns
     - 0.78 ns
     - 0.50 ns
     - 0.35 ns
   * - ``fwd_clk``
     - 8.138 ns (122.88 MHz)
     - 1.08 ns
     - 0.68 ns
     - 0.46 ns
   * - ``tck``
     - 40 ns
     - 0.76 ns
     - 0.47 ns
     - 0.31 ns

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

From release 1.3 one functional flop of the top is on no chain: ``spare_4_4_flop`` (``search_flush``), a spare that
the metal-only ECO connected. The spare flip-flops are plain ``sg13g2_dfrbpq_1`` cells with no scan input, so it
could join a chain only through a new cell. Scan neither loads nor unloads it. During shift it takes its D input on
every pulse of its clock, so after the last shift clock it holds a value that follows from the shifted state, but a
test generator that models it as an uncontrolled cell sees ``search_flush`` as unknown at capture. It then cannot
test the flop and its five gates, nor ``peak_valid`` high, which needs ``search_flush`` low; with ``comb_valid``
low, ``peak_valid`` is 0 whatever the flop holds. These are the faults of 6 cells and of the two peak-search pins
that ``peak_valid`` feeds, among the top's more than 40,000 logic cells; no test generator was run, so the
coverage lost is not measured. A core reset pulse before capture would set the flop to 0, but it also clears the
chains' flops on that reset, so a pattern set must treat the flop as a non-scan cell.

Spare cells
-----------

From release 1.2 the top carries 48 groups of spare cells on the spine, so that a later fix at the top can be made in
metal alone. The groups stand on a grid of 8 columns by 6 rows over the spine (about 299 by 136 um), and a point that
falls on an SRAM or a fence moves along its row to the next free spot. Every input of a group is tied to a tie-low
cell of its own, every output is open, and the cells are marked do-not-touch. The flip-flops are outside the scan
chains and the clock tree, with their clock tied low. From release 1.4 each partition has spare cells of its own
(below).

.. list-table::
   :header-rows: 1

   * - Cell
     - Each group
     - In all
   * - ``sg13g2_nand2_1``
     - 2
     - 96
   * - ``sg13g2_nor2_1``
     - 2
     - 96
   * - ``sg13g2_a21oi_1``
     - 1
     - 48
   * - ``sg13g2_mux2_1``
     - 1
     - 48
   * - ``sg13g2_inv_2``
     - 1
     - 48
   * - ``sg13g2_buf_2``
     - 1
     - 48
   * - ``sg13g2_dfrbpq_1``
     - 1
     - 48
   * - ``sg13g2_tielo`` (inputs)
     - 1
     - 48

The 432 spare cells are 1.0% of the top's 42,868 logic cells. Each group is named ``spare_C_R`` by its column and row,
its cells ``spare_C_R_0`` to ``_7``, ``spare_C_R_flop`` and ``spare_C_R_tie``, and its tie net ``spare_C_R_low``.

Release 1.3 used six of them, all in group ``spare_4_4`` (column 4, row 4, its flop at 1,379 x 1,845 um), for the
search flush: the flop, both NOR2 gates (as inverters, inputs joined), the A21OI, one NAND2 and the inverter. Its
NAND2 ``spare_4_4_1``, MUX2 ``spare_4_4_5`` and buffer ``spare_4_4_7`` are left, still on the tie net
``spare_4_4_low``, and the other 47 groups are whole: 426 spare cells remain, among them 47 flip-flops. The used
flop ``spare_4_4_flop`` now holds ``search_flush``: its clock is the core clock's leaf net ``clknet_leaf_9_clk``
and its reset the core reset (net ``net5368``), and it is on no scan chain (section Test).

From release 1.4 each partition carries 24 groups of the same mix, 240 cells or 1.0% of its 24,834 placed cells.
They stand beside its control logic: sorted by name, the partition's control registers (its port registers, the
history's and sample counter's control, the ring's and the March engine's registers) are cut into 24 runs, and each
group is placed on the middle register of its run and legalized there. Ten groups lie by the partition's own
registers, most near the pins on the spine edge, eight by the history's control, three by the March engine, two by
the sample input and one by the ring. The groups are named ``spare_0`` to ``spare_23``, their cells ``spare_N_0`` to
``_7``, ``spare_N_flop`` and ``spare_N_tie``, and their tie nets ``spare_N_low``. They were added after the scan
chains were stitched, so their flip-flops are on no chain, and the partition's LEF and pins are unchanged by them.
The list with each group's place is in the log of the partition's detailed placement (``make p14-place``).

Speed grades
------------

The block comes in two grades. The 153.6 MHz grade's RTL is release 1.4's with five functional faults mended (release
notes, Release 1.5), so its reports differ from the 138.24 MHz grade's in ``frac`` and, where cells of one site
meet, in the PCI, and its channel SRAM window holds one word per subcarrier group. The grades share the outline, the
pins, the places of the taps along the edges, the modes and every port budget in nanoseconds, and differ in the core
clock and therefore in the core cycles of a sample period, and in the ring's TopMetal2 segments. The samples
arrive at 3.84 Msps in both, and the four valids of one period must lie within 17 core cycles of the first in both.

.. list-table::
   :header-rows: 1

   * - Item
     - 138.24 MHz grade (release 1.4)
     - 153.6 MHz grade (release 1.5)
   * - ``clk`` period
     - 7.233 ns
     - 6.510 ns
   * - Core cycles a sample
     - 36
     - 40
   * - Levels, sign-off configurations
     - ``cs_antenna14``, ``livorno_cs14``
     - ``cs_antenna153``, ``livorno_cs153``
   * - Constraints
     - ``constraints/livorno_cs.sdc``, ``constraints/cs_antenna.sdc``
     - ``constraints/livorno_cs153.sdc``, ``constraints/cs_antenna153.sdc``
   * - Hand-off
     - ``make handoff-rel14``
     - ``make handoff-153``, with the constraints also written out flat for each mode
   * - Ring on TopMetal2 (north and south), and its taps
     - 14 um segments 3 um apart, which break the kit's rule TM2.bR (release notes, Known limitations); taps as the
       section Power lists
     - 13 um segments 5 um apart; the taps 13 um wide, VDD at y = 3285.86 and 10.30, VSS at y = 3267.86 and 28.30,
       at the same x, and the east taps unchanged (``signoff/livorno_cs153.power.toml``). Release 1.5 as tagged has
       the 138.24 MHz grade's ring and taps.
   * - Power at the peak workload
     - 128.97 mW, 20.97 mW a partition (signoff-top14-2)
     - 135.3 mW, 21.55 mW a partition (signoff-top153-7, signoff-partition153-7)

The port budgets are those of the section Port timing of the views in nanoseconds: samples 2.9 ns, reports and the
control word 3.6 ns, APB 8.0 ns and the forward bus 4.0 ns outside the block. At 6.510 ns that leaves the block 3.4
ns from a sample port to its register and 2.7 ns from a report register to its port, with 0.2 ns of uncertainty.
Crossings between the clocks are bounded by one core period (6.5 ns in the 153.6 MHz grade), and the reset pins keep
their 7.2 ns bound in both grades, since they are not crossings. Each grade's timing views are written from its own
routed layouts and constraints. A chip that clocks the 138.24 MHz grade faster is not covered by its views.

The 153.6 MHz grade may also be clocked at 138.24 MHz (7.233 ns), 36 cycles a sample. Its port budgets are in
nanoseconds, so its timing at 6.510 ns holds at 7.233 ns, and its views serve that clock too. Release 1.3's locked
bench passes at 36 cycles a sample on the RTL and both netlists of both levels (runs locked-p153-3 and
locked-t153-3), with a search load of 87.3%, and counts in the top sign-off's coverage and mutant checks (run
signoff-top153-5). This gives a chip at 138.24 MHz the mended RTL, which release 1.4 does not have.

For the grid the 153.6 MHz grade draws 135.3 mW at the peak workload (run signoff-top153-7), 5% more than release
1.4. With its spaced ring the drop inside the block at 1.25 times that is 0.832% of 1.2 V on VDD and 0.659% on VSS,
and the east VDD tap carries the most current, 86.4 mA or 33.8% of its DC limit (run own-checks-153-6). Release 1.5
as tagged, with the 14 um ring, had 0.812%, 0.659% and 84.5 mA (run own-checks-153-4). The grid note above holds for
both grades with the figures of each.

Known margins
-------------

The block meets every sign-off limit. The thinnest margins of release 1.4 are the top's setup slack of +0.695 ns,
the partition's hold slack of +0.068 ns and the top's own of +0.070 ns, and the drop of both levels of 0.774%
against 2% on VDD (runs signoff-partition14-2, signoff-top14-2 and own-checks-rel14-1). Flat timing of both levels
gives +0.766 / +0.174, +0.091 ns (run own-checks-rel14-1). The partition's clock reaches its registers 0.07 ns earlier than in
releases 1.1 to 1.3 (1.511 against 1.578 ns at the slow corner), so a chip that budgets the partition's pins should
read the new Liberty views. The figures of release 1.3 follow.


The block meets every sign-off limit. The thinnest margins of release 1.3 are the top's setup slack of +0.695 ns,
the hold slack of +0.081 ns at the partition's sample inputs and +0.070 ns inside the top (a scan path), and the drop
of both levels of 1.082% against 2% on VDD, and the top's own logic at 42,871 cells against the ceiling of 45,000
(runs signoff-partition-7, signoff-eco13-1 and own-checks-eco13-1); the metal-only ECO left them as in 1.2. Its own paths have +2.744 ns of setup and +0.133 ns of hold. Flat timing of both
levels, which sign-off's top run does not do, gives +0.777 ns of setup in ``func`` and +0.230 ns in ``shift``, the
latter on ``rst_n`` through the partition's test-mode reset multiplexer to its own flops against the 7.2 ns bound;
hold is +0.085 ns (run own-checks-eco13-1).
