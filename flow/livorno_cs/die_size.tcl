# Die and core of the top, from the partition's size and the spine's own cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set partition [$db findMaster cs_antenna]
if {$partition eq "NULL"} {
    error "die size: the partition cs_antenna is not loaded"
}
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]

# Spine cells with every flop at its scan twin's size, since the swap follows in this stage
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master eq $partition} continue
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {[$master getType] eq "BLOCK"} {
        # SRAMs count with a 40 um halo all round
        set sram_area [expr {$sram_area + ($width + 80.0) * ($height + 80.0)}]
        set sram_height $height
        continue
    }
    set scan_twin [$db findMaster [regsub {^sg13g2_(dfrbpq?_[12])$} [$master getName] {sg13g2_s\1}]]
    if {$scan_twin ne "NULL"} {
        set width [expr {double([$scan_twin getWidth]) / $dbu}]
    }
    set cell_area [expr {$cell_area + $width * $height}]
}

# Across: corridor, partition, channel, partition, corridor
set ring $::env(CORE_RING_MARGIN)
set side $::env(SIDE_CORRIDOR)
set end $::env(END_CORRIDOR)
set channel $::env(PARTITION_CHANNEL)
set core_width [expr {0.48 * ceil((2 * $side + 2 * $partition_width + $channel) / 0.48)}]

# Up: corridor, partition, spine, partition, corridor
# The spine holds the cells times their growth through scan, the tree, repair and diodes (SPINE_GROWTH) at its
# target utilization, beside the SRAMs. Two SRAMs stacked with their pin sides facing need at least
# their heights, the gaps to the partitions and a band for the logic between them.
set spine_from_area [expr {($::env(SPINE_GROWTH) * $cell_area / ($::env(SPINE_UTILIZATION) / 100.0) + $sram_area) / $core_width}]
set spine_stack [expr {2 * ($sram_height + 10.0 + 20.0) + 150.0}]
set spine [expr {max($spine_from_area, $spine_stack)}]
set core_height [expr {3.78 * ceil((2 * $end + 2 * $partition_height + $spine) / 3.78)}]

set margin_x [expr {0.48 * ceil($ring / 0.48)}]
set margin_y [expr {3.78 * ceil($ring / 3.78)}]
set ::env(DIE_AREA) [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "die size: partition %.2f x %.2f um, spine cells %.0f um2, SRAMs with halos %.0f um2" \
    $partition_width $partition_height $cell_area $sram_area]
puts [format "die size: spine %.1f um (%.1f from area, %.1f to stack the SRAMs), die %s" \
    $spine $spine_from_area $spine_stack $::env(DIE_AREA)]
