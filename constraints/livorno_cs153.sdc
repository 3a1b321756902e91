# Livorno-CS top level, modes func, shift and mbist, 153.6 MHz grade (6.510 ns, 40 core cycles a sample). The core
# period, the bound of the crossings between clocks and the reset bound's reason differ from the 138.24 MHz grade's
# constraints; port budgets in ns, the other clocks and the tester's timing are the same.

# Mode
# Sign-off names the mode. The flow runs without one and then leaves scan_en free, so that
# placement and hold repair see the shift paths beside the functional ones.
set mode func
set held 0
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
    set held 1
}

# Periods
set clk_period 6.510
set pclk_period 20.0
set fwd_period 8.138
set tck_period 40.0
if {$mode eq "shift"} {
    # The tester shifts every chain at 25 MHz
    set clk_period 40.0
    set pclk_period 40.0
    set fwd_period 40.0
}

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]

# APB clock
create_clock -name pclk -period $pclk_period [get_ports pclk]

# Forward bus clock
create_clock -name fwd_clk -period $fwd_period [get_ports fwd_clk]

# JTAG clock
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode settings
if {$held} {
    # Scan enable and test mode are held by the tester, so each mode times only its own paths
    set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
    set_case_analysis [expr {$mode eq "shift"}] [get_ports test_mode]
} else {
    # test_mode only bypasses the reset synchronizers, which matters in scan shift alone (40 ns), so the
    # flow times it functional and leaves scan_en free
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "mbist"} {
    # The BIST engine owns the SRAMs' BIST port for the whole run, so its select register is held at 1
    set bist_select {}
    foreach sram [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x32_c2_bm_bist"] {
        set pin [get_pins -of_objects $sram -filter "direction == input && name == A_BIST_EN"]
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            lappend bist_select [get_full_name $driver]
        }
    }
    set_case_analysis 1 [get_pins [lsort -unique $bist_select]]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_load 0.05 [get_ports {report_* fcw_*}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set forward [at_mean_arrival fwd_clk]
set jtag [at_mean_arrival tck]

if {$mode eq "shift"} {
    # Tester timing
    set sample_in 10.0
    set report_out 10.0
    set apb_io 10.0
    set forward_io 10.0
} else {
    set sample_in 2.9
    set report_out 3.6
    set apb_io 8.0
    set forward_io 4.0
}

# Samples, from the decimator beside the north edge
set_input_delay {*}$core -max $sample_in [get_ports {sample*_iq[*] sample*_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {sample*_iq[*] sample*_valid}]

# Reports and frequency control word, across the chip
set_input_delay {*}$core -max $report_out [get_ports report_ready]
set_input_delay {*}$core -min 0.0 [get_ports report_ready]
set_output_delay {*}$core -max $report_out [get_ports {report_data[*] report_valid fcw_word[*] fcw_strobe}]
set_output_delay {*}$core -min 0.0 [get_ports {report_data[*] report_valid fcw_word[*] fcw_strobe}]

# APB4
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max $apb_io $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max $apb_io $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Forward bus, ADC interface on the west and DAC interface on the east
set_input_delay {*}$forward -max $forward_io [get_ports {fwd_in[*]}]
set_input_delay {*}$forward -min 0.0 [get_ports {fwd_in[*]}]
set_output_delay {*}$forward -max $forward_io [get_ports {fwd_out[*]}]
set_output_delay {*}$forward -min 0.0 [get_ports {fwd_out[*]}]

# JTAG and the pad ring's boundary register
set jtag_inputs [get_ports {tms tdi bsr_scan_in}]
set jtag_outputs [get_ports {tdo tdo_en bsr_capture bsr_shift bsr_update bsr_mode bsr_scan_out}]
set_input_delay {*}$jtag -max 10.0 $jtag_inputs
set_input_delay {*}$jtag -min 0.0 $jtag_inputs
set_output_delay {*}$jtag -max 10.0 $jtag_outputs
set_output_delay {*}$jtag -min 0.0 $jtag_outputs

# Scan ports, each chain on its own clock
# Chains 0 to 5 and the partitions' chains 8 to 31 run on clk, chain 6 on pclk and chain 7 on fwd_clk.
set scan_io 10.0
if {!$held} {
    # The tester's 10 ns does not fit the functional period that the flow runs at
    set scan_io 2.0
}
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
    if {$chain == 6 || $chain == 7} continue
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $scan_io [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $scan_io [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max $scan_io [get_ports {scan_in[6]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$apb -max $scan_io [get_ports {scan_out[6]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[6]}]
set_input_delay {*}$forward -max $scan_io [get_ports {scan_in[7]}]
set_input_delay {*}$forward -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$forward -max $scan_io [get_ports {scan_out[7]}]
set_output_delay {*}$forward -min 0.0 [get_ports {scan_out[7]}]
if {$held && $mode ne "shift"} {
    # The chains carry tester data only while shifting, so their ends are timed in the shift mode alone
    set_false_path -from [get_ports {scan_in[*]}]
    set_false_path -to [get_ports {scan_out[*]}]
}

if {!$held} {
    # Scan enable and test mode reach every domain, and the tester changes them only between its 25 MHz
    # cycles. Left free in the flow, they count from the core clock with no delay outside and are bounded by
    # half a shift cycle, so that their buffer trees are built without a setup check against each clock.
    set test_inputs [get_ports {scan_en test_mode}]
    set_input_delay {*}$core -max 0.0 $test_inputs
    set_input_delay {*}$core -min 0.0 $test_inputs
    set_max_delay 20.0 -ignore_clock_latency -from $test_inputs
    set_false_path -hold -from $test_inputs
}

# Asynchronous resets
# The reset pins are not crossings between clocks. Each reset asserts with its clock stopped and is released through
# a two-flop synchronizer in its own domain (trst_n resets the TAP directly, as IEEE 1149.1 has it), and in scan shift
# test_mode routes the resets straight to the flops while the tester holds them released and shifts at 40 ns. So
# their bound does not follow the core period: it stays at 7.2 ns from each pin to every reset it reaches, in place
# of a setup check and with no hold check. In shift the path from rst_n through a partition's reset bypass to the
# partition's flops is about 7.0 ns flat, and it is reported in flat timing in every mode.
set resets [get_ports {rst_n presetn fwd_rst_n trst_n}]
set_max_delay 7.2 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
if {!$held} {
    # The flow's endpoint check counts a path as constrained only from a clocked start, so there each reset
    # counts from its own clock as well. The bound above still decides its timing.
    set_input_delay {*}$core 0.0 [get_ports rst_n]
    set_input_delay {*}$apb 0.0 [get_ports presetn]
    set_input_delay {*}$forward 0.0 [get_ports fwd_rst_n]
    set_input_delay {*}$jtag 0.0 [get_ports trst_n]
}

# APB and core
# Register requests and answers cross by a request and acknowledge handshake through two-flop synchronizers. The
# address and data buses are held stable while the handshake runs, so every path between the two clocks is bounded
# by one core period (6.5 ns) and has no hold check.
set_max_delay 6.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 6.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# TAP and core
# The MBIST start crosses as a four-phase request and acknowledge through synchronizers, and the MBIST status is
# quasi-static while the TAP captures it. Both directions are bounded by one core period (6.5 ns) and have no hold
# check.
set_max_delay 6.5 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 6.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
