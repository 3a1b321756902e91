# Spare cells beside the partition's control logic, for later fixes in metal alone
# Each group has two NAND2, two NOR2, an AOI21, a 2:1 mux, an inverter, a buffer and a flip-flop with reset, all
# inputs on one tie-low cell of its own and every output open, as the top's groups. The groups are shared out over
# the control registers as global placement left them: the port registers next to the pins, the control of the
# history and batch, of the sample counter, of the ring and of the March engine. Sorted by name, the control registers
# are cut into as many runs as there are groups, and each group starts on the middle register of its run, so that
# each unit gets groups in the measure of its control registers.
# The groups come after the scan chains are stitched, so the flip-flop stays out of them.

set block [ord::get_db_block]
set db [ord::get_db]
set spare_mix {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_mux2_1
               sg13g2_inv_2 sg13g2_buf_2 sg13g2_dfrbpq_1}
set groups $::env(SPARE_GROUPS)

# Control registers: those at the partition's own level (its port registers) and those of the units' control, but
# not the history entries, the lanes, the rotator's pipeline and ring, or the metric's data path
set control {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string first . $name] < 0 && ![string match g_lane* $name]
      || ([string match u_history.* $name] && ![string match u_history.g_hist* $name])
      || [string match u_sample_in.* $name] || [string match u_ring.* $name] || [string match u_mbist.* $name]
      || [string match u_reset_sync.* $name]} {
    lappend control $inst
  }
}
set control [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $control]
if {[llength $control] < $groups} {
  error "spares: only [llength $control] control registers for $groups groups"
}

set tie_master [$db findMaster sg13g2_tielo]
set cells 0
for {set group 0} {$group < $groups} {incr group} {
  set anchor [lindex $control [expr {int(($group + 0.5) * [llength $control] / $groups)}]]
  lassign [$anchor getLocation] x y
  set name "spare_$group"
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set net [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L_LO] connect $net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  set index 0
  foreach master_name $spare_mix {
    set master [$db findMaster $master_name]
    set flop [string match *_df* $master_name]
    set cell [odb::dbInst_create $block $master [expr {$flop ? "${name}_flop" : "${name}_$index"}]]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        [$cell findITerm [$mterm getName]] connect $net
      }
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    # The tree builder stops at a flop that may not be touched, so the flop stays free
    if {!$flop} {
      $cell setDoNotTouch 1
    }
    incr cells
    incr index
  }
  puts [format "spares: group %s at %.1f %.1f um, beside %s" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$anchor getName]]
}
global_connect
puts "spares: $cells cells in $groups groups beside [llength $control] control registers"
