# Port buffers of the grade's top: every signal port meets a buffer before any logic. Placement buffers the ports,
# but the timing repair after the clock tree and after global routing removes buffers that it finds needless, port
# buffers among them, so each buffer on a port net is kept from it here. Clock ports are left to the tree builder.

set block [ord::get_db_block]
set clock_ports {clk pclk tck fwd_clk}
set kept 0
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $clock_ports [$bterm getName]] >= 0} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
}
puts "port buffers: $kept kept from the timing repair"
