# Constraints of one mode, written out flat from a routed level at the slow corner for the hand-off

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_MODE_SDC)
