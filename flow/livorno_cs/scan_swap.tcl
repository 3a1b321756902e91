# Scan flops in place of the plain ones, before the power grid
# The kit's scan flops have two pins more than their plain twins, so each register is rebuilt with the
# scan master under its own name. Its shift input holds its own output until the chains are stitched.

source [file join [file dirname [info script]] scan_domain.tcl]

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set left_out 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twins $plain]} continue
    if {[scan_clock_port $inst] ni $scan_domains} {
        incr left_out
        continue
    }

    set name [$inst getName]
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $plain]] ${name}_scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net isSpecial]} continue
        $iterm disconnect
        [$twin findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    set output [$twin findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "${name}_scan_q"]
    }
    [$twin findITerm SCE] connect $scan_enable
    [$twin findITerm SCD] connect [$output getNet]
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops, $left_out left plain (TAP)"
if {$swapped == 0} {
    error "scan: no flop was swapped"
}
