# Timing view of the routed top at one corner, and its LEF, for chip integration
# As for the partition, each corner is written in a session of its own and from constraints without their
# set_driving_cell lines.

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# The chip's own clock tree drives the clock ports, so no source latency belongs in the model
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name livorno_cs_$::env(VIEW_CORNER) -cell_name livorno_cs $::env(VIEW_LIBERTY)

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
