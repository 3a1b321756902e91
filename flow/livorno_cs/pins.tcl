# Top pins by edge, each group at the mouth of the channel or corridor that takes it to the spine

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set middle [expr {($die_x0 + $die_x1) / 2.0}]

# Spine rows, between the bottom of the north partitions and the top of the south ones
set north_box [[$block findInst u_antenna0] getBBox]
set south_box [[$block findInst u_antenna2] getBBox]
set spine_middle [expr {([$north_box yMin] + [$south_box yMax]) / 2.0 / $dbu}]

# Windows
# The central channel takes the groups by the die centre, the side corridors those by the corners. A 30 um
# channel has about 120 vertical tracks on Metal2 and Metal4, 84 of them usable at 70%, and a 40 um corridor
# about 116 usable. Each window stays within 250 um of its channel, so the horizontal runs along the end
# corridor are short.
set centre "[expr {$middle - 150.0}]-[expr {$middle + 150.0}]"
set west_corner "[expr {$die_x0 + 40.0}]-[expr {$die_x0 + 290.0}]"
set east_corner "[expr {$die_x1 - 290.0}]-[expr {$die_x1 - 40.0}]"
set band "[expr {$spine_middle - 150.0}]-[expr {$spine_middle + 150.0}]"

# North: samples from the decimator
set_io_pin_constraint -region top:$centre -pin_names {sample0_* sample1_*}
set_io_pin_constraint -region top:$west_corner -pin_names {sample2_*}
set_io_pin_constraint -region top:$east_corner -pin_names {sample3_*}

# South centre: reports, core clock and reset, test controls, JTAG and the boundary register control
set_io_pin_constraint -region bottom:$centre -pin_names {report_* clk rst_n scan_en test_mode tck trst_n tms tdi tdo tdo_en bsr_*}

# South west: APB, whose 8 ns budget allows the longest way to the spine centre
set_io_pin_constraint -region bottom:$west_corner -pin_names {pclk presetn apb_*}

# South east: frequency control word and the scan chain ends
set_io_pin_constraint -region bottom:$east_corner -pin_names {fcw_* scan_in* scan_out*}

# West and east: the forward bus across the spine
set_io_pin_constraint -region left:$band -pin_names {fwd_clk fwd_rst_n fwd_in*}
set_io_pin_constraint -region right:$band -pin_names {fwd_out*}
