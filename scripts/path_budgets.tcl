# Worst setup slack of the paths that the 153.6 MHz plan budgets, on a placed or routed database at one corner

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  set wires "extracted"
} else {
  set wires "placement estimate"
}
read_sdc $::env(SDC)
if {$wires eq "placement estimate"} {
  estimate_parasitics -placement
}

# Path groups of each level
set macros_ring [get_cells -quiet {u_ring.g_sram*.u_sram.u_macro}]
if {$::env(PATH_LEVEL) eq "partition"} {
  set groups [list \
    "ring SRAM read to rb_data" [list -from $macros_ring -to [get_cells {rb_data*}]] \
    "ring SRAM read, any end" [list -from $macros_ring] \
    "into the ring SRAMs" [list -to $macros_ring] \
    "March compare" [list -from $macros_ring -to [get_cells {u_mbist.*}]] \
    "March engine" [list -to [get_cells {u_mbist.*}]] \
    "rotator" [list -to [get_cells {u_rotator.*}]] \
    "sample broadcast" [list -from [get_cells {u_sample_in.*}]] \
    "boundary inputs" [list -from [all_inputs -no_clocks]] \
    "boundary outputs" [list -to [all_outputs]] \
    "register to register" [list -from [all_registers] -to [all_registers]]]
} else {
  set result_sram [get_cells {u_report.u_result_sram.u_macro}]
  set partition_pins [get_pins {u_antenna*/*}]
  set groups [list \
    "result SRAM to report_data" [list -from $result_sram -to [get_cells {u_report.report_data*}]] \
    "result SRAM read, any end" [list -from $result_sram] \
    "FFT SRAM read" [list -from [get_cells {u_secondary.u_fft_sram.u_macro}]] \
    "channel SRAM read" [list -from [get_cells {u_secondary.u_chan_sram.u_macro}]] \
    "into the top SRAMs" [list -to [get_cells {u_report.u_result_sram.u_macro u_secondary.u_*_sram.u_macro}]] \
    "report and fcw ports" [list -to [get_ports {report_* fcw_*}]] \
    "sample ports" [list -from [get_ports {sample*}]] \
    "report_ready" [list -from [get_ports report_ready]] \
    "state\[3\] to coeff_im" [list -from [get_cells {u_secondary.state[3]*}] -to [get_cells {u_secondary.coeff_im*}]] \
    "FFT twiddle multiplier" [list -to [get_cells {u_secondary.u_fft.product_* u_secondary.u_fft.mul_out_*}]] \
    "MBIST controller" [list -to [get_cells {u_mbist_ctrl.*}]] \
    "into the partitions" [list -to $partition_pins] \
    "out of the partitions" [list -from $partition_pins] \
    "tracking loop" [list -to [get_cells {u_track.*}]] \
    "register to register" [list -from [all_registers] -to [all_registers]]]
}

puts [format "%s at %s, %s wires" $::env(PATH_LEVEL) $::env(REPORT_CORNER) $wires]
foreach {name ends} $groups {
  set path [lindex [find_timing_paths {*}$ends -path_delay max -sort_by_slack] 0]
  if {$path eq ""} {
    error "path budgets: no path in group '$name'"
  }
  puts [format "%-28s %8.3f  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
