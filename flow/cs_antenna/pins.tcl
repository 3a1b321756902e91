# Every partition pin on the spine (south) edge, in its half nearest the die's centre line (east for the NW copy)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMin] / double($dbu)}]
set die_x2 [expr {[$die xMax] / double($dbu)}]

# Clear of the centre line by a few tracks, and of the corner where the partition meets the channel
set from [expr {($die_x1 + $die_x2) / 2.0 + 2.0}]
set to [expr {$die_x2 - 20.0}]

set names {}
foreach bterm [$block getBTerms] {
  lappend names [$bterm getName]
}
set_io_pin_constraint -pin_names $names -region bottom:$from-$to
