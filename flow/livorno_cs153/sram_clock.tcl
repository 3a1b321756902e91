# SRAM clock pins earlier in the tree
# The released top moves each SRAM clock pin from its leaf buffer onto the net that drives it. At 6.510 ns that is
# not enough: the result SRAM's read into report_data (5.5 ns of access at the slow corner) then has +0.068 ns in
# sign-off, with the SRAM clocked no earlier than the flops, since the parent net is heavily loaded. Each pin moves
# SRAM_CLOCK_LEVELS buffers up the tree instead, and the SRAM inputs, which have more than a nanosecond to spare,
# pay for it. A net takes pins only if its driver stays within the fanout limit of 8. The two clock pins climb
# together to the nearest level that has room for both, one level more or less at most. When that is not the wanted
# level but the wanted level has room for one pin, A_CLK goes there alone and A_BIST_CLK takes the pair's level,
# because the functional reads bind and the BIST clock serves only the March test. A buffer is removed only when no
# load is left on it.

set block [ord::get_db_block]
set levels $::env(SRAM_CLOCK_LEVELS)
set max_levels [expr {$levels + 1}]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend srams $inst
  }
}

set moved 0
set fanout_limit 8
foreach inst $srams {
  # Clock pins of the SRAM, A_CLK first
  set terms {}
  foreach term_name {A_CLK A_BIST_CLK} {
    set term [$inst findITerm $term_name]
    if {[$term getNet] ne "NULL"} {
      lappend terms $term
    }
  }
  if {[llength $terms] == 0} {
    continue
  }
  set leaf_net [[lindex $terms 0] getNet]
  set leaf_alone [expr {[llength [$leaf_net getITerms]] == [llength $terms] + 1}]

  # Nets up the tree, with their other loads; the buffer below the first goes once the pins leave it
  set net $leaf_net
  set candidates {}
  array unset single
  for {set level 1} {$level <= $max_levels} {incr level} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
      break
    }
    set input_net "NULL"
    foreach other [$driver getITerms] {
      if {[$other isInputSignal]} {
        set input_net [$other getNet]
      }
    }
    if {$input_net eq "NULL"} {
      break
    }
    set loads [expr {[llength [$input_net getITerms]] - 1 - ($level == 1 && $leaf_alone)}]
    puts "sram_clock: [$inst getName] level $level, [$input_net getName] has $loads other loads"
    if {$loads + [llength $terms] <= $fanout_limit} {
      lappend candidates [list [expr {abs($level - $levels)}] $level $input_net]
    }
    if {$loads + 1 <= $fanout_limit} {
      set single($level) $input_net
    }
    set net $input_net
  }
  if {[llength $candidates] == 0} {
    puts "sram_clock: [$inst getName] stays on its leaf, no net above it has room"
    continue
  }
  lassign [lindex [lsort -integer -index 0 $candidates] 0] distance climbed net
  set targets {}
  foreach term $terms {
    lappend targets [list $term $climbed $net]
  }
  if {$distance != 0 && [llength $terms] == 2 && [info exists single($levels)]} {
    set targets [list [list [lindex $terms 0] $levels $single($levels)] [list [lindex $terms 1] $climbed $net]]
  }
  foreach target $targets {
    lassign $target term term_levels term_net
    set old_net [$term getNet]
    $term disconnect
    $term connect $term_net
    if {[llength [$old_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$old_net getITerms] 0] getInst]
      odb::dbNet_destroy $old_net
    }
    incr moved
    puts "sram_clock: [$inst getName]/[[$term getMTerm] getName] $term_levels levels up, onto [$term_net getName]"
  }
}
if {$moved == 0} {
  error "sram_clock: no SRAM clock pin had a tree buffer to move from"
}
