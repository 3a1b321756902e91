# Stitch the scan flip-flops into chains by their place after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set max_length $::env(SCAN_MAX_LENGTH)

# Clock domain of each scan flop: the port its clock comes from, through buffers and clock gates
set domains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set root ""
  while {$root eq ""} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan: the clock of [$inst getName] has no driver"
    }
    set clock_input [$driver findITerm CLK]
    if {$clock_input eq "NULL"} {
      set clock_input [$driver findITerm A]
    }
    if {$clock_input eq "NULL" || [string match *inv* [[$driver getMaster] getName]]} {
      error "scan: the clock of [$inst getName] passes [$driver getName], which is no buffer or clock gate"
    }
    set net [$clock_input getNet]
  }
  dict lappend domains $root $inst
}
if {[dict size $domains] > $chain_count} {
  error "scan: [dict size $domains] clock domains for $chain_count chains"
}

# Chains per domain, in proportion to its flops
set flop_count 0
dict for {root flops} $domains {
  incr flop_count [llength $flops]
}
set chains_left $chain_count
set domains_left [dict size $domains]
set plan {}
dict for {root flops} $domains {
  incr domains_left -1
  set share [expr {max(1, min($chains_left - $domains_left, round(double($chain_count) * [llength $flops] / $flop_count)))}]
  if {$domains_left == 0} {
    set share $chains_left
  }
  incr chains_left -$share
  dict set plan $root $share
}

# Order: vertical strips, one per chain, walked in rows of 20 um that turn at each end
set band [expr {20 * $dbu}]
set chains {}
dict for {root flops} $domains {
  set share [dict get $plan $root]
  set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop [lindex [$flop getLocation] 0] [lindex [$flop getLocation] 1]}]]
  set per_chain [expr {int(ceil(double([llength $by_x]) / $share))}]
  for {set index 0} {$index < $share} {incr index} {
    set strip [lrange $by_x [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    set keyed [lmap entry $strip {
      lassign $entry flop x y
      set row [expr {$y / $band}]
      list $flop $row [expr {$row % 2 ? -$x : $x}]
    }]
    set ordered [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]

    # No chain may end on a synchronizer's first stage, whose output the tester would sample
    set last [expr {[llength $ordered] - 1}]
    while {$last > 0 && [regexp {\.meta(\\?\[[0-9]+\\?\])?\$} [[lindex $ordered $last] getName]]} {
      set ordered [linsert [lreplace $ordered $last $last] 0 [lindex $ordered $last]]
    }
    if {[llength $ordered] > $max_length} {
      error "scan: a chain of [llength $ordered] flops is longer than $max_length"
    }
    lappend chains $ordered
  }
}

source [file join [file dirname [info script]] dead_drivers.tcl]

# Wiring: scan_in[k] to the first shift input, each output to the next, the last to scan_out[k]
set buffer [$db findMaster sg13g2_buf_1]
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach flop $chain {
    set shift_input [$flop findITerm SCD]
    $shift_input disconnect
    $shift_input connect $previous

    # A register that only the chain reads has no output net yet
    set output [$flop findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low, through a port buffer, which the chain's end now drives
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set port_net [$scan_out getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
    $scan_out disconnect
    set port_net [odb::dbNet_create $block "scan_out_chain_$index"]
    $scan_out connect $port_net
    set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
    [$driver findITerm X] connect $port_net
  }
  set buffer_input [$driver findITerm A]
  set old_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  if {$old_net ne "NULL"} {
    remove_dead_drivers $old_net
  }
  puts "scan: chain $index of [llength $chain] flops, ends at [[lindex $chain end] getName]"
  incr index
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# Supply pins of new cells
global_connect
