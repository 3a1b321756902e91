# Timing of the paths that the metal-only ECO of release 1.3 touches, at one corner on extracted wires: the two loads
# of the peak search that moved from comb_valid to peak_valid, and the flush flop's data input. Run on release 1.2's
# routed top as well, where the same two pins still read comb_valid and the flop is a tied spare.

foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

proc worst {label args} {
    set slacks {}
    foreach delay {max min} {
        set path [lindex [find_timing_paths {*}$args -path_delay $delay] 0]
        if {$path eq ""} {
            lappend slacks "    none"
        } else {
            lappend slacks [format "%8.3f" [get_property $path slack]]
        }
    }
    puts [format "%s %-34s setup %s hold %s" $::env(REPORT_CORNER) $label {*}$slacks]
}

set peak_pins [get_pins {_74974_/A1 _39890_/B}]
foreach pin $peak_pins {
    puts "[get_full_name $pin] on net [get_full_name [get_nets -of_objects $pin]]"
}
worst "into the peak search (2 pins)" -through $peak_pins
set flop_d [get_pins spare_4_4_flop/D]
puts "spare_4_4_flop/D on net [get_full_name [get_nets -of_objects $flop_d]]"
worst "to the flush flop's D" -to $flop_d
worst "from the flush flop" -from [get_pins spare_4_4_flop/CLK]

report_checks -path_delay max -through $peak_pins -digits 3
report_checks -path_delay min -through $peak_pins -digits 3
