# Partitions, SRAMs, plain channels and the forward-bus fences

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Snap to the site in x and to the rows in y, counted from the core
proc snap {value origin pitch} {
    return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

proc database_units {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Partitions two by two around the spine
set side_corridor $::env(SIDE_CORRIDOR)
set end_corridor $::env(END_CORRIDOR)
set partition_master [[ord::get_db] findMaster cs_antenna]
if {$partition_master eq "NULL"} {
    error "floorplan: the partition cs_antenna is not loaded"
}
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]

set west_x [snap [expr {$core_x0 + $side_corridor}] $core_x0 0.48]
# Round the east column down to the site, so the channel never exceeds its plan
set east_x [expr {$core_x0 + floor(($west_x + $partition_width + $::env(PARTITION_CHANNEL) - $core_x0) / 0.48) * 0.48}]
set south_y [snap [expr {$core_y0 + $end_corridor}] $core_y0 3.78]
set north_y [snap [expr {$core_y1 - $end_corridor - $partition_height}] $core_y0 3.78]

set channel [expr {$east_x - $west_x - $partition_width}]
set spine_y0 [expr {$south_y + $partition_height}]
set spine_y1 $north_y
set spine_height [expr {$spine_y1 - $spine_y0}]
puts "floorplan: partition $partition_width x $partition_height um, channel $channel um, spine $spine_height um"
if {$channel > $::env(PARTITION_CHANNEL) + 0.001 || $channel < $::env(PARTITION_CHANNEL) - 1.0} {
    error "floorplan: the channel between partitions is $channel um, planned $::env(PARTITION_CHANNEL) um"
}

# The pin segments face the spine and meet near the die centre
place_macro -macro_name u_antenna0 -location [list $west_x $north_y] -orientation R0 -exact
place_macro -macro_name u_antenna1 -location [list $east_x $north_y] -orientation MY -exact
place_macro -macro_name u_antenna2 -location [list $west_x $south_y] -orientation MX -exact
place_macro -macro_name u_antenna3 -location [list $east_x $south_y] -orientation R180 -exact

# Top SRAMs in the outer parts of the spine
# Each lies against a spine edge with its pins towards the spine centre, so the forward-bus band between them
# keeps Metal1 to Metal4. The FFT and channel buffers go west, next to the secondary step, and the result
# queue east.
set sram_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x32_c2_bm_bist]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set fence_reach 100.0
set fence_clearance 40.0
set sram_gap 10.0
set sram_halo 10.0
set sram_pin_halo 20.0

set west_sram_x [snap [expr {$die_x0 + $fence_reach + $fence_clearance}] $core_x0 0.48]
set east_sram_x [snap [expr {$die_x1 - $fence_reach - $fence_clearance - $sram_width}] $core_x0 0.48]
set upper_sram_y [snap [expr {$spine_y1 - $sram_gap - $sram_height}] $core_y0 3.78]
set lower_sram_y [snap [expr {$spine_y0 + $sram_gap}] $core_y0 3.78]

set sram_places {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram_master} continue
    set name [$inst getName]
    if {[string match *u_fft_sram* $name]} {
        lappend sram_places [list $name $west_sram_x $upper_sram_y R0]
    } elseif {[string match *u_chan_sram* $name]} {
        lappend sram_places [list $name $west_sram_x $lower_sram_y MX]
    } elseif {[string match *u_result_sram* $name]} {
        lappend sram_places [list $name $east_sram_x $lower_sram_y MX]
    } else {
        error "floorplan: no place is planned for the SRAM $name"
    }
}
if {[llength $sram_places] != 3} {
    error "floorplan: found [llength $sram_places] top SRAMs, planned 3"
}

foreach place $sram_places {
    lassign $place name x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact

    # Keep-out to the spine edge on the far side and a wider one on the pin side
    set x0 [expr {$x - $sram_halo}]
    set x1 [expr {$x + $sram_width + $sram_halo}]
    if {$orientation eq "R0"} {
        set y0 [expr {$y - $sram_pin_halo}]
        set y1 $spine_y1
    } else {
        set y0 $spine_y0
        set y1 [expr {$y + $sram_height + $sram_pin_halo}]
    }
    odb::dbBlockage_create $block [database_units $x0] [database_units $y0] [database_units $x1] [database_units $y1]
}

# Plain channels and corridors
# Only the spine has rows. The channels between the partitions and the corridors along the core ring carry
# wires alone, and the blockages keep global placement out of them as well.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [database_units $spine_y0] || [$box yMax] > [database_units $spine_y1]} {
        odb::dbRow_destroy $row
    }
}

set plain_areas [list \
    [list $core_x0 $core_y0 $core_x1 $south_y] \
    [list $core_x0 [expr {$north_y + $partition_height}] $core_x1 $core_y1] \
    [list $core_x0 $south_y $west_x $spine_y0] \
    [list $core_x0 $spine_y1 $west_x $north_y] \
    [list [expr {$east_x + $partition_width}] $south_y $core_x1 $spine_y0] \
    [list [expr {$east_x + $partition_width}] $spine_y1 $core_x1 $north_y] \
    [list [expr {$west_x + $partition_width}] $south_y $east_x $spine_y0] \
    [list [expr {$west_x + $partition_width}] $spine_y1 $east_x $north_y]]
foreach area $plain_areas {
    lassign $area x0 y0 x1 y1
    if {$x1 > $x0 && $y1 > $y0} {
        odb::dbBlockage_create $block [database_units $x0] [database_units $y0] [database_units $x1] [database_units $y1]
    }
}

# Forward bus stages
# Stage 1 sits within 100 um of the west edge and stage 2 within 100 um of the east edge, across the
# middle of the spine, so that each port path stays short and the one long span is from stage 1 to stage 2.
set band_y0 [snap [expr {($spine_y0 + $spine_y1) / 2.0 - 150.0}] $core_y0 3.78]
set band_y1 [snap [expr {($spine_y0 + $spine_y1) / 2.0 + 150.0}] $core_y0 3.78]
set stage_fences [list \
    stage1 $core_x0 [expr {$die_x0 + $fence_reach}] \
    stage2 [expr {$die_x1 - $fence_reach}] $core_x1]

foreach {stage x0 x1} $stage_fences {
    set region [odb::dbRegion_create $block fwd_$stage]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [database_units $x0] [database_units $band_y0] [database_units $x1] [database_units $band_y1]
    set group [odb::dbGroup_create $region fwd_$stage]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match *u_fwd_pipe*${stage}* [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    puts "floorplan: $count cells of u_fwd_pipe $stage fenced to x $x0 to $x1 um"
    if {$count < 136} {
        error "floorplan: u_fwd_pipe $stage has $count cells, the bus has 136 bits"
    }
}

# The forward domain's reset synchronizer and the test-mode multiplexer that drives both stages' reset pins sit
# with stage 1, beside the fwd_rst_n pin on the west edge. Left free, the placer once put them at the east end,
# and in shift mode, where the multiplexer passes fwd_rst_n itself, the port's path crossed the spine twice.
set west_group [$block findGroup fwd_stage1]
set reset_cells 0
foreach inst [$block getInsts] {
    if {[string match u_fwd_pipe.u_reset_sync* [$inst getName]]} {
        $west_group addInst $inst
        incr reset_cells
    }
}
# The driver of the stages' reset pins, through the buffers and inverter pairs that the flow has put on that net
proc reset_root {net} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}
set reset_drivers [dict create]
foreach inst [$block getInsts] {
    if {![string match *u_fwd_pipe*stage* [$inst getName]]} continue
    set reset_pin [$inst findITerm RESET_B]
    if {$reset_pin eq "NULL" || [$reset_pin getNet] eq "NULL"} continue
    set root [reset_root [$reset_pin getNet]]
    if {$root ne "NULL"} {
        dict set reset_drivers [$root getName] $root
    }
}
if {[dict size $reset_drivers] != 1 || $reset_cells < 2} {
    error "floorplan: the forward bus's reset has [dict size $reset_drivers] drivers and $reset_cells synchronizer cells"
}
set reset_driver [lindex [dict values $reset_drivers] 0]
if {[$reset_driver getGroup] eq "NULL"} {
    $west_group addInst $reset_driver
    incr reset_cells
}
puts "floorplan: $reset_cells cells of the forward domain's reset ([$reset_driver getName] drives both stages) fenced with stage 1"
