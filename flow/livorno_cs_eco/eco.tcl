# Functional ECO and spare cells on the routed top of release 1.1
# Every cell of the start database keeps its place. Fill comes out, the patch's cells and the spares go into free
# sites, only the nets whose pins changed are routed again, and the rows are filled once more.

set_thread_count $::env(THREADS)
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]

# Start cells, held in place while the new ones are legalized
set start_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend start_cells $inst
    }
}
remove_fillers

# Functional patch
set ::eco_old_nets {}
set ::eco_touched {}
set ::eco_shielded {}

proc eco_connect {inst pin net_name} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "eco: no net $net_name"
    }
    set iterm [$inst findITerm $pin]
    $iterm connect $net
    lappend ::eco_touched $net
    if {[lsearch -exact $::eco_nets $net] < 0 && [$iterm isInputSignal]} {
        dict lappend ::eco_shielded $net $iterm
    }
}

proc eco_reconnect {inst_name pin net_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::eco_old_nets $old
        lappend ::eco_touched $old
    }
    $iterm disconnect
    eco_connect $inst $pin $net_name
}

source $::env(ECO_PATCH)
puts "eco: [llength $::eco_cells] cells added by the patch, [llength $::eco_old_nets] pins moved to new logic"

# Shield buffers
# A released net that the new logic reads gets one buffer beside its driver, and the new loads hang on the buffer.
# Its own paths then see one more pin, not the wire out to the new cells, which would slow paths that have no
# part in the fix.
set shield_master [$db findMaster sg13g2_buf_2]
set shield_count 0
set moved_loads 0
foreach net [dict keys $::eco_shielded] {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        set location [list [$box xMin] [$box yMin]]
    } else {
        set location [$driver getLocation]
    }
    # At the fanout limit, the farthest released load moves onto the shield as well
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set moved {}
    set excess [expr {[llength $loads] - [llength [dict get $::eco_shielded $net]] + 1 - $::env(ECO_MAX_FANOUT)}]
    if {$excess > 0} {
        set distances {}
        foreach iterm $loads {
            if {[lsearch -exact [dict get $::eco_shielded $net] $iterm] >= 0} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend distances [list [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}] $iterm]
        }
        foreach pair [lrange [lsort -integer -index 0 -decreasing $distances] 0 [expr {$excess - 1}]] {
            lappend moved [lindex $pair 1]
        }
    }
    set shield [odb::dbInst_create $block $shield_master eco_shield_$shield_count]
    set output [odb::dbNet_create $block eco_shield_net_$shield_count]
    incr shield_count
    foreach iterm [concat [dict get $::eco_shielded $net] $moved] {
        $iterm disconnect
        $iterm connect $output
    }
    if {[llength $moved]} {
        lappend ::eco_touched $net
        incr moved_loads [llength $moved]
    }
    [$shield findITerm A] connect $net
    [$shield findITerm X] connect $output
    $shield setLocation {*}$location
    $shield setPlacementStatus PLACED
    lappend ::eco_cells $shield
    lappend ::eco_nets $output
}
puts "eco: $shield_count shield buffers on released nets that the new logic reads, $moved_loads released loads moved onto them at the fanout limit"

# Dead logic
# A net whose last load has moved to the new logic loses its driver, and so on up the cone. Antenna diodes on such
# a net go with it. Registers, macros, ports and clock cells stay, whatever their loads.
proc net_is_dead {net} {
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            return 0
        }
    }
    return 1
}

set removed {}
set work $::eco_old_nets
while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[catch {$net getName}] || ![net_is_dead $net]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getName] eq "sg13g2_antennanp"} {
            lappend removed "[$inst getName] [$master getName]"
            odb::dbInst_destroy $inst
            continue
        }
        if {![$iterm isOutputSignal] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
        if {[string match -nocase {*_df*} [$master getName]] || [string match {*_sdf*} [$master getName]]
            || [string match {*_dl*} [$master getName]] || [string match {*lgcp*} [$master getName]]} continue
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend work [$input getNet]
                lappend ::eco_touched [$input getNet]
            }
        }
        lappend removed "[$inst getName] [$master getName]"
        odb::dbInst_destroy $inst
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
set touched {}
foreach net $::eco_touched {
    if {![catch {$net getName}]} {
        lappend touched $net
    }
}
set ::eco_touched $touched
puts "eco: [llength $removed] dead cells removed"
set stream [open $::env(ECO_REPORTS)/removed.txt w]
puts $stream [join [lsort $removed] \n]
close $stream

# First places of the new cells, next to the cells that they connect to
proc centroid {inst placed} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK RESET}} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || ![dict exists $placed $peer]} continue
            lassign [$peer getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# The released cells that are left after the sweep
set eco_set {}
foreach inst $::eco_cells {
    dict set eco_set $inst 1
}
set start_cells {}
set placed {}
foreach inst [$block getInsts] {
    if {![dict exists $eco_set $inst]} {
        lappend start_cells $inst
        dict set placed $inst 1
    }
}
foreach inst $::eco_cells {
    if {[string match eco_shield_* [$inst getName]]} {
        dict set placed $inst 1
    }
}
set pending {}
foreach inst [lreverse $::eco_cells] {
    if {![dict exists $placed $inst]} {
        lappend pending $inst
    }
}
while {[llength $pending]} {
    set next {}
    foreach inst $pending {
        set location [centroid $inst $placed]
        if {$location eq {}} {
            lappend next $inst
            continue
        }
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        dict set placed $inst 1
    }
    if {[llength $next] == [llength $pending]} {
        error "eco: [llength $next] new cells connect to nothing placed"
    }
    set pending $next
}

# Spare cells
source $::env(ECO_SPARES)

# Legalize the new cells alone
set locked_cells {}
foreach inst $start_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked_cells $inst
    }
}
global_connect
detailed_placement
check_placement -verbose

# Timing repair of the new logic
# The copied cones come from the synthesized netlist, with its smallest cells and no buffers, and their loads sit
# far apart on the spine. The start cells are held untouchable, so that only the new cells are sized and buffers
# go only on nets that the new cells drive or join.
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set untouchable {}
foreach inst $start_cells {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend untouchable $inst
    }
}
foreach inst $::spare_cells {
    $inst setDoNotTouch 1
}

# Released nets are held too, so that repair works only on the nets that new cells drive
set start_set {}
foreach inst $start_cells {
    dict set start_set $inst 1
}
set eco_net_set {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![dict exists $start_set [$iterm getInst]]} {
            dict set eco_net_set $net 1
            break
        }
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $eco_net_set $net] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "eco: repair may work on [dict size $eco_net_set] nets"
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $placed $inst] && [lsearch -exact $::eco_cells $inst] < 0} {
        lappend ::eco_cells $inst
    }
}
detailed_placement
check_placement -verbose
foreach inst $untouchable {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach inst $locked_cells {
    $inst setPlacementStatus PLACED
}

# Routing of the touched nets
# The same capacity adjustments as the released route, so that the incremental global route sees the same room
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.05
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# Touched nets: those that lost pins to the patch and every net with a pin on a cell that is not a start cell
set reroute {}
foreach net $::eco_touched {
    if {![catch {$net getName}]} {
        dict set reroute $net 1
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach iterm [$net getITerms] {
        if {![dict exists $start_set [$iterm getInst]]} {
            dict set reroute $net 1
            break
        }
    }
}
puts "eco: [dict size $reroute] nets to route"
global_route -start_incremental
foreach net [dict keys $reroute] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion.rpt
detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas of the new wires
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $::env(ECO_REPORTS)/antenna_$round.log]
    puts "eco: antenna round $round, $violations nets in violation"
    if {$violations == 0} break
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    repair_antennas
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -droute_end_iter 64 -verbose 1
}

# Timing repair on the routed wires
# The placement's estimate reads the new cones' spine-length wires short. One more round on extracted wires sizes
# and buffers the new logic again, with the released cells and nets held as before, and routes what it changed.
proc layout_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state cell:[$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set state net:[$net getName] [lsort $pins]
    }
    return $state
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_REPORTS)/routed.spef
read_spef $::env(ECO_REPORTS)/routed.spef
foreach inst $start_cells {
    if {[lsearch -exact $untouchable $inst] >= 0} {
        $inst setDoNotTouch 1
    }
}
foreach net $held_nets {
    $net setDoNotTouch 1
}
set before [layout_state]
repair_timing -setup -setup_margin $::env(ECO_ROUTED_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set locked_cells {}
foreach inst $start_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked_cells $inst
    }
}
detailed_placement
check_placement -verbose
foreach inst $locked_cells {
    $inst setPlacementStatus PLACED
}
foreach inst $untouchable {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
# Nets to route again: those whose pins changed, and those of every cell that was resized or moved
set after [layout_state]
set reroute {}
set changed_cells 0
foreach key [dict keys $after] {
    if {[dict exists $before $key] && [dict get $before $key] eq [dict get $after $key]} continue
    lassign [split $key :] kind name
    if {$kind eq "net"} {
        dict set reroute [$block findNet $name] 1
    } else {
        incr changed_cells
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set reroute $net 1
            }
        }
    }
}
puts "eco: routed repair changed $changed_cells cells, [dict size $reroute] nets to route again"
if {[dict size $reroute]} {
    global_route -start_incremental
    foreach net [dict keys $reroute] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion_repair.rpt
    detailed_route -output_drc $::env(ECO_REPORTS)/route_drc_repair.rpt -droute_end_iter 64 -verbose 1
    set violations [check_antennas -report_file $::env(ECO_REPORTS)/antenna_repair.log]
    puts "eco: antenna after the routed repair, $violations nets in violation"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_RESULTS)/6_1_fill.odb
