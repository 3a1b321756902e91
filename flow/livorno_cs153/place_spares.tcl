# Placed top of the 153.6 MHz grade: the released top's placement checks and timing report, then the spare cells on
# the spine, legalized with the rest, and the port buffers kept from the timing repair (port_buffers.tcl)
# Each group has two NAND2, two NOR2, an AOI21, a 2:1 mux, an inverter, a buffer and a flip-flop with reset, all
# inputs on one tie-low cell of its own and every output open, as in release 1.2's ECO. The groups stand on a grid
# of SPARE_COLUMNS by SPARE_ROWS over the spine between the two rows of partitions, and a point that falls on an SRAM
# or a fence moves along its row to the next free spot. They come after the scan chains are stitched, so the
# flip-flop stays out of them, and the tree builder stops at a flop that may not be touched, so the flop stays free.

source [file join [file dirname [info script]] .. livorno_cs place_report.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set spare_mix {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_mux2_1
               sg13g2_inv_2 sg13g2_buf_2 sg13g2_dfrbpq_1}
set spare_columns $::env(SPARE_COLUMNS)
set spare_rows $::env(SPARE_ROWS)

# Spine and obstacles
set core [$block getCoreArea]
set spine_low [$core yMin]
set spine_high [$core yMax]
set obstacles {}
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "cs_antenna"} {
        if {[$box yMax] < $centre_y} {
            set spine_low [expr {max($spine_low, [$box yMax])}]
        } else {
            set spine_high [expr {min($spine_high, [$box yMin])}]
        }
    } elseif {[string match RM_IHPSG13_* $master]} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set margin [expr {20 * [$block getDbUnitsPerMicron]}]

proc spare_blocked {x y obstacles margin} {
    foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
            return 1
        }
    }
    return 0
}

set tie_master [$db findMaster sg13g2_tielo]
set step_x [expr {([$core xMax] - [$core xMin]) / $spare_columns}]
set step_y [expr {($spine_high - $spine_low) / $spare_rows}]
set cells 0
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
        set y [expr {$spine_low + ($row + 0.5) * $step_y}]
        set tries 0
        while {[spare_blocked $x $y $obstacles $margin] && $tries < 200} {
            set x [expr {$x + $margin}]
            if {$x > [$core xMax] - $margin} {
                set x [expr {[$core xMin] + $margin}]
            }
            incr tries
        }
        if {$tries >= 200} {
            error "spares: no free spot for group $column,$row"
        }
        set x [expr {int($x)}]
        set y [expr {int($y)}]

        set group "spare_${column}_${row}"
        set tie [odb::dbInst_create $block $tie_master ${group}_tie]
        set net [odb::dbNet_create $block ${group}_low]
        [$tie findITerm L_LO] connect $net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        $tie setDoNotTouch 1
        set index 0
        foreach master_name $spare_mix {
            set master [$db findMaster $master_name]
            set flop [string match *_df* $master_name]
            set cell [odb::dbInst_create $block $master [expr {$flop ? "${group}_flop" : "${group}_$index"}]]
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                    [$cell findITerm [$mterm getName]] connect $net
                }
            }
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            if {!$flop} {
                $cell setDoNotTouch 1
            }
            incr cells
            incr index
        }
    }
}
global_connect
detailed_placement
check_placement -verbose
puts "spares: $cells cells in [expr {$spare_columns * $spare_rows}] groups on the spine,\
      [format %.1f [expr {($spine_high - $spine_low) / double([$block getDbUnitsPerMicron])}]] um high"
source [file join [file dirname [info script]] port_buffers.tcl]
