# Swap every flip-flop for its scan twin, shift input held on its own output until the chains are stitched

# The swap must come before the power grid: the kit's scan_replace crashes once the grid exists,
# so it is done here with plain database edits.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin_name [regsub {^sg13g2_(dfrbpq?_[12])$} [$master getName] {sg13g2_s\1}]
  if {$twin_name eq [$master getName]} {
    continue
  }
  set twin [$db findMaster $twin_name]

  # Nets of the old cell, by pin name
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect [dict get $nets Q]
  incr swapped
}
puts "scan: $swapped flip-flops swapped for scan flip-flops"
