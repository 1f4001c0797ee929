# Clocks of the frame_done ECO's new registers

set here [file dirname [file normalize [info script]]]
source $here/procs.tcl
set_thread_count [eco_setting FRAME_DONE_THREADS 3]
set results $::env(RESULTS_DIR)
set reports $::env(FRAME_DONE_REPORTS)
set limit [eco_setting FRAME_DONE_CLOCK_SLEW_PS 60]

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/eco_2_place.odb
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(FRAME_DONE_SDC)
set_propagated_clock [all_clocks]

proc eco_leaf_slew {block name} {
    set worst 0
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            set slew [get_property [get_pins "[$inst getName]/CLK"] slew_max_rise]
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}

# Rank the leaf nets of each new register's clock by their nearest register
set candidates [dict create]
set sources [dict create]
set file [open $reports/new_registers.tsv]
foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] name clock_kind clock_source inversions
    set inst [$block findInst $name]
    set root [eco_clock_root $block $clock_kind $clock_source]
    set place [eco_centre $inst]
    set ranked {}
    dict for {leaf sinks} [eco_clock_leaves $root $inversions] {
        set nearest [tcl::mathfunc::min {*}[lmap sink $sinks {eco_distance $place [eco_centre $sink]}]]
        lappend ranked [list $nearest $leaf [llength $sinks]]
    }
    if {![llength $ranked]} {
        error "no leaf net of $clock_kind $clock_source for $name"
    }
    dict set candidates $name [lsort -integer -index 0 $ranked]
    dict set sources $name "$clock_kind $clock_source"
}
close $file

# Slew on the nearest leaf nets before the change
estimate_parasitics -placement
set before [dict create]
dict for {name ranked} $candidates {
    foreach candidate [lrange $ranked 0 4] {
        set leaf [lindex $candidate 1]
        if {![dict exists $before $leaf]} {
            dict set before $leaf [eco_leaf_slew $block $leaf]
        }
    }
}

# Connect each to its nearest leaf, and to the next one where the slew goes over the limit
set choice [dict create]
dict for {name ranked} $candidates {
    dict set choice $name 0
    [[$block findInst $name] findITerm CLK] connect [$block findNet [lindex $ranked 0 1]]
}
for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    set over {}
    dict for {name ranked} $candidates {
        set leaf [lindex $ranked [dict get $choice $name] 1]
        if {[eco_leaf_slew $block $leaf] > $limit} {
            lappend over $name
        }
    }
    if {![llength $over]} break
    foreach name $over {
        set index [expr {[dict get $choice $name] + 1}]
        if {$index >= [llength [dict get $candidates $name]]} {
            error "every leaf net for $name goes over $limit ps"
        }
        set clock [[$block findInst $name] findITerm CLK]
        $clock disconnect
        $clock connect [$block findNet [lindex [dict get $candidates $name] $index 1]]
        dict set choice $name $index
        eco_progress "$name: leaf [expr {$index}] over $limit ps, trying the next"
    }
}
if {[llength $over]} {
    error "clock-pin slew over $limit ps on the leaf nets of [join $over { }]"
}

# Report each choice with its slew at the slow corner on placement estimates
set file [open $reports/clocks.tsv w]
puts $file "register\tsource\tleaf_net\tdriver\tsinks_before\tnearest_register_um\tslew_before_ps\tslew_after_ps"
set touched {}
dict for {name ranked} $candidates {
    lassign [lindex $ranked [dict get $choice $name]] distance leaf sinks
    set net [$block findNet $leaf]
    set driver [eco_output_iterm $net]
    set driver_name [expr {$driver eq "" ? "-" : [[$driver getInst] getName]}]
    set slew_before [expr {[dict exists $before $leaf] ? [format %.1f [dict get $before $leaf]] : "-"}]
    set slew_after [format %.1f [eco_leaf_slew $block $leaf]]
    puts $file "$name\t[dict get $sources $name]\t$leaf\t$driver_name\t$sinks\t[eco_um $distance]\t$slew_before\t$slew_after"
    eco_progress "$name on $leaf ([dict get $sources $name]), nearest register [eco_um $distance] um,\
        clock-pin slew $slew_before -> $slew_after ps at the slow corner on placement estimates"
    lappend touched $leaf
}
close $file
eco_touched clock $touched

eco_finish_step $block $results/eco_3_clock.odb [list registers_clocked [dict size $candidates] \
    leaf_nets [llength [lsort -unique $touched]]]
