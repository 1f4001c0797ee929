# Routed-database ECO, second session: detailed routing after the repairs of flow/eco.tcl
#
# Run by 'make eco-route'. It reads 5_4_eco.odb, whose global route holds the guides of every net (the
# incremental global route of flow/eco.tcl rerouted the touched ones), removes every signal wire and
# routes the whole block again from those guides with the route stage's settings. It then places fill
# cells again and writes 5_5_eco_route.odb and 5_route.odb, which the finishing steps read.
#
# Run 14 tried to keep the untouched wires and got 1,280,642 markers at 40% of the first pass. The
# cause was the ECO's own session, which saved the wires that extract_parasitics had rewritten, not
# the router; flow/eco.tcl now extracts in a session of its own, and flow/eco_route_incremental.tcl
# keeps the untouched wires. This script stays for a full reroute (about 1 h 50 min at 12 threads,
# 44.5 GB at peak in run 16).
#
# The Liberty views are not read: the router and the fill need none, and the memory is kept for routing.
# The thread count is fixed at 12, the route stage's count, since the router repeats exactly only at
# one count.

set_thread_count 12
source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)

# Pass on a database that the ECO left unchanged
if {[file exists $results/5_4_eco.unchanged]} {
    file copy -force $results/5_4_eco.odb $results/5_5_eco_route.odb
    file copy -force $results/5_4_eco.odb $results/5_route.odb
    puts "ECO route: the ECO changed nothing, $results/5_route.odb is the route stage's database"
    exit
}
read_db $results/5_4_eco.odb
set block [ord::get_db_block]

set wires 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires
    }
}
puts "ECO route: $wires signal wires removed, [llength [$block getNets]] nets"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt \
    -output_maze $results/5_5_eco_maze.log -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
# The route stage's limit of 64 iterations, also where the flow leaves the variable unset in this session
lappend route_args -droute_end_iter [expr {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] ?
    $::env(DETAILED_ROUTE_END_ITERATION) : 64}]
detailed_route {*}$route_args
if {![design_is_routed]} {
    error "ECO route: nets left unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas.log

# Fill the gaps again and connect the new cells' supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $results/5_5_eco_route.odb
file copy -force $results/5_5_eco_route.odb $results/5_route.odb
puts "ECO route: $results/5_route.odb written"
