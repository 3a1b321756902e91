# Placed views of the antenna partition for the top: one Liberty view per session, and its LEF
# Each corner is written in a session of its own, because with several corners loaded the fast view takes
# the slow corner's clock-to-output and hides hold misses at the top. The constraints come without their
# set_driving_cell lines, which would add the port driver's delay to every arc.

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)

# A routed partition is timed on its built tree and extracted wires, a placed one on estimates
if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
} else {
    read_sdc $::env(VIEW_SDC)
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
}

# The top's tree drives the clock pin, so no source latency belongs in the model
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name cs_antenna_$::env(VIEW_CORNER) -cell_name cs_antenna $::env(VIEW_LIBERTY)

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
