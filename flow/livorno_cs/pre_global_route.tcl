# Wire estimate, routing capacity, then antenna diodes at the partitions' and SRAMs' pins, before the global route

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

proc add_diode {block master net x y prefix} {
    set name "${prefix}_diode_$::diode_count"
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
            add_diode $block $diode_master $net [$box xMin] [$box yMin] partition
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                if {[$sink getInst] eq $partition || ![$sink isInputSignal]} continue
                set location [[$sink getInst] getLocation]
                add_diode $block $diode_master $net {*}$location partition
            }
        }
    }
}
puts "antenna diodes: $::diode_count beside the partitions' pins and the gates they drive"

# Antenna diodes at the SRAMs
# The flow's antenna count leaves out the wire inside an SRAM, which its abstract gives (up to 53 of the ratio
# of 200 on Metal2), so a long spine net into an SRAM input passed the flow's repair and broke the rule by
# sign-off's count (the MBIST address into the FFT buffer: 220 on Metal4). Each SRAM input that logic drives
# gets a diode beside its pin; tied pins and clocks do not.
set sram_diodes 0
foreach sram [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} continue
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set tied 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {$tied} continue
        set box [$iterm getBBox]
        add_diode $block $diode_master $net [$box xMin] [$box yMin] sram
        incr sram_diodes
    }
}
puts "antenna diodes: $sram_diodes beside the SRAMs' inputs"

global_connect
detailed_placement
check_placement -verbose
