# Synthesis of one level with gatesyn: gatesyn tools/synth.tcl TOP OUT_DIR SDC THREADS RTL_FILES..
lassign $argv top out_dir sdc threads
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count $threads

# Slow corner first, since the first library sets the units; macro views come last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_views/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
if {[info exists ::env(SYNTH_BLOCK_LIBERTY)]} {
  foreach view $::env(SYNTH_BLOCK_LIBERTY) {
    read_liberty $view
  }
}

# Wires from the process, not from the library's wire load model
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
if {[info exists ::env(SYNTH_BLOCK_LEF)]} {
  foreach view $::env(SYNTH_BLOCK_LEF) {
    read_lef $view
  }
}

# Cells the platform bars; the instantiated scan clock gate stays usable
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers pair one to one with the RTL, never complemented, for sign-off's RTL check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Hardened blocks stay instances
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
  }
}
read_rtl -top $top -ignore_assertions {*}$blackboxes {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# Clock gate cells stay as instantiated, also those that are enabled for good
set gates [get_cells -hierarchical *u_cell]
if {[llength $gates]} {
  set_dont_touch $gates
}

# Aim at 90% of the period: by default every path's spare time goes to area, and the placed design
# then starts with no margin for scan muxes, OCV and spine-length wires
set_layout_estimate -figures {aim 0.9}

synthesize -effort medium -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/$top.v
write_reference -findings $out_dir/reference.found $out_dir/reference.v
