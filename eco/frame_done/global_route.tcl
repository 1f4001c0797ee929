# Incremental global route of the frame_done ECO

set here [file dirname [file normalize [info script]]]
source $here/procs.tcl
set_thread_count [eco_setting FRAME_DONE_THREADS 3]
set results $::env(RESULTS_DIR)
set reports $::env(FRAME_DONE_REPORTS)
set limit [eco_setting FRAME_DONE_CLOCK_SLEW_PS 60]

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/eco_4_scan.odb
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $::env(FLOW_SCRIPTS_DIR) eco_disturbed.tcl]

remove_fillers
global_route -start_incremental

# Nets whose pins the ECO changed, and nets that its new cells disturb
set touched [dict create]
foreach step {patch clock scan} {
    foreach name [eco_read_list $reports/touched_$step.txt] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched $name $net
        }
    }
}
set new_cells [eco_new_cells $block]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [eco_signal_net $iterm]
        if {$net ne ""} {
            dict set touched [$net getName] $net
        }
    }
}
set own [dict size $touched]
set reach [eco_setting FRAME_DONE_NEIGHBOUR_UM 0.5]
dict for {name net} [eco_disturbed_nets $new_cells $reach] {
    dict set touched $name $net
}
eco_progress "$own nets with changed pins, [expr {[dict size $touched] - $own}] more disturbed by [llength $new_cells] new cells"

# Make them again, without wires, for the global router to take up
set wires 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        incr wires
    }
    eco_recreate_net $block $net
}
global_route -end_incremental
eco_progress "$wires wires removed, [dict size $touched] nets routed again globally"

# Every net to route needs guides
set to_route {}
set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend to_route [$net getName]
    if {![llength [$net getGuides]]} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided]} {
    error "[llength $unguided] nets to route have no guides: [lrange $unguided 0 9]"
}
eco_write_list $reports/nets_to_route.txt $to_route
eco_progress "[llength $to_route] nets without a wire, each with guides"

# Clock-pin slew of the new registers' leaf nets on the global route
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(FRAME_DONE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set worst 0
set file [open $reports/clocks_global_route.tsv w]
puts $file "register\tleaf_net\tworst_clock_pin_slew_ps"
foreach inst $new_cells {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set slew 0
    foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {[string match SDFH* [[$sink getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            set slew [expr {max($slew, [get_property [get_pins "[$sink getName]/CLK"] slew_max_rise])}]
        }
    }
    set worst [expr {max($worst, $slew)}]
    puts $file "[$inst getName]\t[$net getName]\t[format %.1f $slew]"
}
close $file
eco_progress "worst clock-pin slew on the new registers' leaf nets [format %.1f $worst] ps at the slow corner on the global route"
if {$worst > $limit} {
    error "clock-pin slew [format %.1f $worst] ps over $limit ps on a new register's leaf net"
}

eco_finish_step $block $results/eco_5_grt.odb [list nets_changed $own nets_disturbed [expr {[dict size $touched] - $own}] \
    wires_removed $wires nets_to_route [llength $to_route] leaf_slew_ps [format %.1f $worst]]
