# Placed partition: every endpoint constrained, every supply pin connected, every macro legal

set block [ord::get_db_block]
set faults {}

# Timing constraints
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
puts $setup_report
if {[regexp -nocase {unconstrained|unclocked|no clock|loop} $setup_report]} {
  lappend faults "check_setup reports unconstrained or unclocked endpoints or loops"
}

# Supply pins
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
      if {$open_supply <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supply} {
  lappend faults "$open_supply supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "$net grid: $message"
  }
}

# Cells on legal sites
if {[catch {check_placement -verbose} message]} {
  lappend faults "check_placement: $message"
}

# Macros: placed, inside the core, on the manufacturing grid, not overlapping
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "placement check: $fault"
  }
  error "placement checks failed"
}
puts "placement checks passed: [llength $macros] macros, supply pins and endpoints"
