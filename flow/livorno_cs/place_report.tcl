# Placed top: the partition's placement checks, then setup at the slow corner and hold at the fast one

source [file join [file dirname [info script]] .. scripts place_checks.tcl]

set report $::env(REPORTS_DIR)/3_5_place_dp_timing.rpt
puts "placed timing in $report"
estimate_parasitics -placement
report_tns -digits 3 > $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report

# Worst setup slack of each interface and of the forward bus span
set stage1 [get_cells -hierarchical *u_fwd_pipe.stage1*]
set stage2 [get_cells -hierarchical *u_fwd_pipe.stage2*]
set interfaces [list \
    samples [list -from [get_ports {sample*}]] \
    report_ready [list -from [get_ports report_ready]] \
    reports [list -to [get_ports {report_* fcw_*}]] \
    apb_inputs [list -from [get_ports {apb_*}]] \
    apb_outputs [list -to [get_ports {apb_*}]] \
    forward_inputs [list -from [get_ports {fwd_in*}]] \
    forward_outputs [list -to [get_ports {fwd_out*}]] \
    forward_span [list -from $stage1 -to $stage2] \
    jtag_inputs [list -from [get_ports {tms tdi bsr_scan_in}]] \
    jtag_outputs [list -to [get_ports {tdo tdo_en bsr_*}]]]
set channel [open $report a]
puts $channel "\nWorst setup slack by interface"
foreach {interface ends} $interfaces {
    set path [lindex [find_timing_paths {*}$ends -path_delay max] 0]
    puts $channel [format "%-16s %8.3f" $interface [get_property $path slack]]
}
close $channel

report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -corner fast -path_delay min -group_path_count 3 -digits 3 >> $report
