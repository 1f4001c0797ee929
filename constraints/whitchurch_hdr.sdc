# Whitchurch-HDR timing constraints

# Select the mode
set sdc_mode func
if {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE ne ""} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift}} {
    error "SIGNOFF_MODE must be func or shift, not $sdc_mode"
}

# Compute clock
if {$sdc_mode eq "func"} {
    create_clock -name clk -period 1000 [get_ports clk]
} else {
    create_clock -name clk -period 10000 [get_ports clk]
}

# Register clock
# lite_clk is divided from clk outside the block and rises with it, so the two clocks are timed together.
if {$sdc_mode eq "func"} {
    create_clock -name lite_clk -period 2000 -waveform {0 1000} [get_ports lite_clk]
} else {
    create_clock -name lite_clk -period 10000 -waveform {0 5000} [get_ports lite_clk]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable
if {$sdc_mode eq "func"} {
    # Hold scan_en low so that the capture paths through D are timed.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Hold scan_en high so that only the chains through SI are timed.
    set_case_analysis 1 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has only a typical view, so its own delays get twice the margin of the standard cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Board drivers and loads
# The clocks too are taken as driven by the top's BUFx4, as the sign-off configuration states.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Reference registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set lite_outside [at_mean_arrival lite_clk]

# Port budgets
# The reset and scan budgets are not set by the interface specification. Each reset comes from a register
# outside the block on its own clock and gets half that period. The tester's scan ports get half the clk
# period. In shift, every port gets half the 10 ns shift period.
if {$sdc_mode eq "func"} {
    array set budget {stream_in 450 stream_out 500 lite_in 900 lite_out 1000 reset 500 lite_reset 1000 scan 500}
} else {
    array set budget {stream_in 5000 stream_out 5000 lite_in 5000 lite_out 5000 reset 5000 lite_reset 5000 scan 5000}
}

# Pixel streams
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$clk_outside -max $budget(stream_in) $stream_inputs
set_input_delay {*}$clk_outside -min 0 $stream_inputs
set_output_delay {*}$clk_outside -max $budget(stream_out) $stream_outputs
set_output_delay {*}$clk_outside -min 0 $stream_outputs

# Register slave
set lite_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$lite_outside -max $budget(lite_in) $lite_inputs
set_input_delay {*}$lite_outside -min 0 $lite_inputs
set_output_delay {*}$lite_outside -max $budget(lite_out) $lite_outputs
set_output_delay {*}$lite_outside -min 0 $lite_outputs

# Resets
set_input_delay {*}$clk_outside -max $budget(reset) [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
set_input_delay {*}$lite_outside -max $budget(lite_reset) [get_ports lite_rst_n]
set_input_delay {*}$lite_outside -min 0 [get_ports lite_rst_n]

# Scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$clk_outside -max $budget(scan) $scan_inputs
set_input_delay {*}$clk_outside -min 0 $scan_inputs
set_output_delay {*}$clk_outside -max $budget(scan) [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*]}]
