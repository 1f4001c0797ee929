# Whitchurch-HDR ORFS settings for placement and timing repair
# Included by flow/config.mk.

# Placement
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
# About half the free area is filled after scan and repair. A target a little above that keeps datapaths
# short and stays below the 65% at which legalisation starts to cost slack.
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_CONFIG_DIR)/post_global_place.tcl
export SCAN_CHAINS = 16
export SCAN_BUFFER_CELL = BUFx2_ASAP7_75t_L
export SLVT_MAX_PCT = 35

# Repair of slews and loads
export PRE_RESIZE_TCL = $(FLOW_CONFIG_DIR)/pre_resize.tcl
export POST_RESIZE_TCL = $(FLOW_CONFIG_DIR)/post_resize.tcl

# Timing repair
export HOLD_SLACK_MARGIN = 10

# Clock tree, routing and finishing
# Their settings are in files of their own, so that changing them does not rerun placement.
include $(FLOW_CONFIG_DIR)/cts.mk
include $(FLOW_CONFIG_DIR)/route.mk
