# After global routing

# Report the tree on the global-route estimate
source $::env(FLOW_SCRIPTS_DIR)/tree_report.tcl
report_tree "after global route"
report_worst_slack -max
report_worst_slack -min
