# Flat timing of the top with every partition as its own netlist, in one mode at one corner

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# Parasitics of each level, the partitions' by instance path
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $::env(FLAT_PARTITIONS) {
    read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}

# The mode comes from SIGNOFF_MODE, as in sign-off. With the trees built, the SDC's port budgets count from each
# clock's mean arrival at the registers, as in the flow after the tree and in sign-off, and not from the clock port.
if {$::env(FLAT_PROPAGATED)} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_PROPAGATED)} {
    set_propagated_clock [all_clocks]
}

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
# Reset pins, by themselves: their bound is not the core period
set reset_paths [find_timing_paths -from [get_ports {rst_n presetn fwd_rst_n trst_n}] -path_delay max -sort_by_slack]
if {[llength $reset_paths] == 0} {
    error "flat timing: no timed path from the reset pins"
}
set reset_path [lindex $reset_paths 0]
puts [format "reset pins worst slack %.3f from %s to %s" [get_property $reset_path slack] \
    [get_full_name [get_property $reset_path startpoint]] [get_full_name [get_property $reset_path endpoint]]]
report_checks -from [get_ports {rst_n presetn fwd_rst_n trst_n}] -path_delay max -digits 3

report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {slew capacitance fanout}
report_checks -path_delay min -digits 3
