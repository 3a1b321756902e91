# Hold margin at the SRAMs' inputs alone, after the clock tree
# An SRAM asks for up to 0.30 ns of hold on its inputs at the fast corner, and the tree brings its clock pin later than
# the flops that launch into it, so these paths lose the most from the placement estimate to sign-off's
# extraction. This stage raises the hold uncertainty at the SRAMs' clock pins to SRAM_HOLD_UNCERTAINTY (ns), which
# replaces the clock's own value there, repairs hold, and restores the constraints: delay cells then go on paths
# into SRAM inputs alone, whose setup slack is counted in nanoseconds, and no other path pays for them.

set sram_clock_pins [get_pins -quiet {*u_macro/A_CLK *u_macro/A_BIST_CLK}]
if {[llength $sram_clock_pins] == 0} {
  error "sram_hold: no SRAM clock pin matches *u_macro/A_CLK or *u_macro/A_BIST_CLK"
}
set sram_data_pins {}
foreach pin [get_pins -quiet *u_macro/A_*] {
  if {[get_property $pin direction] eq "input" && ![string match *_CLK [get_full_name $pin]]} {
    lappend sram_data_pins $pin
  }
}

proc sram_hold_worst {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

puts [format "sram_hold: %d SRAM clock pins, worst hold at SRAM inputs before %.3f ns" \
  [llength $sram_clock_pins] [sram_hold_worst $sram_data_pins]]
set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $sram_clock_pins
puts [format "sram_hold: worst hold at SRAM inputs with %.3f ns of uncertainty at their clock pins %.3f ns" \
  $::env(SRAM_HOLD_UNCERTAINTY) [sram_hold_worst $sram_data_pins]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
puts [format "sram_hold: after repair %.3f ns" [sram_hold_worst $sram_data_pins]]
unset_clock_uncertainty -hold $sram_clock_pins
sta::network_changed
puts [format "sram_hold: with the constraints restored %.3f ns" [sram_hold_worst $sram_data_pins]]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
