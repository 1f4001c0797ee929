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

# Extra hold uncertainty at registers whose worst hold path has clocks that part far up the tree
# (flow/pre_grt.tcl)
# Loss from run 25's global-route estimate to its extracted route at FF, for endpoints estimated under
# 25 ps, by how many nets up the tree the launch and capture clocks part (scripts/hold_shift.tcl):
#   under 7 nets: 13,115 scan inputs on one leaf net, worst 5.3 ps; 1,238 others, worst 6.3 ps;
#     6,205 data inputs, worst 6.5 ps
#   7 nets or more: 1,405 scan inputs, p99 10.1 ps, worst 17.0 ps; 1,509 data inputs, p99 9.1 ps,
#     worst 13.4 ps
# Each margin covers its class's worst loss and the 5 ps that the block keeps for flat timing at the
# top, so the 12 ps margin stands for the first class, scan inputs of the second get 12 ps more and
# data inputs 8 ps more. Data inputs are classed only under 20 ps on placement estimates, because the
# extra reaches the register's scan input too. Classing every path between leaf nets (10,864
# registers) put 15,080 endpoints under the margin in a trial, and a second trial with data inputs
# under 25 ps still 10,111 (run 25 had 985); the repair works through about 80 of them a minute.
export FAR_BRANCH_NETS = 7
export FAR_BRANCH_SCAN_HOLD_EXTRA_PS = 12
export FAR_BRANCH_DATA_HOLD_EXTRA_PS = 8
export FAR_BRANCH_SCAN_CLASSIFY_PS = 50
export FAR_BRANCH_DATA_CLASSIFY_PS = 20

# Slew and capacitance margins (percent) and setup margin (ps) of the repair at global route (flow/pre_grt.tcl)
export GRT_SLEW_MARGIN = 20
export GRT_CAP_MARGIN = 10
export GRT_SETUP_SLACK_MARGIN = 5
