# Antenna partition (cs_antenna) constraints for the modes func, shift and mbist, 153.6 MHz grade (6.510 ns, 40 core
# cycles a sample). Only the core period and the reset bound's reason differ from the 138.24 MHz grade's constraints.

# Sign-off names the mode. The layout flow gives none, holds test_mode and leaves scan_en free, so
# that shift paths are timed at the core period and get their hold repair with the rest.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode layout
}

# Core clock
if {$mode eq "shift"} {
  set period 40.0
} else {
  set period 6.510
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
if {$mode eq "func"} {
  # Functional capture: scan muxes pass D and the reset synchronizer drives every flop reset
  set_case_analysis 0 [get_ports scan_en]
  # Functional capture: reset synchronizer output selected, scan bypass off
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Scan shift: every scan flop takes its scan input and clock gates are held open
  set_case_analysis 1 [get_ports scan_en]
  # Scan shift: flop resets come straight from rst_n, so the tester holds them released
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "layout"} {
  # Layout: test_mode only bypasses the reset synchronizer, a path that is live in scan shift alone
  # (40 ns), so the flow times it functional and leaves scan_en free for the shift hold repair
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "mbist"} {
  # March test: scan muxes pass D, as in functional capture
  set_case_analysis 0 [get_ports scan_en]
  # March test: reset synchronizer in use, as in functional capture
  set_case_analysis 0 [get_ports test_mode]
  # March test: both ring SRAMs run from their BIST ports, which the engine selects for the whole test
  set_case_analysis 1 [get_pins -hierarchical *u_macro/A_BIST_EN]
}

# Drivers and loads at the boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets
# Every data port is registered next to its pin, so each side of the boundary gets half the
# period, counted from the mean clock arrival at the partition's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half_period [expr {$period / 2.0}]

# Samples, configuration, capture, read-back and MBIST from the spine
set spine_inputs [get_ports -filter "direction == input" {sample_* cfg_* cap_* rb_* mbist_*}]
set_input_delay {*}$outside -max $half_period $spine_inputs
set_input_delay {*}$outside -min 0.0 $spine_inputs

# Metrics, capture state, read-back data and MBIST status to the spine
set spine_outputs [get_ports -filter "direction == output" {metric_* cap_* rb_* mbist_*}]
set_output_delay {*}$outside -max $half_period $spine_outputs
set_output_delay {*}$outside -min 0.0 $spine_outputs

# Test controls and chain ends
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $half_period $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $half_period [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Reset input
# rst_n is asynchronous to clk and is not a crossing between clocks: its assert acts with the clock stopped, and its
# release is retimed by the reset synchronizer in func and mbist. In scan shift test_mode routes it straight to every
# flop reset, and the tester holds it released while the chains shift at 40 ns. So its bound does not follow the core
# period: it stays at 7.2 ns from the pin to every reset it reaches, which limits the reset's spread over the
# partition to what the 138.24 MHz grade allowed and leaves the top its own share of the shift-mode path from the
# chip's pin. It carries no hold check because its release is retimed by the reset synchronizer.
set_max_delay 7.2 -ignore_clock_latency -from [get_ports rst_n]
# Release is retimed inside the partition, so no hold relation to clk exists at the pin
set_false_path -hold -from [get_ports rst_n]
