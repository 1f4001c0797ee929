# Whitchurch-HDR ORFS settings for routing and finishing

# Sign-off measures the static drop from the block's M9 supply pins with the SRAMs' power. The flow's own
# analysis in the final report would stop on M8 and M9, which the platform gives no resistance (PSM-0021).
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# Hold repair at global route
# The extracted route of run 16's route stage lost up to 9.9 ps of hold against the global-route estimate
# at FF, 13.5 ps at TT and 25.0 ps at SS, for 99% of the endpoints that ended within 30 ps of zero
# (scripts/hold_shift.tcl). A 20 ps margin on every endpoint put 17,900 endpoints under it after the
# tree, nearly every scan input, which lose least (5% of them over 4.7 ps at FF). The margin is 12 ps,
# and the SRAM inputs, which lose most, get 12 ps more through the tree stage's SRAM_HOLD_EXTRA_PS.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_CONFIG_DIR)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_CONFIG_DIR)/post_grt.tcl
export GRT_HOLD_SLACK_MARGIN = 12

# Slew and capacitance margins (percent) and setup margin (ps) of the repair at global route (flow/pre_grt.tcl)
export GRT_SLEW_MARGIN = 20
export GRT_CAP_MARGIN = 10
export GRT_SETUP_SLACK_MARGIN = 5
