# DEF, and on request the netlist, of one saved stage

read_db $::env(DATABASE)
write_def $::env(DEF)
if {[info exists ::env(NETLIST)]} {
  write_verilog $::env(NETLIST)
}
