# Detailed route of the frame_done ECO

set here [file dirname [file normalize [info script]]]
source $here/procs.tcl
set_thread_count [eco_setting FRAME_DONE_ROUTE_THREADS 12]
source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
set reports $::env(FRAME_DONE_REPORTS)
set full [expr {[eco_setting FRAME_DONE_FULL_ROUTE 0] == 1}]
set attempt [eco_setting FRAME_DONE_ATTEMPT 1]

read_db $results/eco_6_hold.odb
set block [ord::get_db_block]

# Refuse extracted wires, which the router would see as violations on every tile
foreach net [$block getNets] {
    if {[llength [$net getRSegs]] > 0} {
        error "[$net getName] holds extraction segments, so eco_6_hold.odb has re-encoded wires"
    }
}

# Remove the wires of the nets that stopped an earlier attempt on DRT-1231
# The names keep the router's backslashes before brackets, so they are split on spaces.
set extra 0
foreach name [split [string trim [eco_setting FRAME_DONE_EXTRA_PINS ""]] " "] {
    if {$name eq ""} continue
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "pin $name not found or not connected"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr extra
    }
}
eco_progress "attempt $attempt: $extra more wires removed for DRT-1231"

# Or remove every signal wire for the full reroute
if {$full} {
    set removed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
    eco_progress "full reroute: $removed signal wires removed"
}

proc eco_wire_signatures {block} {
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
set kept [eco_wire_signatures $block]
set to_route 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr to_route
    }
}
eco_progress "[dict size $kept] wires kept, $to_route nets to route"

# Route with the route stage's settings
# The first passes route only the nets without a wire, but visit every tile of the die.
set route_args [list -output_drc $reports/route_drc_$attempt.rpt -output_maze $reports/route_maze_$attempt.log -verbose 1]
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
    error "nets left unrouted"
}
check_antennas -report_file $reports/route_antennas_$attempt.log

# Count the kept wires that the router changed
set changed 0
dict for {name signature} [eco_wire_signatures $block] {
    if {[dict exists $kept $name] && [dict get $kept $name] ne $signature} {
        incr changed
    }
}
eco_progress "$changed of [dict size $kept] kept wires changed by the router"

# Fill the gaps again and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

eco_finish_step $block $results/eco_7_route.odb [list attempt $attempt full_reroute $full extra_wires_removed $extra \
    nets_routed $to_route kept_wires [dict size $kept] kept_wires_changed $changed]
