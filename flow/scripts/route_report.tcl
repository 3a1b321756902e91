# Routed partition at one corner, on its extracted wires, as sign-off times it

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

with_output_to_variable setup_wns { report_worst_slack -max -digits 3 }
with_output_to_variable setup_tns { report_tns -max -digits 3 }
with_output_to_variable hold_wns { report_worst_slack -min -digits 3 }
with_output_to_variable hold_tns { report_tns -min -digits 3 }
with_output_to_variable area { report_design_area }
puts [format "%s: setup %s, %s; hold %s, %s; %s" $::env(REPORT_CORNER) \
  [string trim $setup_wns] [string trim $setup_tns] [string trim $hold_wns] [string trim $hold_tns] [string trim $area]]

report_checks -path_delay max -digits 3 -fields {slew capacitance fanout}
report_checks -path_delay min -digits 3 -fields {slew capacitance fanout}
