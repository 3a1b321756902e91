# Timing repair behind the clock tree of the 153.6 MHz grade, as in the released top but for the SRAM clock move

set ::clock_tree_built 1
source [file join [file dirname [info script]] sram_clock.tcl]
source $::env(TOP_SDC)
estimate_parasitics -placement

repair_timing_helper
source $::env(PROJECT_SCRIPTS)/sram_hold.tcl
detailed_placement
check_placement -verbose

# Tree balance at the partitions, without and with the insertion delay of their views
report_clock_latency -clock clk -digits 3
report_clock_latency -clock clk -include_internal_latency -digits 3
report_clock_skew -clock clk -include_internal_latency -digits 3
