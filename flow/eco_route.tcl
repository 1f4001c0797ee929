# Routed-database ECO, second session: detailed routing of the nets that flow/eco.tcl touched
#
# Run by 'make eco' after flow/eco.tcl. It reads 5_4_eco.odb, routes with the flow's settings (the
# router keeps every wire that is still whole), places fill cells again, and writes 5_5_eco_route.odb
# and 5_route.odb, which the finishing steps read. The thread count is fixed at 12, the route stage's
# count in run 14, since the router repeats exactly only at one count.

set_thread_count 12
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
read_db $results/5_4_eco.odb

set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt \
    -output_maze $results/5_5_eco_maze.log -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args
if {![design_is_routed]} {
    error "ECO: nets left unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas.log

# Fill the gaps again and connect the new cells' supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $results/5_5_eco_route.odb
file copy -force $results/5_5_eco_route.odb $results/5_route.odb
puts "ECO: $results/5_route.odb written"
