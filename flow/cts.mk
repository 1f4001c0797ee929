# Whitchurch-HDR ORFS settings for the clock tree

# The tree is BUFx12 on wires estimated at M5's resistance (flow/pre_cts.tcl). The SRAM clock pins are
# left off the register tree and tapped from it afterwards, and lite_clk is delayed at its root to the
# compute tree's insertion (flow/clock_taps.tcl).
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_CONFIG_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_CONFIG_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# SRAM clock taps
# Each SRAM clock must arrive at least 58 ps (its 50 ps hold and 8 ps of hold uncertainty) before the mean
# clock of the registers that drive its inputs, at the fast corner where tree delays are shortest.
export SRAM_TAP_LEAD_PS = 58
export SRAM_TAP_BUFFER = BUFx12_ASAP7_75t_L
export LITE_DELAY_BUFFER = BUFx4_ASAP7_75t_L
