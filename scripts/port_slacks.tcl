# Worst setup and hold slack at every top port, flat with the partitions' netlists, in one mode at one corner

foreach lib $::env(PORT_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(PORT_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(PORT_TOP)

read_spef $::env(PORT_TOP_SPEF)
foreach instance $::env(PORT_PARTITIONS) {
    read_spef -path $instance $::env(PORT_PARTITION_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

# Mean clock arrival at the registers, which the port budgets count from
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    puts "mean $name [format %.4f [mean_clock_arrival $name]]"
}

# Rising clock at the first pin behind each clock port, early and late, which holds the port's driver
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set net [get_nets -of_objects [get_ports $name]]
    set sink [lindex [get_pins -of_objects $net -filter "direction == input"] 0]
    with_output_to_variable report { report_arrival -digits 4 $sink }
    if {[regexp "\\($name \\^\\) r (\\S+):(\\S+)" $report -> early late]} {
        puts "driver $name $early $late"
    }
}

# Slack of each port's worst path, and the port's own arrival on it, so that the clock reference and the driver
# can be split off later
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    puts "slew $name [format %.4f [get_property $port slew_max]] [format %.4f [get_property $port slew_min]]"
    foreach delay {max min} {
        if {$direction eq "input"} {
            set path [lindex [find_timing_paths -from $port -path_delay $delay] 0]
        } else {
            set path [lindex [find_timing_paths -to $port -path_delay $delay] 0]
        }
        if {$path eq ""} {
            puts "port $name $direction $delay none"
            continue
        }
        if {$direction eq "input"} {
            # Point handles go stale after some thousand paths, so the port's arrival is read off the report
            with_output_to_variable report { report_checks -from $port -path_delay $delay -digits 4 }
            regexp -line {^\s*\S+\s+(\S+)\s+[v^]\s+\S+ \(in\)$} $report -> port_arrival
        } else {
            set port_arrival [get_property $path arrival]
        }
        set clock [get_property $path startpoint_clock]
        set clock [expr {$clock eq "" ? "-" : [get_full_name $clock]}]
        puts [format "port %s %s %s %.4f %.4f %.4f %s %s %s" $name $direction $delay \
            [get_property $path slack] $port_arrival [get_property $path required] \
            $clock [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}
