# SRAM clock pins earlier in the tree
# The released top moves each SRAM clock pin from its leaf buffer onto the net that drives it. At 6.510 ns that is
# not enough: the result SRAM's read into report_data (5.5 ns of access at the slow corner) then has +0.068 ns in
# sign-off, with the SRAM clocked no earlier than the flops, since the parent net is heavily loaded. Each pin moves
# SRAM_CLOCK_LEVELS buffers up the tree instead, and the SRAM inputs, which have more than a nanosecond to spare,
# pay for it. A buffer is removed only when no load is left on it.

set block [ord::get_db_block]
set levels $::env(SRAM_CLOCK_LEVELS)
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend srams $inst
  }
}

set moved 0
foreach inst $srams {
  foreach term_name {A_CLK A_BIST_CLK} {
    set term [$inst findITerm $term_name]
    set net [$term getNet]
    set leaf_net $net
    set climbed 0
    while {$climbed < $levels && $net ne "NULL"} {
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
      set net $input_net
      incr climbed
    }
    if {$climbed == 0} {
      continue
    }
    $term disconnect
    $term connect $net
    if {[llength [$leaf_net getITerms]] == 1} {
      set leaf_buffer [[lindex [$leaf_net getITerms] 0] getInst]
      odb::dbInst_destroy $leaf_buffer
      odb::dbNet_destroy $leaf_net
    }
    incr moved
    puts "sram_clock: [$inst getName]/$term_name $climbed levels up, onto [$net getName]"
  }
}
if {$moved == 0} {
  error "sram_clock: no SRAM clock pin had a tree buffer to move from"
}
