# Hold of the frame_done ECO's changed paths

set here [file dirname [file normalize [info script]]]
source $here/procs.tcl
set_thread_count [eco_setting FRAME_DONE_THREADS 3]
set results $::env(RESULTS_DIR)
set reports $::env(FRAME_DONE_REPORTS)
set margin [eco_setting FRAME_DONE_HOLD_MARGIN_PS 12]
set rounds [eco_setting FRAME_DONE_HOLD_ROUNDS 4]

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/eco_5_grt.odb
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $::env(FLOW_SCRIPTS_DIR) eco_disturbed.tcl]
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(FRAME_DONE_SDC)
set_propagated_clock [all_clocks]

# Register inputs on the nets that the ECO changed
# New scan neighbours often hang on other leaf nets of the tree, so their scan paths can miss hold.
set nets [dict create]
foreach step {patch clock scan} {
    foreach name [eco_read_list $reports/touched_$step.txt] {
        dict set nets $name 1
    }
}
foreach inst [eco_new_cells $block] {
    foreach iterm [$inst getITerms] {
        set net [eco_signal_net $iterm]
        if {$net ne ""} {
            dict set nets [$net getName] 1
        }
    }
}
set endpoints {}
foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {([string match SDFH* $master] && $pin in {D SI}) || ([string match DLL* $master] && $pin eq "D")} {
            lappend endpoints "[[$iterm getInst] getName]/$pin"
        }
    }
}
set endpoints [lsort -unique $endpoints]
eco_progress "[llength $endpoints] register inputs on changed nets"

proc eco_slacks {endpoints} {
    estimate_parasitics -global_routing
    set slacks {}
    foreach name $endpoints {
        set pin [get_pins $name]
        lappend slacks [list $name [get_property $pin slack_min] [get_property $pin slack_max]]
    }
    return $slacks
}

proc eco_worst {slacks index} {
    set worst ""
    foreach item $slacks {
        set slack [lindex $item $index]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# Put a buffer ahead of each input under the margin, until none is left
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set buffers {}
set touched {}
set first ""
for {set round 1} {$round <= $rounds + 1} {incr round} {
    set slacks [eco_slacks $endpoints]
    if {$first eq ""} {
        set first $slacks
    }
    set failing [lmap item $slacks {expr {[string is double -strict [lindex $item 1]] && [lindex $item 1] < $margin ? [lindex $item 0] : [continue]}}]
    eco_progress [format "round %d: worst hold %.1f ps, worst setup %.1f ps, %d inputs under %s ps" $round \
        [eco_worst $slacks 1] [eco_worst $slacks 2] [llength $failing] $margin]
    if {![llength $failing] || $round > $rounds} break

    global_route -start_incremental
    set targets {}
    set split {}
    set added {}
    foreach name $failing {
        lassign [split $name /] cell pin
        set iterm [[$block findInst $cell] findITerm $pin]
        set net [$iterm getNet]
        set buffer [odb::dbInst_create $block $buffer_master [eco_free_name $block frame_done_hold inst]]
        set output [odb::dbNet_create $block [eco_free_name $block frame_done_hold_net net]]
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $iterm connect $output
        lappend targets $buffer [eco_centre [$iterm getInst]]
        lappend added $buffer
        lappend buffers [$buffer getName]
        dict set split [$net getName] $net
        lappend touched [$net getName] [$output getName]
    }
    eco_legalise $block $targets
    global_connect
    dict for {name net} $split {
        eco_recreate_net $block $net
    }
    set removed 0
    dict for {name net} [eco_disturbed_nets $added 0.5] {
        if {![dict exists $split $name] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend touched $name
            incr removed
        }
    }
    global_route -end_incremental
    eco_progress "round $round: [llength $added] hold buffers, $removed more wires removed beside them"
}

# Report each input before and after
set file [open $reports/hold.tsv w]
puts $file "input\thold_before_ps\thold_after_ps\tsetup_before_ps\tsetup_after_ps"
foreach before $first after $slacks {
    puts $file [format "%s\t%.1f\t%.1f\t%.1f\t%.1f" [lindex $before 0] [lindex $before 1] [lindex $after 1] \
        [lindex $before 2] [lindex $after 2]]
}
close $file
eco_write_list $reports/hold_buffers.txt $buffers
eco_touched hold $touched
set hold_worst [eco_worst $slacks 1]
set setup_worst [eco_worst $slacks 2]
if {$hold_worst < 0 || $setup_worst < 0} {
    error [format "changed paths miss timing on the global route: hold %.1f ps, setup %.1f ps" $hold_worst $setup_worst]
}
if {$hold_worst < $margin} {
    eco_progress "WARNING hold [format %.1f $hold_worst] ps under the $margin ps margin after $rounds rounds"
}

eco_finish_step $block $results/eco_6_hold.odb [list inputs_checked [llength $endpoints] hold_buffers [llength $buffers] \
    hold_before_ps [format %.1f [eco_worst $first 1]] hold_after_ps [format %.1f $hold_worst] \
    setup_after_ps [format %.1f $setup_worst]]
