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

# Extra hold uncertainty at registers whose worst hold path starts on another leaf net (flow/pre_grt.tcl)
# Loss from run 25's global-route estimate to its extracted route at FF, for endpoints estimated under
# 25 ps (scripts/hold_shift.tcl and hold_shift_table.py):
#   scan inputs, same leaf net 13,115, p99 2.1 ps, worst 5.3 ps; from another leaf net 2,643, p99 8.5 ps,
#   worst 17.0 ps
#   data inputs, same leaf net 1,965, worst 2.9 ps; from another leaf net 5,750, p99 5.8 ps, worst 13.4 ps
# Each margin is the worst loss of its class and 5 ps for the flat timing at the top, rounded up, so the
# 12 ps margin stands inside a leaf net, scan inputs from another leaf net get 12 ps more and data inputs
# 8 ps more. A data input is classed only under 25 ps on placement estimates: its extra also reaches the
# register's scan input, and 12 ps on every register with a data path between leaf nets put 15,080
# endpoints under the margin in a trial, which the repair had not worked through after 12 minutes and
# about 3,800 hold buffers.
export CROSS_LEAF_SCAN_HOLD_EXTRA_PS = 12
export CROSS_LEAF_DATA_HOLD_EXTRA_PS = 8
export CROSS_LEAF_SCAN_CLASSIFY_PS = 50
export CROSS_LEAF_DATA_CLASSIFY_PS = 25

# Slew and capacitance margins (percent) and setup margin (ps) of the repair at global route (flow/pre_grt.tcl)
export GRT_SLEW_MARGIN = 20
export GRT_CAP_MARGIN = 10
export GRT_SETUP_SLACK_MARGIN = 5
