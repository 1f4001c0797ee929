# Incremental detailed route of the ECO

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

# Refuse extracted wires
# extract_parasitics re-encodes every routed wire it measures and drops the router's minimum-area
# patches, so the router would find violations on the untouched nets everywhere. Extract in a session
# that writes no database and pass the parasitics on as SPEF.
set extracted 0
foreach net [$block getNets] {
    if {[llength [$net getRSegs]] > 0} {
        incr extracted
    }
}
if {$extracted > 0} {
    error "ECO route: $extracted nets hold extraction segments, so their wires were re-encoded by\
        extract_parasitics in the session that wrote 5_4_eco.odb"
}
puts "ECO route: no extraction segments in 5_4_eco.odb"

# Remove wires named by DRT-1231
# The router takes an untouched net's pins from where its wire ends. If none of a pin's access points
# lies in the same routing tile, it stops with DRT-1231. Add each pin it names to ECO_ROUTE_EXTRA_PINS
# (instance/pin, separated by spaces) and run the stage again.
set extra 0
if {[env_var_exists_and_non_empty ECO_ROUTE_EXTRA_PINS]} {
    # Split on spaces, not as a Tcl list: the names keep the router's backslashes before brackets,
    # as the database spells them (u_green_refine.u_column_delay.taps\[1281\]$_DFF_P_/D)
    foreach name [split [string trim $::env(ECO_ROUTE_EXTRA_PINS)] " "] {
        if {$name eq ""} continue
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "ECO route: pin $name not found or not connected"
        }
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr extra
        }
    }
}
puts "ECO route: $extra more wires removed for DRT-1231"

# Record kept wires and open nets
proc wire_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set signatures [$net getName] [list [$wire count] [$wire length]]
        }
    }
    return $signatures
}
set kept [wire_signatures $block]
set to_route 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr to_route
    }
}
puts "ECO route: [dict size $kept] wires kept, $to_route nets to route"

# Route with the route stage's settings
# Every net with a wire counts as routed, so the first three passes route only the nets without one
# and rip up none of the others. The first pass still visits every tile of the die, so its time and
# memory are close to those of the route stage's first pass.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt \
    -output_maze $results/5_5_eco_maze.log -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend route_args -droute_end_iter [expr {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] ?
    $::env(DETAILED_ROUTE_END_ITERATION) : 64}]
detailed_route {*}$route_args
if {![design_is_routed]} {
    error "ECO route: nets left unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas.log

# Count changed kept wires
# From the fourth pass on, the router may rip up any net next to a marker, so a few changes are normal.
set changed 0
dict for {name signature} [wire_signatures $block] {
    if {[dict exists $kept $name] && [dict get $kept $name] ne $signature} {
        incr changed
    }
}
puts "ECO route: $changed of [dict size $kept] kept wires changed by the router"

# Refill and connect supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $results/5_5_eco_route.odb
file copy -force $results/5_5_eco_route.odb $results/5_route.odb
puts "ECO route: $results/5_route.odb written"
