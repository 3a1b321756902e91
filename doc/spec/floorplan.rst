Floorplan of the top level
==========================

The top level is a rectangle with the four antenna partitions placed two by two and a horizontal spine between
the two rows. The spine holds all of the top's own logic and its three SRAMs. The partitions face the spine with
their pin segments, which meet near the die centre, so the metric and read-back buses of all four antennas end in
the middle of the spine next to the combiner. Plain channels between the partitions and corridors along the core
ring carry the wires between the spine and the north and south edges. The partition's own floorplan is described
in the partition floorplan specification.

.. code-block:: text

   +-----------------------------------------------------------+
   |                                                           |
   |   +-----------------------+   +-----------------------+   |
   |   |                       |   |                       |   |
   |   |  u_antenna0  (R0)     |   |  u_antenna1  (MY)     |   |
   |   |            pins ^^^^^ |   | ^^^^^ pins            |   |
   |   +-----------------------+   +-----------------------+   |
   |    [FFT SRAM]                                             |
   | S1   sample stage, combiner, peak list, secondary      S2 |
   |      step, tracking, reports, APB, MBIST, TAP             |
   |    [channel SRAM]                      [result SRAM]      |
   |   +-----------------------+   +-----------------------+   |
   |   |            pins vvvvv |   | vvvvv pins            |   |
   |   |  u_antenna2  (MX)     |   |  u_antenna3  (R180)   |   |
   |   |                       |   |                       |   |
   |   +-----------------------+   +-----------------------+   |
   |                                                           |
   +-----------------------------------------------------------+

S1 and S2 are the fences of the forward bus's two register stages. S1 also holds the forward domain's reset
synchronizer and the test-mode multiplexer that drives both stages' reset pins, beside the ``fwd_rst_n`` pin on the
west edge, so that in shift mode, where the multiplexer passes the port itself, the port's path to the reset pins
spans the spine once (+1.33 ns against its 7.2 ns bound in run signoff-top-6; +0.21 ns when the placer had put them
at the east end, run signoff-top-5). The scripts that build this floorplan find every object by query, so the
numbers below follow the partition's abstract and the synthesized netlist.

Die size
--------

The width is fixed by the partitions and the height by the partitions and the spine.

.. list-table::
   :header-rows: 1

   * - Across (x)
     - Width
     - Up (y)
     - Height
   * - core ring margin
     - 35 um
     - core ring margin
     - 37.8 um (10 rows)
   * - side corridor
     - 40 um
     - end corridor
     - 30 um
   * - partition
     - W
     - partition
     - H
   * - channel
     - 30 um
     - spine
     - S
   * - partition
     - W
     - partition
     - H
   * - side corridor
     - 40 um
     - end corridor
     - 30 um
   * - core ring margin
     - 35 um
     - core ring margin
     - 37.8 um

The spine is sized like the partition. Scan, the clock tree, timing repair and diodes grew the top's own cells by
a factor of 1.091 from synthesis (every flop counted at its scan twin's size) to routing in run signoff-top-2, so
the spine must hold 1.091 times the synthesized cell area at 55% utilization, plus the three SRAMs with a 40 um
halo all round, over the full core width. Two SRAMs stacked with
their pins facing also set a floor of about 448 um.

The plan's first estimate was a 1,000 x 1,025 um partition core and 300,000 um2 of top cells, which gave a
450 um spine and a die of about 2,110 x 2,580 um. The first placed partition and the first synthesis of the whole
top moved both figures, as the table shows. The die is therefore computed in the floorplan step rather than
fixed, and the outline is frozen only once a partition has been through the clock tree and repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - First full synthesis (estimate)
     - Release 1.0, routed (signoff-top-4)
     - Release 1.1, routed (signoff-top-6)
   * - partition die W x H
     - 1,000 x 1,025 um (core)
     - 1,153.4 x 1,186.9 um
     - 1,139.04 x 1,171.80 um
     - 1,139.04 x 1,171.80 um
   * - top cells, scan flops counted
     - 300,000 um2
     - 819,800 um2 (43,900 cells, 7,562 flops)
     - 865,939 um2 (46,537 cells, 7,986 flops)
     - 834,134 um2 (44,844 cells, 7,661 flops)
   * - spine S
     - 450 um
     - 863 um
     - 843.2 um
     - 816.7 um
   * - die
     - 2,110 x 2,580 um
     - 2,487.4 x 3,375.5 um
     - 2,458.56 x 3,322.62 um (8.17 mm2)
     - 2,458.56 x 3,296.16 um (8.10 mm2)

For example, with the figures of the right column the core is 2 x 40 + 2 x 1,139.04 + 29.76 = 2,387.84 um wide (2,388.48 um on the site grid),
the spine needs (1.091 x 834,134 / 0.55 + 3 x 496.64 x 198.78) / 2,388.48 = 816.7 um, and the die height is
2 x 37.8 + 2 x 30 + 2 x 1,171.80 + 816.7 = 3,295.9 um, or 3,296.16 um after snapping to rows. The growth factor
stands: measured the same way on both layouts (routed cells without fill over the synthesized cells with scan
flops counted), it is 1.099 on release 1.1's first layout against 1.102 on release 1.0's, so the top's logic grows
a little less than before. The die is within the outline goal of 8.35 mm2 that the partitions at 52% give on the
frozen RTL. The top's logic is about 2.7 times
the plan's estimate. That is a matter for the design review, because it also puts the top near the
specification's cell limit.

Partitions
----------

Every copy is the same abstract, flipped so that its pin segment faces the spine and lies in the half of the
edge nearest the vertical centre line.

.. list-table::
   :header-rows: 1

   * - Instance
     - Corner of the die
     - Orientation
     - Pin segment
   * - ``u_antenna0``
     - north-west
     - R0
     - south edge, east half
   * - ``u_antenna1``
     - north-east
     - MY
     - south edge, west half
   * - ``u_antenna2``
     - south-west
     - MX
     - north edge, east half
   * - ``u_antenna3``
     - south-east
     - R180
     - north edge, west half

The partitions sit exactly one channel apart and one corridor inside the core. Nothing is placed between
them, because only the spine has rows.

Spine
-----

The spine contains the top's cells and the three SRAMs. The SRAMs lie in its outer parts, against the spine
edges, with their pins (all on one long side) turned towards the spine centre. The FFT buffer and the channel
estimate sit at the west end, one above the other, next to the secondary step. The result SRAM sits at the east
end of the south side, towards the report queue. Each SRAM has a 10 um keep-out on three sides and 20 um on its
pin side, and the keep-out reaches the spine edge on the far side, so no thin rows are left against the
partitions.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Instance
     - Place
     - Orientation
   * - FFT buffer
     - ``u_secondary.u_fft_sram``
     - west, north side of the spine
     - R0 (pins down)
   * - channel estimate
     - ``u_secondary.u_chan_sram``
     - west, south side of the spine
     - MX (pins up)
   * - results
     - ``u_report.u_result_sram``
     - east, south side of the spine
     - MX (pins up)

The SRAMs block Metal1 to Metal4, so we keep them off the middle of the spine. That leaves a band in which
the 136-bit forward bus crosses from west to east on Metal3 and Metal5. The bus has exactly two register stages.
Stage 1 (``u_fwd_pipe`` stage1, 136 flops) is held by a placement region to the first 100 um from the west edge,
and stage 2 to the last 100 um before the east edge. Both regions are 300 um high and centred on the spine, and
``fwd_in`` and ``fwd_out`` enter at the same height. The port paths are therefore short, and the one long path is
stage 1 to stage 2, a span of nearly the full width in one 8.138 ns cycle, which timing repair buffers.

Channels and corridors
----------------------

Signals between the spine and the north or south edge run vertically in the central channel and in the two
side corridors, on Metal2 and Metal4, and horizontally along the end corridors on Metal3 and Metal5. A 30 um
channel gives about 120 vertical tracks (0.48 um pitch on each of the two layers). We plan to use at most 70%
of them, so 84 are usable. A 40 um corridor gives about 166 tracks, 116 usable.

The south edge needs the most. Its pins are grouped at the three mouths, and the table counts each group
against its channel.

.. list-table::
   :header-rows: 1

   * - Window
     - Signals
     - Count
     - Usable tracks
   * - south centre, central channel
     - reports (66), ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, JTAG (6), boundary register control (6)
     - 82
     - 84
   * - south west, west corridor
     - APB with ``pclk`` and ``presetn``
     - 90
     - 116
   * - south east, east corridor
     - frequency control word (25), scan chain ends (64)
     - 89
     - 116
   * - north centre, central channel
     - ``sample0_*``, ``sample1_*``
     - 58
     - 84
   * - north west and north east
     - ``sample2_*``, ``sample3_*``
     - 29 each
     - 116 each

With 30 um side corridors the APB group alone would fill 90 of 84 usable tracks, so the side corridors are
40 um. The channel between the partitions stays at the specification's 30 um. APB takes the longest way to
the spine centre because its budget (8 ns each way in 20 ns) is the loosest. The end corridors carry 90 wires at
most at one point, against about 100 usable horizontal tracks.

Pins by edge
------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - north
     - ``sample0_iq`` to ``sample3_iq``, ``sample0_valid`` to ``sample3_valid``
     - Metal2, Metal4
   * - south
     - reports, ``fcw_*``, APB, JTAG, ``bsr_*``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - Metal2, Metal4
   * - west
     - ``fwd_clk``, ``fwd_rst_n``, ``fwd_in``
     - Metal3, Metal5
   * - east
     - ``fwd_out``
     - Metal3, Metal5

Each window spans 300 um at the centre or 250 um at a corner, starting 40 um from the die corner. The forward
bus windows span the middle 300 um of the spine.

Power grid
----------

The top is fed only at ten taps on TopMetal2. A core ring on TopMetal1 (east and west sides) and TopMetal2
(north and south sides) collects the taps, and a mesh spreads the supply over the die.

.. list-table::
   :header-rows: 1

   * - Part
     - Layer
     - Width and pitch
     - Reaches
   * - core ring, VDD and VSS
     - TopMetal1, TopMetal2
     - 3 um off the core; on TopMetal1 14 um each, 3 um apart; on TopMetal2 13 um each, 5 um apart in the 153.6 MHz
       grade, and 14 um each, 3 um apart in the 138.24 MHz grade, which breaks the kit's rule TM2.bR (release
       notes, Known limitations)
     - the taps
   * - mesh
     - TopMetal2
     - 16 um straps, VDD and VSS 25 um apart, 50 um pitch per net
     - the whole die
   * - mesh
     - TopMetal1
     - 6 um straps, VDD and VSS 10 um apart, 20 um pitch per net
     - spine, channels and corridors
   * - partitions
     - TopMetal1 (their own supply pins)
     - vias from the TopMetal2 mesh at every crossing
     - each partition
   * - SRAMs
     - Metal5
     - 2 um straps, 12 um pitch, across the Metal4 supply bars
     - up to the TopMetal1 mesh
   * - standard cell rails
     - Metal1
     - 0.44 um, every row, four cuts per via up to TopMetal1
     - up to the TopMetal1 mesh

Over the partitions TopMetal1 belongs to the partition, so the top's TopMetal1 straps stop at their edges and
the TopMetal2 mesh drops straight onto the partitions' TopMetal1 pins. The current from the north and south
taps must therefore run down the channels and corridors on TopMetal1. At a 20 um pitch both nets have at least
one strap in every 30 um channel. With a 40 um pitch the central channel held only one net, and that net's
drop was about a quarter higher than the other's. TopMetal2 covers 64% of the die and stays under the kit's 70%
density limit. TopMetal1 comes to about 26% of the die with the partitions' straps, just above the kit's 25%
minimum. The rail vias are kept to four cuts, because a full-width stack under a 6 um strap would close about
12 signal tracks on Metal2 to Metal5 at every row.

.. list-table::
   :header-rows: 1

   * - Tap
     - Place
     - Shape
   * - VDD and VSS, north
     - a quarter and three quarters of the width
     - 20 um of each net's ring segment
   * - VDD and VSS, south
     - a quarter and three quarters of the width
     - 20 um of each net's ring segment
   * - VDD and VSS, east
     - middle of the height
     - the last 20 um of the mesh strap nearest the middle, over the TopMetal1 ring

There are no taps on the west edge, where the ADC interface's analog supply runs. The west partitions and the
west end of the forward bus are therefore at the end of the longest supply path.

The drop of the two levels adds up. The specification allows 2% per rail at 1.25 times peak power, which is
1.6% at the peak workload itself, and sign-off simulates that workload. We give the top 1.0% and the partition
0.6% at peak. Every strap, via and tap must stay within 70% of the technology LEF's DC current limit at
1.25 times peak power. On TopMetal2 (16 mA per um) that is 11.2 mA per um, so a 14 um ring segment at a tap
carries up to 157 mA (a 13 um one, in the 153.6 MHz grade, 146 mA), and the 16 um strap of the east tap 179 mA.

The kit's recommended rule TM2.bR asks 5.0 um of space beside a TopMetal2 line wider than 5.0 um over a parallel
run of more than 50 um. The two TopMetal2 ring segments of each edge run side by side over the die's whole width,
so in the 153.6 MHz grade they lie 5.0 um apart, and the inner one keeps at least 5.0 um from the mesh straps.
``make check-wide-space`` checks the rule on the top's GDS.

A first estimate on the placed top (``make grid-top``) charged each partition 47.6 mW (its placed netlist at an
activity of 0.2) and gave the top's cells the same activity, 257 mW in all. The worst static drop was 0.97% on
VDD and 0.92% on VSS, just inside the top's 1.0%. The largest wire current was 68 mA, on the east tap's
strap (4.2 mA per um). This rested on a guessed activity and on partitions without a clock tree, so it only
showed that the grid is of the right size. On the routed layouts at the final outline with the workload's power
(runs signoff-top-4 and own-checks-2) the top's static drop at the workload was 0.814%, the drop of both levels at
1.25 times the workload 1.061% on VDD and 0.990% on VSS, and the largest current 38.7% of the DC limit, at the east
VDD tap. On release 1.1's smaller top (runs signoff-top-6 and own-checks-3) they are 0.830%, 1.081% on VDD and 0.829%
on VSS, and 41.0% at the same tap.

Scan chains
-----------

The top's own flops are stitched by location after the first global placement, on eight chains of one clock
each. The TAP and its tck registers stay off the chains. The partitions' chains pass through the top from
``scan_in[31:8]`` to ``scan_out[31:8]`` as the RTL wires them.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain (first full synthesis)
   * - 0 to 5
     - ``clk``
     - 1,178 to 1,181
   * - 6
     - ``pclk``
     - 124
   * - 7
     - ``fwd_clk``
     - 274
   * - 8 to 31
     - ``clk``, inside the partitions
     - the partition's own

Each chain is ordered as a snake over 20 um bands, and no chain ends on a synchronizer's first stage.

First placement
---------------

The first placement of the whole top used the first full synthesis and the placed partition's abstract, so its
figures are estimates. The timing is at the slow corner after detailed placement, with ideal clocks, 5% derates
and 0.2 ns setup uncertainty, before the clock tree and any timing repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 2,487.4 x 3,375.5 um
   * - placed instances, buffers included
     - 49,486
   * - spine utilization after placement
     - 48.4%
   * - worst setup slack
     - -1.26 ns (``u_secondary`` into the FFT operands)
   * - total negative setup slack
     - -82 ns
   * - worst hold slack at the fast corner, before repair
     - -0.34 ns
   * - worst setup slack of a port path (reports)
     - +0.77 ns
   * - stage 1 to stage 2 of the forward bus
     - +5.05 ns
   * - forward reset to stage 2 (7.2 ns bound)
     - +1.47 ns

The worst setup paths lie inside units of the spine, such as the secondary step's control into the FFT
operands and accumulators, not across the floorplan. Every port path meets its budget, the reports with the
least slack (0.77 ns), and the span of the forward bus has 5.05 ns to spare. The forward reset reaches stage 2
across the whole die width, so it is the reset path that timing repair must watch.
