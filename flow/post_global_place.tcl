# After global placement

source $::env(FLOW_SCRIPTS_DIR)/port_buffers.tcl
source $::env(FLOW_SCRIPTS_DIR)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS_DIR)/check_place.tcl
