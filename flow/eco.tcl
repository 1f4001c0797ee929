# Routed-database ECO: slew, load and hold repair on extracted parasitics, then incremental routing
#
# Run by 'make eco' through the flow's 'run' target, so the flow's variables are set. It reads
# 5_3_fillcell.odb (the detailed route with fill cells) and writes 5_4_eco.odb, with the global route
# of the touched nets; flow/eco_route.tcl then routes them and writes 5_route.odb, which the finishing
# steps read in its place. Parasitics come from the platform's extraction rules, as at sign-off,
# and the SDC is read after them with the tree built, in func, for the slow and the fast corner together.
#
# Only new and resized cells move: every other cell is locked around legalisation. The wires of each
# net that touches a new, resized or moved cell are removed, to be routed again; all other wires stay.
#
# The thread count is fixed here, since detailed routing repeats exactly only at one count.
#
# env ECO_SLEW_MARGIN (percent, default 10), ECO_CAP_MARGIN (percent, default 10),
#     ECO_HOLD_MARGIN (ps, default 8), ECO_CLOCK_SLEW (ps at the slow corner, default 50),
#     ECO_PORT_CLOCK_SLEW (ps at the slow corner for a net that clocks a port register, default 62),
#     ECO_PORT_SKEW_PS (ps from the port registers' mean; default 0, which leaves port skew alone)
#
# Run 16's hold repair reached its 8 ps target, and the full reroute that follows left the worst endpoint
# at -5.7 ps at FF. A 16 ps margin is no cure: after the split, 8,599 endpoints were under it (268 under
# 8 ps in run 16), and that run was stopped. The split spares nets that clock port registers up
# to 62 ps at SS (sign-off's 60 ps at TT, where these nets read about 3% lower): in run 16 two such nets
# at 57 and 61 ps were split and their buffers put five port registers 59 ps from the mean.

set_thread_count 6
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(RESULTS_DIR)
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]
set cap_margin [expr {[info exists ::env(ECO_CAP_MARGIN)] ? $::env(ECO_CAP_MARGIN) : 10}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 8}]
set clock_slew_limit [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 50}]
set port_clock_slew [expr {[info exists ::env(ECO_PORT_CLOCK_SLEW)] ? $::env(ECO_PORT_CLOCK_SLEW) : 62}]
set port_skew_limit [expr {[info exists ::env(ECO_PORT_SKEW_PS)] ? $::env(ECO_PORT_SKEW_PS) : 0}]

read_db $results/5_3_fillcell.odb
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set ::eco_extra_nets {}

# Extract in a session of its own, annotate both corners, then read the SDC for the built tree
set ::env(ECO_EXTRACT_ODB) $results/5_3_fillcell.odb
set ::env(ECO_EXTRACT_SPEF) $results/5_4_eco_before.spef
exec openroad -no_init -exit [file join [file dirname [info script]] eco_extract.tcl] >@ stdout 2>@ stderr
foreach corner {slow fast} {
    read_spef -corner $corner $results/5_4_eco_before.spef
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

proc eco_report {label} {
    puts "ECO $label"
    report_tns
    report_worst_slack -max
    report_worst_slack -min
    foreach corner {slow fast} {
        puts "ECO $label, worst hold path at corner $corner:"
        report_checks -path_delay min -corner $corner -format end
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
eco_report "before repair"

source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] eco_disturbed.tcl]

# Data-pin slew on the routed parasitics
# repair_design does not read the extracted parasitics: after read_spef it falls back to wire-load
# estimates (EST-0027), and in run 28 it left clone_1_u_color_refine.u_blue_filter.u_clock_gate.u_cell/SE
# at 440.9 ps against Liberty's 320 ps. That pin is the one far load of a scan-enable net (net874, a
# BUFx24 at 201, 106 um; the clock gate's clone at 4, 28 um), so its slew is the wire's, and a stronger
# driver would not mend it. Each net with input pins over the limit on the extracted parasitics gets a
# buffer ahead of those pins, halfway along an L-shaped path from its driver to their centre that misses
# the macros (else along the straight line, nearer the pins), or at their centre when they lie within
# near_um of the driver. Clock pins are left to the clock split. Returns the number of buffers inserted.
proc eco_far_load_buffers {buffer near_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set report [file join $::env(RESULTS_DIR) 5_4_eco_slew.rpt]
    report_check_types -max_slew -violators -no_line_splits -max_count 100000 > $report
    set loads [dict create]
    set f [open $report]
    while {[gets $f line] >= 0} {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            utl::error FLW 931 "ECO data slew: pin $name of the slew report not found"
        }
        if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] eq "CLK"} continue
        dict lappend loads [get_full_name [get_nets -of_objects $pin]] $pin
    }
    close $f
    if {[sta::max_slew_violation_count] > 0 && [dict size $loads] == 0 && ![regexp {VIOLATED} [exec cat $report]]} {
        utl::error FLW 932 "ECO data slew: [sta::max_slew_violation_count] slew violations, none read from $report"
    }
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {double([$box xMin]) / $dbu - 2}] [expr {double([$box yMin]) / $dbu - 2}] \
                [expr {double([$box xMax]) / $dbu + 2}] [expr {double([$box yMax]) / $dbu + 2}]]
        }
    }
    set count 0
    dict for {name pins} $loads {
        set net [get_nets $name]
        set driver [eco_driver [sta::sta_to_db_net $net]]
        if {$driver eq "NULL"} {
            puts "ECO data slew: $name has no driving cell, left alone"
            continue
        }
        lassign [eco_location $driver] dx dy
        set xs {}
        set ys {}
        foreach pin $pins {
            lassign [eco_location [sta::sta_to_db_pin $pin]] x y
            lappend xs $x
            lappend ys $y
        }
        set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
        set place [list $cx $cy]
        if {$distance > $near_um} {
            # Halfway along either L-shaped path first, then along the straight line nearer the pins
            set half [expr {$distance / 2.0}]
            set sx [expr {$cx >= $dx ? 1 : -1}]
            set sy [expr {$cy >= $dy ? 1 : -1}]
            set candidates {}
            if {abs($cx - $dx) >= $half} {
                lappend candidates [list [expr {$dx + $sx * $half}] $dy]
            } else {
                lappend candidates [list $cx [expr {$dy + $sy * ($half - abs($cx - $dx))}]]
            }
            if {abs($cy - $dy) >= $half} {
                lappend candidates [list $dx [expr {$dy + $sy * $half}]]
            } else {
                lappend candidates [list [expr {$dx + $sx * ($half - abs($cy - $dy))}] $cy]
            }
            foreach fraction {0.5 0.55 0.6 0.65 0.7 0.75 0.8 0.85 0.9} {
                lappend candidates [list [expr {$dx + $fraction * ($cx - $dx)}] [expr {$dy + $fraction * ($cy - $dy)}]]
            }
            foreach candidate $candidates {
                lassign $candidate x y
                set free 1
                foreach box $boxes {
                    lassign $box x0 y0 x1 y1
                    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set free 0; break }
                }
                if {$free} { set place $candidate; break }
            }
        }
        insert_buffer -buffer_cell $buffer -net $net -load_pins $pins -location $place \
            -buffer_name eco_slew_buffer -net_name eco_slew_net
        incr count
        puts [format "ECO data slew: %s, %d pins over the limit %.1f um from the driver, buffer at %.1f, %.1f um" \
            $name [llength $pins] $distance {*}$place]
    }
    puts "ECO data slew: $count buffers inserted"
    return $count
}

# Leave a clean block as it is
# With no setup, hold, slew, capacitance or fanout violation and no clock pin over the limit at which the
# split below would act (the port limit on a net that clocks a port register; none on a net that drives a
# clock gate), the routed database goes on unchanged and flow/eco_route.tcl routes nothing.
set port_registers [eco_port_registers]
puts "ECO: [dict size $port_registers] port registers"
set port_nets [dict create]
foreach cell [dict values $port_registers] {
    foreach pin [get_pins -of_objects $cell -filter "name == CLK"] {
        dict set port_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
}
# Nets that drive a clock gate are never split, since a buffer there would delay the whole gated subtree
# (run 19's ECO split delaynet_58_clk at 50.4 ps, ahead of u_green_refine.u_column_delay's gate).
set gate_nets [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin direction] eq "input" && [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict set gate_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
}
set clock_worst [dict create plain 0 port 0]
set clock_over 0
foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin direction] ne "input"} continue
    if {[dict exists $gate_nets [get_full_name [get_nets -of_objects $pin]]]} continue
    set slew [get_property $pin slew_max_rise]
    set kind plain
    set limit $clock_slew_limit
    if {[dict exists $port_nets [get_full_name [get_nets -of_objects $pin]]]} {
        set kind port
        set limit $port_clock_slew
    }
    dict set clock_worst $kind [expr {max([dict get $clock_worst $kind], $slew)}]
    if {$slew > $limit} {
        incr clock_over
    }
}
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                      + [sta::max_fanout_violation_count]}]
set hold_worst [sta::worst_slack_cmd min]
set setup_worst [sta::worst_slack_cmd max]
puts [format "ECO: worst setup %.1f ps, worst hold %.1f ps, %d slew, capacitance or fanout violations" \
    [expr {$setup_worst * 1e12}] [expr {$hold_worst * 1e12}] $violations]
puts [format "ECO: worst clock pin %.1f ps (limit %s), on nets that clock a port register %.1f ps (limit %s),\
    %d pins over; %d nets that drive a clock gate left out" [dict get $clock_worst plain] $clock_slew_limit \
    [dict get $clock_worst port] $port_clock_slew $clock_over [dict size $gate_nets]]
# ECO_FORCE_REPAIR = 1 repairs to the margins even on a clean block (for trials of the ECO route)
set force_repair [expr {[info exists ::env(ECO_FORCE_REPAIR)] && $::env(ECO_FORCE_REPAIR) == 1}]
if {$setup_worst >= 0 && $hold_worst >= 0 && $violations == 0 && $clock_over == 0 && !$force_repair} {
    file copy -force $results/5_3_fillcell.odb $results/5_4_eco.odb
    set marker [open $results/5_4_eco.unchanged w]
    puts $marker "no repair needed"
    close $marker
    puts "ECO: nothing to repair, $results/5_4_eco.odb is the routed database"
    exit
}
file delete -force $results/5_4_eco.unchanged

# Record every instance's master and place, to find what the repair changed
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the routed parasitics, with room for extraction of the new wires
remove_fillers
global_route -start_incremental
# Port skew is off unless ECO_PORT_SKEW_PS gives a limit. Its arrival measure does not match sign-off's
# yet: in run 14 it read the clk port registers' mean at 464.7 ps where sign-off reads 416.3 ps at SS,
# before and after the clock split alike, and picked registers that sign-off had within its limit.
if {$port_skew_limit > 0} {
    eco_port_skew $port_skew_limit 40
}
eco_split_clock_nets $clock_slew_limit 20 12 BUFx12_ASAP7_75t_L $port_registers $port_clock_slew 1
eco_far_load_buffers BUFx4_ASAP7_75t_L 40
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
repair_timing -setup -verbose
eco_report "after repair, new nets without wires"

# Legalise with every unchanged cell locked
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Remove the wires of every net on a new, resized or moved cell, and of every reconnected clock net
set touched [dict create]
foreach net $::eco_extra_nets {
    dict set touched [$net getName] $net
}
set disturbing {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    lappend disturbing $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
# And the wires that those cells disturb (eco_disturbed_nets), so that the route keeps only wires that
# no changed cell touches: ECO_NEIGHBOUR_UM (um, default 0.5) widens each changed cell in its row
set reach [expr {[info exists ::env(ECO_NEIGHBOUR_UM)] ? $::env(ECO_NEIGHBOUR_UM) : 0.5}]
set own [dict size $touched]
dict for {name net} [eco_disturbed_nets $disturbing $reach] {
    dict set touched $name $net
}
puts "ECO: [llength $disturbing] changed or moved cells, $own nets on them, [expr {[dict size $touched] - $own}] more disturbed"
set wires 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires
    }
}
puts "ECO: [llength $changed] new or resized cells, [dict size $touched] nets touched, $wires wires removed"

global_route -end_incremental

# Detailed routing runs in a session of its own (flow/eco_route.tcl): in this one, with the extracted
# parasitics of both corners loaded, the router's first pass went past the machine's 47 GB.
write_db $results/5_4_eco.odb
puts "ECO: $results/5_4_eco.odb written"
