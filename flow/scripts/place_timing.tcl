# Setup timing at the slow corner, with scan flops, clock gates, derates and uncertainty

# The same hook follows global placement and its repair; the saved stage tells them apart.
if {[file exists $::env(RESULTS_DIR)/3_3_place_gp.odb]} {
  set report $::env(REPORTS_DIR)/3_4_place_resized_timing.rpt
} else {
  set report $::env(REPORTS_DIR)/3_3_place_gp_timing.rpt
}
puts "placement timing in $report"

report_wns -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 >> $report
