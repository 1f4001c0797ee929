# Before global routing

# Take the hold margin of this stage
# Hold is repaired here for the last time before detailed routing, so the margin covers the loss that
# the extracted route brings against the global-route estimate.
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)

# Repair slews 20% under the limit, loads 10% under theirs and setup to 5 ps
# Run 18's ECO found 11 pins over the 320 ps slew limit at SS by up to 21.9 ps (7%) on the extracted route
# after this stage had repaired them to the limit, and one slew miss makes the ECO change the routed block.
# With a 10% margin run 19's ECO still found 4: the 97 um net of
# u_color_refine.u_red_filter.g_lane[0].variance_base_4[8] read 275.9 ps at its driver here and 327.4 ps
# on the extracted route, whose wire capacitance was 18% above this estimate (22.90 against 19.42 fF).
# Its setup read -1.44 ps here and +2.51 ps on the extracted route; 5 ps keeps the ECO out of setup repair.
set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(GRT_CAP_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_SLACK_MARGIN)

source $::env(FLOW_SCRIPTS_DIR)/eco_procs.tcl

# Give the SRAM clock pins more hold uncertainty, as after the tree
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] -filter "name == clk"]
set_clock_uncertainty -hold [expr {$::env(SRAM_HOLD_EXTRA_PS) + 8}] $sram_clock_pins
# and the registers behind the input ports
# Run 19's extracted route missed hold at SS by 2.8 ps from s_axis_tlast to u_stream_in.mode[1], which
# read over 11 ps on the global-route estimate: its port buffer drives a long wire, and the register is
# clocked 110 ps after the input delay's reference pin.
set input_clock_pins [eco_input_register_clock_pins]
set_clock_uncertainty -hold [expr {$::env(PORT_HOLD_EXTRA_PS) + 8}] $input_clock_pins
puts "Pre GRT: hold uncertainty of [expr {$::env(PORT_HOLD_EXTRA_PS) + 8}] ps at [llength $input_clock_pins] input register clock pins"

# Move far port registers to a nearby leaf net nearer their mean
# The tree stage's balance runs before the SDC for the built tree is read, and the arrivals differ
# under the two SDCs, so it is done again here with the stage's own constraints.
source /opt/signoff/sdc.tcl
source $::env(FLOW_SCRIPTS_DIR)/tree_report.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree "before the port balance"
eco_midway_arrivals
eco_port_skew $::env(CTS_PORT_SKEW_PS) 30
unset ::eco_arrival_table
estimate_parasitics -placement
report_tree "after the port balance"
