# A net left without loads, and the buffers, inverters and ties that drove only it, are removed, so that no
# net that kept the port's name drives the same port a second time
proc remove_dead_drivers {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        return
      }
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} {
      return
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|tie)} $master]} {
      error "scan: [$driver getName] ($master) drove a net left without loads and is no buffer, inverter or tie"
    }
    set input [$driver findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    puts "scan: removed [$driver getName] ($master), which drove nothing"
    odb::dbInst_destroy $driver
  }
}
