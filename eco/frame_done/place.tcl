# Placement of the frame_done ECO's new cells

set here [file dirname [file normalize [info script]]]
source $here/procs.tcl
set_thread_count [eco_setting FRAME_DONE_THREADS 3]
set results $::env(RESULTS_DIR)
set reports $::env(FRAME_DONE_REPORTS)

read_db $results/eco_1_patch.odb
set block [ord::get_db_block]
set new_cells [eco_new_cells $block]
set is_new [dict create]
foreach inst $new_cells {
    dict set is_new [$inst getName] 1
}
eco_progress "[llength $new_cells] new cells to place"

# Collect the placed cells that each new cell connects to
# A new cell that drives a net is drawn to the net's loads, one that reads a net to its driver.
set fixed [dict create]
set linked [dict create]
foreach inst $new_cells {
    set name [$inst getName]
    dict set fixed $name {}
    dict set linked $name {}
    foreach iterm [$inst getITerms] {
        set net [eco_signal_net $iterm]
        if {$net eq ""} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {![$iterm isOutputSignal] && ![$other isOutputSignal]} continue
            if {[dict exists $is_new [$other_inst getName]]} {
                dict lappend linked $name [$other_inst getName]
            } elseif {[$other_inst isPlaced]} {
                dict lappend fixed $name [eco_centre $other_inst]
            }
        }
    }
}

# Find each new cell's place as the mean of its neighbours, repeated until it settles
proc eco_mean {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
proc eco_settle {cells} {
    global fixed linked target
    for {set round 1} {$round <= 200} {incr round} {
        set shift 0
        foreach inst $cells {
            set name [$inst getName]
            set points [dict get $fixed $name]
            foreach other [dict get $linked $name] {
                lappend points [dict get $target $other]
            }
            if {![llength $points]} continue
            set point [eco_mean $points]
            set shift [expr {max($shift, [eco_distance $point [dict get $target $name]])}]
            dict set target $name $point
        }
        if {$shift < 10} {
            return $round
        }
    }
    return $round
}
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set target [dict create]
foreach inst $new_cells {
    set points [dict get $fixed [$inst getName]]
    dict set target [$inst getName] [expr {[llength $points] ? [eco_mean $points] : $centre}]
}
eco_progress "data targets settled after [eco_settle $new_cells] rounds"

# Draw each new register halfway to the nearest register of its own clock
# Placed by its data alone, a new register can land far from every leaf net of its clock, and the
# clock wire to it then slows that leaf net's clock pins.
set file [open $reports/new_registers.tsv]
foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] name clock_kind clock_source inversions
    set place [dict get $target $name]
    set nearest {}
    dict for {leaf sinks} [eco_clock_leaves [eco_clock_root $block $clock_kind $clock_source] $inversions] {
        foreach sink $sinks {
            set distance [eco_distance $place [eco_centre $sink]]
            if {![llength $nearest] || $distance < [lindex $nearest 0]} {
                set nearest [list $distance [eco_centre $sink]]
            }
        }
    }
    if {![llength $nearest]} {
        error "no register on the clock of $name ($clock_kind $clock_source)"
    }
    set weight [expr {max(1, [llength [dict get $fixed $name]] + [llength [dict get $linked $name]])}]
    for {set copy 0} {$copy < $weight} {incr copy} {
        dict lappend fixed $name [lindex $nearest 1]
    }
    eco_progress "$name: nearest register of its clock [eco_um [lindex $nearest 0]] um from its data's place"
}
close $file
eco_progress "targets with the clocks settled after [eco_settle $new_cells] rounds"

# Put each new cell at its target, then legalise it with every other cell locked
remove_fillers
set targets {}
foreach inst $new_cells {
    lappend targets $inst [dict get $target [$inst getName]]
}
set checked [eco_legalise $block $targets]

# Report where each new cell went
set file [open $reports/placement.tsv w]
puts $file "cell\tmaster\tx_um\ty_um\tfrom_target_um"
set farthest 0
foreach inst $new_cells {
    set place [eco_centre $inst]
    set distance [eco_distance $place [dict get $target [$inst getName]]]
    set farthest [expr {max($farthest, $distance)}]
    puts $file "[$inst getName]\t[[$inst getMaster] getName]\t[eco_um [lindex $place 0]]\t[eco_um [lindex $place 1]]\t[eco_um $distance]"
}
close $file
eco_progress "new cells placed at most [eco_um $farthest] um from their targets"

global_connect
eco_finish_step $block $results/eco_2_place.odb [list cells_placed [llength $new_cells] \
    cells_checked $checked farthest_from_target_um [eco_um $farthest]]
