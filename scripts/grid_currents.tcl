# Static drop and wire currents of one level's grid, for the grid check when no sign-off run has them yet
# Every cell gets the same activity, and each partition instance is charged a given power, so the result is an
# estimate that only the workload's activity can replace.

foreach lib $::env(GRID_LIBS) {
    read_liberty $lib
}
if {[info exists ::env(GRID_DATABASE)]} {
    read_db $::env(GRID_DATABASE)
} else {
    foreach lef $::env(GRID_LEFS) {
        read_lef $lef
    }
    read_def $::env(GRID_DEF)
}
read_sdc $::env(GRID_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set_power_activity -global -activity $::env(GRID_ACTIVITY)
foreach instance $::env(GRID_BLOCKS) {
    set_pdnsim_inst_power -inst $instance -power $::env(GRID_BLOCK_POWER_W)
}
report_power

foreach net {VDD VSS} {
    analyze_power_grid -net $net -enable_em -voltage_file $::env(GRID_OUT)/$net.voltage.csv \
        -em_outfile $::env(GRID_OUT)/$net.current.csv
}
