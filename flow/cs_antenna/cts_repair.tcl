# Timing repair behind the clock tree, with the port budgets now counted from the built tree

set ::clock_tree_built 1
source $::env(PARTITION_SDC)
estimate_parasitics -placement

repair_timing_helper
source $::env(PROJECT_SCRIPTS)/sram_hold.tcl
detailed_placement
check_placement -verbose
