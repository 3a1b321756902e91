# Routed top at one corner, on its extracted wires, by interface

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
puts [format "%s: setup %s, %s; hold %s, %s" $::env(REPORT_CORNER) \
    [string trim $setup_wns] [string trim $setup_tns] [string trim $hold_wns] [string trim $hold_tns]]
report_design_area

# Worst slack of each interface, setup then hold
set partitions [get_cells -filter "ref_name == cs_antenna"]
set interfaces [list \
    samples [list -from [get_ports {sample*}]] \
    reports [list -to [get_ports {report_* fcw_*}]] \
    apb [list -through [get_ports {apb_*}]] \
    forward_bus [list -through [get_ports {fwd_in* fwd_out*}]] \
    jtag [list -through [get_ports {tms tdi tdo tdo_en bsr_*}]] \
    into_partitions [list -to [get_pins -of_objects $partitions -filter "direction == input"]] \
    from_partitions [list -from [get_pins -of_objects $partitions -filter "direction == output"]]]
puts "\nWorst slack by interface (setup, hold)"
foreach {interface ends} $interfaces {
    set slacks {}
    foreach delay {max min} {
        set path [lindex [find_timing_paths {*}$ends -path_delay $delay] 0]
        if {$path eq ""} {
            lappend slacks "   none"
        } else {
            lappend slacks [format "%8.3f" [get_property $path slack]]
        }
    }
    puts [format "%-16s %s %s" $interface {*}$slacks]
}

puts ""
report_clock_latency -include_internal_latency -digits 3
report_clock_skew -include_internal_latency -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -digits 3 -fields {slew capacitance fanout}
report_checks -path_delay min -group_path_count 3 -digits 3
