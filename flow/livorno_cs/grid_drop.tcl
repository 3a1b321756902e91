# Static drop and wire currents of the top's grid, fed only at its ten taps
# The partitions' Liberty views carry no power, so each copy is charged the power given for it.

foreach lib $::env(GRID_LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

if {[info exists ::env(GRID_ACTIVITY_FILE)]} {
    read_vcd -scope $::env(GRID_ACTIVITY_SCOPE) $::env(GRID_ACTIVITY_FILE)
} else {
    set_power_activity -global -activity $::env(GRID_ACTIVITY)
}
foreach partition {u_antenna0 u_antenna1 u_antenna2 u_antenna3} {
    set_pdnsim_inst_power -inst $partition -power $::env(PARTITION_POWER_W)
}

report_power > $::env(GRID_REPORTS)/power.rpt
foreach net {VDD VSS} {
    analyze_power_grid -net $net -fed_at_ports -enable_em \
        -voltage_file $::env(GRID_REPORTS)/$net.voltage.csv -em_outfile $::env(GRID_REPORTS)/$net.current.csv
}
