# Scan chains of the top, stitched by location after the first global placement
# Six chains take the core clock, one the APB clock and one the forward clock. Each chain is ordered as
# a snake over 20 um bands of the spine, so its links stay short.

source [file join [file dirname [info script]] scan_domain.tcl]
source [file join [file dirname [info script]] .. scripts dead_drivers.tcl]

set block [ord::get_db_block]

set members [dict create clk {} pclk {} fwd_clk {}]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    set domain [scan_clock_port $inst]
    if {$domain ni $scan_domains} {
        error "scan: the scan flop [$inst getName] has the clock '$domain', which has no chain"
    }
    lassign [$inst getLocation] x y
    set band [expr {$y / (20 * [$block getDbUnitsPerMicron])}]
    set key [expr {$band % 2 ? -$x : $x}]
    dict lappend members $domain [list $band $key $inst]
}

# Chains by clock: first chain number and count
set plan {clk {0 6} pclk {6 1} fwd_clk {7 1}}

dict for {domain placement} $plan {
    lassign $placement first count
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $members $domain]]] {lindex $entry 2}]
    set total [llength $ordered]
    set length [expr {($total + $count - 1) / $count}]
    if {$length > 1500} {
        error "scan: chains of $domain would hold $length flops"
    }

    for {set chain 0} {$chain < $count} {incr chain} {
        set flops [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set number [expr {$first + $chain}]

        # A chain must not end on a synchronizer's first stage
        while {[string match *meta* [[lindex $flops end] getName]]} {
            set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
        }

        set scan_in [$block findBTerm "scan_in\[$number\]"]
        set link [$scan_in getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block "scan_in\[$number\]"]
            $scan_in connect $link
        }
        foreach flop $flops {
            set shift_input [$flop findITerm SCD]
            $shift_input disconnect
            $shift_input connect $link
            set link [[$flop findITerm Q] getNet]
        }

        # The RTL ties the chain end low, so the last flop drives the port, and the tie with the buffers
        # that synthesis put behind it goes, together with the net that kept the port's name
        set scan_out [$block findBTerm "scan_out\[$number\]"]
        set tied [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $link
        if {$tied ne "NULL"} {
            remove_dead_drivers $tied
        }
        puts "scan: chain $number on $domain, [llength $flops] flops"
    }
}
