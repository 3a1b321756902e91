# Wire estimate, routing capacity, then antenna diodes at the partitions' pins, before the global route

# Metal5 wire estimate
# The platform's Metal5 capacitance is half what extraction gives on the spine's long wires. A 1.3 mm MBIST
# data net read 0.17 pF on the global route and 0.29 pF routed, so this stage's repairs use Metal3's value.
set_layer_rc -layer Metal5 -capacitance 1.82832E-04

# Routing capacity per layer
# These are lower than the partition's, because the channel mouths at the spine need the tracks. At 0.65 on
# Metal2 the global route ended 3,303 tracks over the reduced capacity, although the detailed route was clean.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.05
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Antenna diodes at the partitions
# The partition's abstract has no antenna areas, so the router sees neither the gates behind its inputs nor
# the driver behind its outputs. Each net into a partition gets a diode beside the partition pin, and each
# gate that a partition drives gets one beside it. The legalizer then moves them to free sites.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diode_count 0

proc add_partition_diode {block master net x y} {
    set name "partition_diode_$::diode_count"
    incr ::diode_count
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    set_dont_touch [get_cells $name]
}

foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "cs_antenna"} continue
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_partition_diode $block $diode_master $net [$box xMin] [$box yMin]
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                if {[$sink getInst] eq $partition || ![$sink isInputSignal]} continue
                set location [[$sink getInst] getLocation]
                add_partition_diode $block $diode_master $net {*}$location
            }
        }
    }
}
puts "antenna diodes: $::diode_count beside the partitions' pins and the gates they drive"

global_connect
detailed_placement
check_placement -verbose
