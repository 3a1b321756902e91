# Antenna diodes at the partition's inputs, before the global route

# The top's wires to an input pin add to the wire inside the partition, and the partition's abstract leaves the
# top only what the inside has not used: rb_req's inside wire took 199 of the ratio of 200, so the top's router
# could not mend its own part. A diode beside each input pin gives every input net diffusion area, which the
# abstract passes on, and the top's limit on such a net rises to that of a protected gate.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set name "pin_diode_$diode_count"
    incr diode_count
    set diode [odb::dbInst_create $block $diode_master $name]
    set box [$bterm getBBox]
    $diode setLocation [$box xMin] [$box yMax]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    set_dont_touch [get_cells $name]
}
puts "antenna diodes: $diode_count beside the input pins"

global_connect
detailed_placement
check_placement -verbose
