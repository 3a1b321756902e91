# SRAM clock pins one tree level earlier
# The tree builder balances each SRAM clock pin with its own single-load leaf buffer, so the SRAM is clocked as late
# as the flops. Its read path (5.5 ns of access at the slow corner) is then the block's worst setup path, while its
# inputs have nanoseconds to spare. Each such pin moves onto the net that drives its leaf buffer, which is removed;
# the hold repair that follows at the SRAM inputs takes up what the earlier clock costs there.

set block [ord::get_db_block]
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
    set leaf_net [$term getNet]
    if {$leaf_net eq "NULL" || [llength [$leaf_net getITerms]] != 2} {
      continue
    }
    set leaf_buffer ""
    foreach other [$leaf_net getITerms] {
      if {[$other isOutputSignal]} {
        set leaf_buffer [$other getInst]
      }
    }
    if {$leaf_buffer eq "" || ![string match clkbuf_* [$leaf_buffer getName]]} {
      continue
    }
    set parent_net ""
    foreach other [$leaf_buffer getITerms] {
      if {[$other isInputSignal]} {
        set parent_net [$other getNet]
      }
    }
    if {$parent_net eq "" || $parent_net eq "NULL"} {
      continue
    }
    $term disconnect
    $term connect $parent_net
    odb::dbInst_destroy $leaf_buffer
    odb::dbNet_destroy $leaf_net
    incr moved
    puts "sram_clock: [$inst getName]/$term_name onto [$parent_net getName]"
  }
}
if {$moved == 0} {
  error "sram_clock: no SRAM clock pin had a leaf buffer of its own"
}
