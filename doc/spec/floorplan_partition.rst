Antenna partition floorplan
===========================

The antenna partition (``cs_antenna``) is a rectangle with its two ring SRAMs along the outer edge
and all of its pins on the spine edge. The floorplan below is drawn for the north-west copy, which
the top places in R0, so the outer edge is north and the spine edge is south.

Core size
---------

The floorplan hook sizes the core from the synthesized netlist every time the layout runs, so the
figures follow the RTL. We count every flip-flop at the area of its scan twin, because the swap
happens in the same stage, and multiply the cell area by the growth that scan, the clock tree, repair
and antenna diodes bring. That growth is taken from the routed partition itself: 1.095, the mean of
four routed runs, whose growth varied by about 1% from run to run. The core then holds that area and
the SRAMs at the specification's 52% utilization:

.. math::

   A_{core} = \frac{1.095 \, A_{cells} + A_{SRAM}}{0.52}

The aspect ratio is 1.025 (height over width), as in the plan. The width is rounded up to the
0.48 um site and the height to the 3.78 um row. The die adds a margin of about 10 um on each side,
rounded to the same grids, for the pins and the wires that leave them.

For the frozen RTL (LANES = 14), from run signoff-partition-5:

=============================================  ==================
Figure                                         Value
=============================================  ==================
Cells (registers), synthesized                 19,083 (6,207)
Cell area, flops counted as scan flops         518,946 um2
Two SRAMs (416.64 x 118.78 um each)            98,977 um2
Core                                           1118.88 x 1149.12 um (1.286 mm2)
Die                                            1139.04 x 1171.80 um (1.335 mm2)
Routed cell area, fill aside                   566,985 um2 (23,673 cells)
Routed utilization                             51.80%
=============================================  ==================

The utilization check holds the routed partition to 51.5% to 52.5%. The first full pass sized the
core with a factor of 1.2 and was routed at 47.85% on a 1,184.16 x 1,217.16 um die.

Note that this core is a quarter larger than the plan's estimate of 1,000 x 1,025 um. The plan
assumed 3,500 flip-flops and 360,000 um2 of cells, and synthesis gives about 6,200 flip-flops.

SRAMs
-----

The two SRAMs sit side by side, 20.16 um apart and centred on the partition, with their top edges
flush with the top of the core. Their pins are all on the macro's bottom edge, so in R0 they face
south, towards the logic, and no wire has to cross a macro. A 40 um keep-out surrounds each SRAM
inside the core, and the rows end at that keep-out.

Pins
----

Every partition pin lies on the south edge, on Metal2 or Metal4, in the half of the edge nearest
the die's vertical centre line (the east half for the north-west copy), from 2 um east of the
middle to 20 um short of the corner.

Power grid
----------

* Metal1 rails along every row.
* TopMetal1 straps, 2.2 um wide at a 37.8 um pitch, which are the partition's supply pins.
* Metal5 straps, 2.2 um wide at a 19.6 um pitch, over each SRAM only. They cross the macro's
  VDD!, VDDARRAY! and VSS! pins, which run upright on Metal4, and climb to the TopMetal1 straps.

Signals route on Metal2 to Metal5, Metal1 being taken by the rails and the cells' own pins.

Scan
----

Every flip-flop is swapped for its scan twin right after the floorplan, before the grid exists.
After the first global placement the flops are stitched by place into six chains on
``scan_in[5:0]`` and ``scan_out[5:0]``, each chain one vertical strip walked in 20 um rows that
turn at each end. No chain ends on a synchronizer's first stage (a flop named ``meta``); such a
flop moves to the head of its chain. The run above gave chains of 1,014 to 1,017 flops.
