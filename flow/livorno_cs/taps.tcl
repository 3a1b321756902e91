# Supply taps on TopMetal2
# Five VDD and five VSS taps feed the core ring: at a quarter and three quarters of the north and south edges,
# and at the middle of the east edge. The west edge has none, because the ADC interface's analog supply runs
# there. Each tap is a pin on the ring's own TopMetal2 segment, or on the end of the mesh strap nearest the
# east middle, where the ring runs on TopMetal1.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die dx]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set tap_length [expr {20 * $dbu}]
set top_layer [[[ord::get_db] getTech] findLayer TopMetal2]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]

    # Ring segments and mesh straps of this net on TopMetal2
    set north ""
    set south ""
    set east ""
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $top_layer || [$box isVia]} continue
            if {[$box getDX] < $width / 2} continue
            if {$north eq "" || [$box yMax] > [$north yMax]} {
                set north $box
            }
            if {$south eq "" || [$box yMin] < [$south yMin]} {
                set south $box
            }
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$east eq "" || abs($centre - $middle_y) < abs(([$east yMin] + [$east yMax]) / 2 - $middle_y)} {
                set east $box
            }
        }
    }
    if {$north eq "" || $south eq "" || $east eq "" || $north eq $east || $south eq $east} {
        error "taps: no TopMetal2 ring or strap found for $net_name"
    }

    set taps {}
    foreach ring [list $north $south] {
        foreach share {0.25 0.75} {
            set x [expr {round([$die xMin] + $share * $width)}]
            lappend taps [list [expr {$x - $tap_length / 2}] [$ring yMin] [expr {$x + $tap_length / 2}] [$ring yMax]]
        }
    }
    lappend taps [list [expr {[$east xMax] - $tap_length}] [$east yMin] [$east xMax] [$east yMax]]

    foreach tap $taps {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $top_layer {*}$tap
        $pin setPlacementStatus FIRM
    }
    puts "taps: [llength $taps] $net_name taps on TopMetal2"
}
