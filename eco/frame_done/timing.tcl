# Timing of an extracted database at one corner, for the frame_done ECO's report

source [file join [file dirname [file normalize [info script]]] procs.tcl]
set_thread_count [eco_setting FRAME_DONE_THREADS 3]
set corner $::env(TIMING_CORNER)
set out $::env(TIMING_OUT)
set limit [eco_setting FRAME_DONE_CLOCK_SLEW_PS 60]
file delete -force $out

# Read the corner's libraries only, as sign-off does
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach flavour {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour $corner]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_db $::env(TIMING_ODB)
read_spef $::env(TIMING_SPEF)
eco_progress "$corner: [file tail $::env(TIMING_ODB)] with its parasitics"

# One mode a session, since a second SDC read would add to the first
set mode $::env(TIMING_MODE)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(FRAME_DONE_SDC)
set_propagated_clock [all_clocks]
set rows {}
foreach {figure value} [list setup_ps [sta::worst_slack_cmd max] hold_ps [sta::worst_slack_cmd min] \
                            setup_tns_ps [sta::total_negative_slack_cmd max]] {
    lappend rows [list $mode $figure [format %.1f [expr {$value * 1e12}]]]
}
eco_progress "$corner $mode: setup [lindex $rows 0 2] ps, hold [lindex $rows 1 2] ps, TNS [lindex $rows 2 2] ps"

# Clock-pin slew of every register, and of the leaf nets named in TIMING_LEAVES
set worst 0
set over 0
foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max_rise]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
        incr over
    }
}
lappend rows [list $mode clock_pin_slew_ps [format %.1f $worst]] [list $mode clock_pins_over $over]
set block [ord::get_db_block]
foreach leaf [split [eco_setting TIMING_LEAVES ""] ","] {
    if {$leaf eq ""} continue
    set net [$block findNet $leaf]
    if {$net eq "NULL"} {
        error "leaf net $leaf not found"
    }
    set slew 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm isInputSignal]} {
            set slew [expr {max($slew, [get_property [get_pins "[[$iterm getInst] getName]/CLK"] slew_max_rise])}]
        }
    }
    lappend rows [list $mode "leaf_slew_ps $leaf" [format %.1f $slew]]
}
eco_progress "$corner: clock-pin slew at most [format %.1f $worst] ps, $over pins over $limit ps"

set file [open $out w]
foreach row $rows {
    puts $file [join [concat $corner $row] \t]
}
close $file
