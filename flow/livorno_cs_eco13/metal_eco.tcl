# Metal-only ECO on the routed top of release 1.2
# Only pins of spare cells and of the loads that fix.tcl names change their nets. No cell is added, removed, moved
# or resized, fill stays, and only the nets whose pins changed are routed again.

set_thread_count $::env(THREADS)
read_db $::env(ECO_START)
set block [ord::get_db_block]

proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}
set start_state [cell_state]

# Edits
set ::touched {}
set ::spares_used {}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco13: no net $name"
    }
    return $net
}

proc find_cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco13: no cell $name"
    }
    return $inst
}

proc touch {net} {
    if {[lsearch -exact $::touched $net] < 0} {
        lappend ::touched $net
    }
}

proc eco_new_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "eco13: net $name exists already"
    }
    touch [odb::dbNet_create [ord::get_db_block] $name]
}

# A spare's pin leaves its tie-low net (inputs) or nothing (outputs) for the named net
proc eco_spare {cell pin net_name} {
    set inst [find_cell $cell]
    if {![string match spare_* $cell]} {
        error "eco13: $cell is no spare"
    }
    $inst setDoNotTouch 0
    if {[lsearch -exact $::spares_used $cell] < 0} {
        lappend ::spares_used $cell
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {![string match spare_*_low [$old getName]]} {
            error "eco13: $cell/$pin is on [$old getName], not on its tie net"
        }
        $old setDoNotTouch 0
        $iterm disconnect
        touch $old
    }
    set net [find_net $net_name]
    $net setDoNotTouch 0
    $iterm connect $net
    touch $net
}

proc eco_move_load {cell pin from to} {
    set iterm [[find_cell $cell] findITerm $pin]
    if {[$iterm getNet] ne [find_net $from]} {
        error "eco13: $cell/$pin is not on $from"
    }
    $iterm disconnect
    $iterm connect [find_net $to]
    touch [find_net $from]
    touch [find_net $to]
}

source $::env(ECO_FIX)

# The cells stay as they were
if {[cell_state] ne $start_state} {
    error "eco13: the edits changed a cell"
}
set names {}
foreach net $::touched {
    lappend names [$net getName]
}
puts "eco13: [llength $::spares_used] spare cells used: [lsort $::spares_used]"
puts "eco13: [llength $::touched] nets with changed pins: [lsort $names]"
set stream [open $::env(ECO_REPORTS)/touched_nets.txt w]
puts $stream [join [lsort $names] \n]
close $stream

# Routing of the touched nets alone, on the layers of the released routing
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.05
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
foreach net $::touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion.rpt
detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -droute_end_iter 64 -verbose 1

set violations [check_antennas -report_file $::env(ECO_REPORTS)/antenna.log]
puts "eco13: $violations nets with antenna violations"

if {[cell_state] ne $start_state} {
    error "eco13: routing changed a cell"
}
write_db $::env(ECO_RESULTS)/6_1_fill.odb
