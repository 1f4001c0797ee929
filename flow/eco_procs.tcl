# Procedures of the routed-database ECO (flow/eco.tcl), kept apart so that they can be tried alone

# Clock arrival of a pin in ps: the latest rising arrival, which is the slow corner's with its late derate
# With the slow and fast corners loaded together, the earliest arrival comes from the fast corner, so
# a midpoint of the two would mix corners. The late derate scales every arrival alike, so deviations
# from the mean read 5% larger than sign-off's midway figures, on the safe side.
proc eco_arrival_ps {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [expr {1e12 * [$path arrival]}]
}

# Clock arrival of a pin in ps from a table of sign-off's midway arrivals, where one is set
proc eco_pin_arrival {pin} {
    if {[info exists ::eco_arrival_table]} {
        set name [get_full_name $pin]
        return [expr {[dict exists $::eco_arrival_table $name] ? [dict get $::eco_arrival_table $name] : ""}]
    }
    return [eco_arrival_ps $pin]
}

# Fill that table from the slow corner, as sign-off measures port skew
proc eco_midway_arrivals {} {
    set ::eco_arrival_table {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            if {[dict exists $corners slow]} {
                dict set ::eco_arrival_table [sta::get_full_name $pin] [expr {1e12 * [dict get $corners slow]}]
            }
        }
    }
}

proc eco_location {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# The net at the root of a clock net's buffer tree: the clock gate's output, or the port's net
proc eco_clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [eco_driver $net]
        if {$driver eq "NULL"} {
            return $net
        }
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]]} {
            return $net
        }
        set input "NULL"
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "NULL"} {
            return $net
        }
        set net $input
    }
    return $net
}

# Clock-pin slew
# A clock net whose register clock pins see more than the limit at the slow corner gets a buffer ahead
# of each cluster of its sinks, a cluster spanning at most span_um (half-perimeter) and max_sinks pins.
# Sign-off holds clock-pin slew at the typical corner, where these wire-bound nets read about 3% lower.
# A net that clocks a port register (a cell name in 'protected') is split only above protected_ps: its new
# buffer would delay that register by about 30 ps against the other port registers (run 16).
# With clone set, a net driven by a buffer keeps its tree depth: the cluster nearest the driver stays on
# it, and each other cluster gets a copy of the driver, fed from the driver's own input net, in place of
# a buffer below it (which put those registers about 40 ps after the rest of their subtree).
proc eco_split_clock_nets {limit_ps span_um max_sinks buffer {protected {}} {protected_ps 0} {leaves_only 0} {clone 0}} {
    set worst [dict create]
    set sinks_of [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin direction] ne "input"} continue
        set slew [get_property $pin slew_max_rise]
        set net [get_nets -of_objects $pin]
        set name [get_full_name $net]
        dict lappend sinks_of $name $pin
        if {![dict exists $worst $name] || $slew > [dict get $worst $name]} {
            dict set worst $name $slew
        }
    }
    set count 0
    dict for {name slew} $worst {
        if {$slew <= $limit_ps} continue
        set guarded 0
        foreach pin [dict get $sinks_of $name] {
            if {[dict exists $protected [get_full_name [get_cells -of_objects $pin]]]} {
                set guarded 1
                break
            }
        }
        if {$guarded && $slew <= $protected_ps} {
            puts "ECO clock slew: $name [format %.1f $slew] ps, clocks a port register, left alone"
            continue
        }
        if {$leaves_only} {
            set gates [lsearch -all -glob [lmap pin [dict get $sinks_of $name] {
                get_property [get_cells -of_objects $pin] ref_name }] ICG*]
            if {[llength $gates]} {
                puts "ECO clock slew: $name [format %.1f $slew] ps, drives a clock gate, left alone"
                continue
            }
        }
        set net [get_nets -of_objects [lindex [dict get $sinks_of $name] 0]]
        set sinks {}
        foreach pin [dict get $sinks_of $name] {
            lassign [eco_location [sta::sta_to_db_pin $pin]] x y
            lappend sinks [list $x $y $pin]
        }
        # Greedy clusters along x, each closed when the next sink would stretch it past the span
        set clusters {}
        set current {}
        foreach sink [lsort -real -index 0 $sinks] {
            set trial [concat $current [list $sink]]
            set xs [lmap s $trial { lindex $s 0 }]
            set ys [lmap s $trial { lindex $s 1 }]
            set hp [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            if {[llength $current] && ($hp > $span_um || [llength $current] >= $max_sinks)} {
                lappend clusters $current
                set current [list $sink]
            } else {
                set current $trial
            }
        }
        if {[llength $current]} {
            lappend clusters $current
        }
        set db_net [sta::sta_to_db_net $net]
        set driver [eco_driver $db_net]
        set driver_input "NULL"
        if {$clone && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set driver_input [[[$driver getInst] findITerm A] getNet]
        }
        if {$driver_input ne "NULL"} {
            # The cluster nearest the driver stays on it
            lassign [eco_location $driver] dx dy
            set home ""
            set best ""
            foreach cluster $clusters {
                set x [expr {[tcl::mathop::+ {*}[lmap s $cluster { lindex $s 0 }]] / [llength $cluster]}]
                set y [expr {[tcl::mathop::+ {*}[lmap s $cluster { lindex $s 1 }]] / [llength $cluster]}]
                set distance [expr {abs($x - $dx) + abs($y - $dy)}]
                if {$best eq "" || $distance < $best} { set best $distance; set home $cluster }
            }
            set block [ord::get_db_block]
            set dbu [$block getDbUnitsPerMicron]
            set master [[$driver getInst] getMaster]
            # The driver moves to the centre of its own cluster, as each copy sits at the centre of
            # its cluster: the builder's leaf buffers of the SRAM capture clocks stood up to 130 um
            # from the registers that they kept
            set x [expr {[tcl::mathop::+ {*}[lmap s $home { lindex $s 0 }]] / [llength $home]}]
            set y [expr {[tcl::mathop::+ {*}[lmap s $home { lindex $s 1 }]] / [llength $home]}]
            [$driver getInst] setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
            foreach cluster $clusters {
                if {$cluster eq $home} continue
                set x [expr {[tcl::mathop::+ {*}[lmap s $cluster { lindex $s 0 }]] / [llength $cluster]}]
                set y [expr {[tcl::mathop::+ {*}[lmap s $cluster { lindex $s 1 }]] / [llength $cluster]}]
                incr ::eco_clone_count
                while {[$block findInst "eco_clock_clone$::eco_clone_count"] ne "NULL"} { incr ::eco_clone_count }
                set copy [odb::dbInst_create $block $master "eco_clock_clone$::eco_clone_count"]
                set copy_net [odb::dbNet_create $block "eco_clock_clone_net$::eco_clone_count"]
                $copy_net setSigType CLOCK
                $copy setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
                $copy setPlacementStatus PLACED
                [$copy findITerm A] connect $driver_input
                [$copy findITerm Y] connect $copy_net
                foreach sink $cluster {
                    set iterm [sta::sta_to_db_pin [lindex $sink 2]]
                    $iterm disconnect
                    $iterm connect $copy_net
                }
                incr count
            }
        } else {
            foreach cluster $clusters {
                set x [expr {[tcl::mathop::+ {*}[lmap s $cluster { lindex $s 0 }]] / [llength $cluster]}]
                set y [expr {[tcl::mathop::+ {*}[lmap s $cluster { lindex $s 1 }]] / [llength $cluster]}]
                set pins [lmap s $cluster { lindex $s 2 }]
                insert_buffer -buffer_cell $buffer -net $net -load_pins $pins -location [list $x $y] \
                    -buffer_name eco_clock_split -net_name eco_clock_split_net
                incr count
            }
        }
        puts "ECO clock slew: $name [format %.1f $slew] ps, [llength $sinks] sinks in [llength $clusters] clusters"
    }
    puts "ECO clock slew: $count buffers inserted"
}
if {![info exists ::eco_clone_count]} { set ::eco_clone_count 0 }

# Drivers of slow clock nets that clock a port register
# A buffer ahead of a cluster of such a net would move its port registers about 40 ps from the other
# port registers, so the net's driver moves instead, to the centre of its sinks, which shortens the wire
# to the farthest sink. Its input wire grows by as much, which delays the net's sinks by about 10 ps
# (run 18's clknet_4_13_0_clk_regs: 56.3 to 39.7 ps at its worst pin on placement estimates). A move
# that does not lower the net's worst clock pin is undone. Returns the number of drivers kept moved.
proc eco_centre_clock_drivers {limit_ps protected} {
    set worst [dict create]
    set sinks_of [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin direction] ne "input"} continue
        set name [get_full_name [get_nets -of_objects $pin]]
        dict lappend sinks_of $name $pin
        set slew [get_property $pin slew_max_rise]
        if {![dict exists $worst $name] || $slew > [dict get $worst $name]} {
            dict set worst $name $slew
        }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set moved [dict create]
    dict for {name slew} $worst {
        if {$slew <= $limit_ps} continue
        set guarded 0
        foreach pin [dict get $sinks_of $name] {
            if {[dict exists $protected [get_full_name [get_cells -of_objects $pin]]]} {
                set guarded 1
                break
            }
        }
        if {!$guarded} continue
        set net [sta::sta_to_db_net [get_nets -of_objects [lindex [dict get $sinks_of $name] 0]]]
        set driver [eco_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [eco_location $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set inst [$driver getInst]
        set box [$inst getBBox]
        set old [$inst getLocation]
        $inst setLocation [expr {round($cx * $dbu - ([$box xMax] - [$box xMin]) / 2)}] \
            [expr {round($cy * $dbu - ([$box yMax] - [$box yMin]) / 2)}]
        dict set moved $name [list $inst $old $slew]
    }
    if {![dict size $moved]} {
        puts "ECO clock drivers: no net that clocks a port register over [format %.1f $limit_ps] ps"
        return 0
    }
    estimate_parasitics -placement
    set kept 0
    set undone 0
    dict for {name entry} $moved {
        lassign $entry inst old before
        set after 0
        foreach pin [dict get $sinks_of $name] {
            set after [expr {max($after, [get_property $pin slew_max_rise])}]
        }
        if {$after < $before} {
            puts "ECO clock drivers: [$inst getName] moved to the centre of $name, [format %.1f $before]\
                  to [format %.1f $after] ps"
            incr kept
        } else {
            $inst setLocation {*}$old
            puts "ECO clock drivers: [$inst getName] left in place, $name [format %.1f $before] ps,\
                  [format %.1f $after] ps at the centre"
            incr undone
        }
    }
    if {$undone} {
        estimate_parasitics -placement
    }
    return $kept
}

# The registers on port paths, as sign-off counts them in func: those that an input other than the clocks
# and scan_en reaches, and those that reach an output (scan outputs included). A dict of cell name to cell.
proc eco_port_registers {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk lite_clk scan_en}} {
            lappend inputs $port
        }
    }
    set registers [dict create]
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        if {![get_property $pin is_port]} {
            set cell [get_cells -of_objects $pin]
            dict set registers [get_full_name $cell] $cell
        }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {![get_property $pin is_port]} {
            set cell [get_cells -of_objects $pin]
            dict set registers [get_full_name $cell] $cell
        }
    }
    return $registers
}

# Clock pins of the registers that an input port reaches, the clocks and scan_en aside
proc eco_input_register_clock_pins {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk lite_clk scan_en}} {
            lappend inputs $port
        }
    }
    set pins {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"] {
            dict set pins [get_full_name $clock_pin] $clock_pin
        }
    }
    return [dict values $pins]
}

# Port-register skew
# A register on a port path whose clock arrives more than limit_ps from the mean of all port registers
# (at the slow corner) moves to the leaf net, within reach_um and under the same clock gate, whose
# sinks arrive closest to that mean.
proc eco_port_skew {limit_ps reach_um} {
    set block [ord::get_db_block]
    # scan_en is held low in func and reaches every scan flop, so it makes no port register
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk lite_clk scan_en}} {
            lappend inputs $port
        }
    }
    # One register clock pin of each leaf clock net, by the net's database name
    set leaf_sinks [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin direction] ne "input"} continue
        set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {![dict exists $leaf_sinks [$db_net getName]]} {
            dict set leaf_sinks [$db_net getName] $pin
        }
    }
    set registers [dict create]
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        if {![get_property $pin is_port]} {
            set cell [get_cells -of_objects $pin]
            dict set registers [get_full_name $cell] $cell
        }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {![get_property $pin is_port]} {
            set cell [get_cells -of_objects $pin]
            dict set registers [get_full_name $cell] $cell
        }
    }
    foreach clock {clk lite_clk} {
        set clock_pins [dict create]
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            dict set clock_pins [get_full_name $pin] 1
        }
        set arrivals [dict create]
        set pin_objects [dict create]
        foreach cell [dict values $registers] {
            foreach pin [get_pins -of_objects $cell] {
                if {[dict exists $clock_pins [get_full_name $pin]]} {
                    set time [eco_pin_arrival $pin]
                    if {$time ne ""} {
                        dict set arrivals [get_full_name $pin] $time
                        dict set pin_objects [get_full_name $pin] $pin
                    }
                }
            }
        }
        if {![dict size $arrivals]} continue
        set values [dict values $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
        puts "ECO port skew: $clock mean [format %.1f $mean] ps over [llength $values] port registers"
        dict for {pin_name time} $arrivals {
            if {abs($time - $mean) <= $limit_ps} continue
            set pin [dict get $pin_objects $pin_name]
            set iterm [sta::sta_to_db_pin $pin]
            set net [$iterm getNet]
            set root [eco_clock_root $net]
            lassign [eco_location $iterm] px py
            set best ""
            set best_gap [expr {abs($time - $mean)}]
            dict for {other_name sink} $leaf_sinks {
                set other [$block findNet $other_name]
                if {$other eq $net} continue
                lassign [eco_location [sta::sta_to_db_pin $sink]] ox oy
                if {abs($ox - $px) + abs($oy - $py) > $reach_um} continue
                if {[eco_clock_root $other] ne $root} continue
                set other_time [eco_pin_arrival $sink]
                if {$other_time eq ""} continue
                if {abs($other_time - $mean) < $best_gap} {
                    set best $other
                    set best_gap [expr {abs($other_time - $mean)}]
                }
            }
            if {$best eq ""} {
                puts "ECO port skew: $pin_name at [format %.1f $time] ps, no better leaf net within $reach_um um"
                continue
            }
            $iterm disconnect
            $iterm connect $best
            lappend ::eco_extra_nets $net $best
            puts "ECO port skew: $pin_name from [$net getName] ([format %.1f $time] ps) to [$best getName]\
                  (about [format %.1f [expr {$mean + ($best_gap)}]] ps or its mirror)"
        }
    }
}

