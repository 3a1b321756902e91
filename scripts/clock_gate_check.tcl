# Setup and hold of one clock gate's enable against its clock pin, on a routed layout at one corner

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}

set corner $::env(REPORT_CORNER)
set gate $::env(GATE_INSTANCE)
set failed 0

# Enable and clock pins of the gate cell
set enable [get_pins -quiet $gate/$::env(GATE_ENABLE_PIN)]
set clock_pin [get_pins -quiet $gate/$::env(GATE_CLOCK_PIN)]
if {[llength $enable] != 1 || [llength $clock_pin] != 1} {
  puts "$corner: FAIL: $gate/$::env(GATE_ENABLE_PIN) matches [llength $enable] pins and\
    $gate/$::env(GATE_CLOCK_PIN) [llength $clock_pin]"
  exit 1
}
set clock_name [get_full_name $clock_pin]

# A check counts only if the timer times it as a clock gating check against the gate's own clock pin
foreach {check delay} {setup max hold min} {
  with_output_to_variable report {
    report_checks -to $enable -path_delay $delay -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
  }
  puts $report
  set ends [find_timing_paths -to $enable -path_delay $delay]
  if {[llength $ends] != 1} {
    puts "$corner: FAIL: [llength $ends] $check paths end at [get_full_name $enable]"
    set failed 1
    continue
  }
  set end [lindex $ends 0]
  set reference [get_property $end endpoint_clock_pin]
  set reference_name [expr {$reference eq "" ? "none" : [get_full_name $reference]}]
  if {![$end is_check] || [$end check_role] ne $check || $reference_name ne $clock_name
      || ![regexp {clock gating-check end-point} $report]} {
    puts "$corner: FAIL: no clock gating $check check of [get_full_name $enable] against $clock_name\
      (check [$end is_check], role [$end check_role], clock pin $reference_name)"
    set failed 1
    continue
  }
  set slack [get_property $end slack]
  puts [format "%s: clock gating %s of %s against %s: slack %.3f ns" $corner $check [get_full_name $enable] \
    $clock_name $slack]
  if {$slack < 0.0} {
    puts "$corner: FAIL: clock gating $check slack is negative"
    set failed 1
  }
}

if {$failed} {
  exit 1
}
puts "$corner: clock gate check PASS"
