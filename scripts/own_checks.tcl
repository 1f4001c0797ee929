# Project checks after placement

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set check_names {fanout slvt utilisation clock_insertion global_skew clock_balance}
set results {}
set start [clock seconds]

# Record one result and print it
proc record {name figure limit verdict} {
    lappend ::results [list $name $figure $limit $verdict]
    puts "own check $name: $figure (limit $limit) $verdict ([expr {[clock seconds] - $::start}] s)"
}

# Run one check, and record a failure when it cannot run
proc run_check {name command} {
    if {[catch {uplevel #0 $command} figure]} {
        record $name "could not run: [lindex [split $figure \n] 0]" - FAIL
        return ""
    }
    return $figure
}

proc write_results {} {
    if {[setting RESULTS ""] eq ""} {
        return
    }
    set table [open $::env(RESULTS) w]
    foreach row $::results {
        puts $table [join $row "\t"]
    }
    close $table
}

# Check the inputs
set missing {}
foreach name {ODB SDC} {
    if {![file exists [setting $name ""]]} {
        lappend missing "$name [setting $name {(not set)}]"
    }
}
if {[setting SPEF ""] ne "" && ![file exists $::env(SPEF)]} {
    lappend missing "SPEF $::env(SPEF)"
}
if {[llength $missing]} {
    foreach check $check_names {
        record $check "not measured, missing [join $missing {, }]" - FAIL
    }
    write_results
    exit 1
}

# Read the slow corner's libraries and the database
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach flavour {LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
puts "own checks: [file tail $::env(ODB)], [llength [$block getInsts]] instances"

# Count the buffers of a clock network
# The walk passes through clock gates, so that the subtrees behind them count too.
proc signal_pins {master direction} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
            incr count
        }
    }
    return $count
}

proc clock_buffers {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return 0
    }
    set count 0
    set seen {}
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal] || [$master isBlock] || [dict exists $seen [$inst getName]]} {
                continue
            }
            set buffer [expr {[signal_pins $master INPUT] == 1 && [signal_pins $master OUTPUT] == 1}]
            set gate [expr {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
            if {!$buffer && !$gate} {
                continue
            }
            dict set seen [$inst getName] 1
            incr count $buffer
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $count
}

# Decide whether a clock tree is built
# Before the tree a clock has at most its port buffer, and the tree brings hundreds.
set tree_buffers [dict create clk [clock_buffers clk] lite_clk [clock_buffers lite_clk]]
set tree_built [expr {[dict get $tree_buffers clk] > 4}]
puts "own checks: clock buffers on clk [dict get $tree_buffers clk], on lite_clk [dict get $tree_buffers lite_clk]"

# Read the constraints and parasitics
# With a tree, the SDC itself propagates the clocks and counts the port budgets from them.
set ::SIGNOFF_MODE func
set ::clock_tree_built $tree_built
read_sdc $::env(SDC)
source $platform/setRC.tcl
set spef [setting SPEF ""]
if {$spef ne ""} {
    puts "own checks: reading $spef"
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# Fanout of the arithmetic flops
#
# The arithmetic flops are the edge-triggered registers of the five pipeline units, found by the
# first part of their name in the flat netlist: u_stream_in (exposure scaling), u_row_buffer
# (rows into the filters), u_green_refine and u_color_refine (guided filters, reciprocals and
# outputs) and u_stream_out (output pairs). The sequencer (u_control), the register file
# (u_regs) and the reset registers (u_reset_sync, u_lite_reset_sync) are left out, and so are the
# SRAMs, clock gates and scan lockup latches. A load is an input pin or a port on a flop's
# output net.
set arithmetic_units {u_stream_in u_row_buffer u_green_refine u_color_refine u_stream_out}
set arithmetic_flops {}
foreach cell [all_registers -cells -edge_triggered] {
    set name [get_full_name $cell]
    set inst [sta::sta_to_db_inst $cell]
    if {[lindex [split $name .] 0] in $arithmetic_units && ![[$inst getMaster] isBlock]} {
        lappend arithmetic_flops $inst
    }
}

proc output_loads {inst} {
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        foreach sink [$net getITerms] {
            incr loads [$sink isInputSignal]
        }
        incr loads [llength [$net getBTerms]]
    }
    return $loads
}

proc check_fanout {limit} {
    if {![llength $::arithmetic_flops]} {
        error "no flop belongs to $::arithmetic_units"
    }
    set rows {}
    foreach inst $::arithmetic_flops {
        lappend rows [list [output_loads $inst] [string map {\\ ""} [$inst getName]]]
    }
    set rows [lsort -integer -decreasing -index 0 $rows]
    puts "fanout: worst of [llength $rows] arithmetic flops"
    foreach row [lrange $rows 0 9] {
        puts [format "  %4d  %s" {*}$row]
    }
    set over 0
    foreach row $rows {
        incr over [expr {[lindex $row 0] > $limit}]
    }
    lassign [lindex $rows 0] worst name
    record fanout "worst $worst loads ($name), $over flops above the limit" $limit \
        [expr {$worst <= $limit ? "PASS" : "FAIL"}]
    return $worst
}

# SLVT share
# Counted are the instances of class CORE: logic, flops, clock gates and clock buffers. SRAMs,
# taps, end caps, tie cells, fill, decap and antenna diodes are not.
proc logic_cells {} {
    set cells {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] eq "CORE"} {
            lappend cells $inst
        }
    }
    return $cells
}

proc is_slvt {inst} {
    return [expr {[string first _SL [[$inst getMaster] getName]] >= 0}]
}

proc check_slvt {limit} {
    set cells [logic_cells]
    if {![llength $cells]} {
        error "no standard cells"
    }
    set slvt 0
    foreach inst $cells {
        incr slvt [is_slvt $inst]
    }
    set share [expr {100.0 * $slvt / [llength $cells]}]
    record slvt [format "%.1f%% (%d of %d cells)" $share $slvt [llength $cells]] "$limit%" \
        [expr {$share <= $limit ? "PASS" : "FAIL"}]
    return $share
}

# Utilisation
# Cells and SRAMs over the core, without taps, end caps, fill and decap, as in the floorplan check
proc check_utilisation {limit} {
    set core [$::block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $::micron / $::micron}]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $::micron / $::micron}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set utilisation [expr {($cell_area + $macro_area) / $core_area}]
    record utilisation [format "%.3f (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
        $utilisation $cell_area $macro_area $core_area] $limit [expr {$utilisation <= $limit ? "PASS" : "FAIL"}]
    return $utilisation
}

# Clock arrivals
# A register's arrival is its clock pin's rising-edge arrival at the slow corner, midway between
# early and late, so that the 5% derate cancels.
proc arrival_ps {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL"} {
            return ""
        }
        lappend times [$path arrival]
    }
    return [expr {1e12 * ([lindex $times 0] + [lindex $times 1]) / 2}]
}

# Arrivals of a clock at its registers, as clock pin name to ps
# They are kept until the next edit of the design.
proc clock_arrivals {clock} {
    if {[info exists ::arrival_cache($clock)]} {
        return $::arrival_cache($clock)
    }
    sta::worst_slack_cmd max
    set found {}
    foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
        # Skip the SRAM clock pins, which all_registers lists as registers too
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            continue
        }
        set time [arrival_ps $pin]
        if {$time ne ""} {
            dict set found [get_full_name $pin] $time
        }
    }
    set ::arrival_cache($clock) $found
    return $found
}

proc refresh_timing {} {
    array unset ::arrival_cache
    if {$::spef eq ""} {
        estimate_parasitics -placement
    }
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

# Clock insertion
# The limit holds the mean arrival of each clock, and min and max are shown beside it.
proc check_insertion {limit} {
    set figures {}
    set worst ""
    foreach clock {clk lite_clk} {
        set times [dict values [clock_arrivals $clock]]
        if {![llength $times]} {
            error "$clock reaches no register"
        }
        set average [mean $times]
        set worst [expr {$worst eq "" ? $average : max($worst, $average)}]
        lappend figures [format "%s mean %.0f ps, min %.0f, max %.0f over %d registers" $clock $average \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
    }
    record clock_insertion [join $figures "; "] "$limit ps mean (aim about [setting INSERTION_AIM_PS 400] ps)" \
        [expr {$worst <= $limit ? "PASS" : "FAIL"}]
    return $worst
}

# Global skew, the spread of arrivals over every register of a clock
# The limit holds clk only, and lite_clk is shown beside it.
proc check_global_skew {limit} {
    set figures {}
    foreach clock {clk lite_clk} {
        set arrivals [clock_arrivals $clock]
        if {![dict size $arrivals]} {
            error "$clock reaches no register"
        }
        set earliest [lindex $arrivals 0]
        set latest $earliest
        dict for {name time} $arrivals {
            if {$time < [dict get $arrivals $earliest]} {
                set earliest $name
            }
            if {$time > [dict get $arrivals $latest]} {
                set latest $name
            }
        }
        set skew($clock) [expr {[dict get $arrivals $latest] - [dict get $arrivals $earliest]}]
        lappend figures [format "%s %.1f ps over %d registers (earliest %s at %.0f ps, latest %s at %.0f ps)" \
            $clock $skew($clock) [dict size $arrivals] $earliest [dict get $arrivals $earliest] \
            $latest [dict get $arrivals $latest]]
    }
    record global_skew [join $figures "; "] "$limit ps on clk" [expr {$skew(clk) <= $limit ? "PASS" : "FAIL"}]
    return $skew(clk)
}

# Registers of one clock that capture at D from the other clock's registers
proc crossing_capture_pins {from to} {
    set pins {}
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set end [get_property $path endpoint]
        if {[get_property [get_property $path startpoint] is_port] || [get_property $end is_port]
            || [get_property $end lib_pin_name] ne "D"} {
            continue
        }
        set pin [clock_pin [get_cells -of_objects $end]]
        if {$pin ne ""} {
            dict set pins [get_full_name $pin] 1
        }
    }
    return [dict keys $pins]
}

# Balance of lite_clk to clk at the crossing registers
proc check_balance {limit} {
    foreach {clock other} {lite_clk clk clk lite_clk} {
        set arrivals [clock_arrivals $clock]
        set times($clock) {}
        foreach name [crossing_capture_pins $other $clock] {
            if {[dict exists $arrivals $name]} {
                lappend times($clock) [dict get $arrivals $name]
            }
        }
        if {![llength $times($clock)]} {
            error "no $clock register captures from $other"
        }
    }
    set difference [expr {[mean $times(lite_clk)] - [mean $times(clk)]}]
    record clock_balance [format "lite_clk minus clk %+.1f ps (lite_clk %.0f ps at %d registers, clk %.0f ps at %d)" \
        $difference [mean $times(lite_clk)] [llength $times(lite_clk)] [mean $times(clk)] [llength $times(clk)]] \
        "$limit ps" [expr {abs($difference) <= $limit ? "PASS" : "FAIL"}]
    return $difference
}

# Run the checks
set fanout_max [setting FANOUT_MAX 24]
set slvt_max_pct [setting SLVT_MAX_PCT 35]
set utilisation_max [setting UTILISATION_MAX 0.70]
set insertion_max_ps [setting INSERTION_MAX_PS 450]
set global_skew_max_ps [setting GLOBAL_SKEW_MAX_PS 80]
set balance_max_ps [setting BALANCE_MAX_PS 30]

set design(fanout) [run_check fanout [list check_fanout $fanout_max]]
set design(slvt) [run_check slvt [list check_slvt $slvt_max_pct]]
set design(utilisation) [run_check utilisation [list check_utilisation $utilisation_max]]
if {$tree_built} {
    set design(clock_insertion) [run_check clock_insertion [list check_insertion $insertion_max_ps]]
    set design(global_skew) [run_check global_skew [list check_global_skew $global_skew_max_ps]]
    set design(clock_balance) [run_check clock_balance [list check_balance $balance_max_ps]]
} else {
    foreach name {clock_insertion global_skew clock_balance} {
        set design($name) ""
        record $name "no clock tree in [file tail $::env(ODB)] ([dict get $tree_buffers clk] buffers on clk),\
            run the check on 4_1_cts.odb or later" - FAIL
    }
}

if {![setting SELFTEST 0]} {
    write_results
    set failed [llength [lsearch -all -index 3 $results FAIL]]
    puts "own checks: [expr {[llength $results] - $failed}] passed, $failed failed"
    exit [expr {$failed > 0}]
}

# Self-test
#
# Each fault is made on the loaded database, the check runs again and must fail, and the fault is
# taken out. Where the design itself fails a check, the limit is raised to just above the
# design's own figure, so that only the fault can make the check fail.
set design_results $results
set selftest_results {}

proc expect_failure {name limit value} {
    lassign [lindex $::results end] check figure
    set verdict [lindex [lindex $::results end] 3]
    set ::results [lrange $::results 0 end-1]
    if {$value ne "" && $check eq $name && $verdict eq "FAIL"} {
        lappend ::selftest_results [list selftest_$name $figure "must fail at $limit" PASS]
        puts "selftest $name: PASS, the check failed: $figure"
    } elseif {$value eq ""} {
        lappend ::selftest_results [list selftest_$name $figure "must fail at $limit" FAIL]
        puts "selftest $name: FAIL, the check could not run: $figure"
    } else {
        lappend ::selftest_results [list selftest_$name $figure "must fail at $limit" FAIL]
        puts "selftest $name: FAIL, the check did not fail: $figure"
    }
}

proc cannot_test {name reason} {
    lappend ::selftest_results [list selftest_$name $reason "must fail" FAIL]
    puts "selftest $name: FAIL, $reason"
}

proc place_beside {inst anchor} {
    lassign [$anchor getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Add buffers beside an instance, as loads of a net or as a chain from it
# Returns each buffer with its output net.
proc add_buffers {net anchor count prefix master_name chained} {
    set master [$::db findMaster $master_name]
    set added {}
    set driver $net
    for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $::block $master ${prefix}_$index]
        set output [odb::dbNet_create $::block ${prefix}_net_$index]
        [$inst findITerm A] connect $driver
        [$inst findITerm Y] connect $output
        place_beside $inst $anchor
        lappend added $inst $output
        if {$chained} {
            set driver $output
        }
    }
    return $added
}

proc remove_buffers {added} {
    foreach {inst net} $added {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# Move the loads of a clock port behind a chain of buffers
proc delay_root {port count prefix} {
    set net [[$::block findBTerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
    }
    set added [add_buffers $net [[lindex $loads 0] getInst] $count $prefix BUFx4_ASAP7_75t_L 1]
    foreach iterm $loads {
        $iterm connect [lindex $added end]
    }
    refresh_timing
    return [list $net $loads $added]
}

proc undo_delay {delay} {
    lassign $delay net loads added
    foreach iterm $loads {
        $iterm disconnect
    }
    remove_buffers $added
    foreach iterm $loads {
        $iterm connect $net
    }
    refresh_timing
}

# Thirty more loads on the worst arithmetic flop
if {$design(fanout) ne ""} {
    set victim ""
    set most -1
    foreach inst $arithmetic_flops {
        set loads [output_loads $inst]
        if {$loads > $most} {
            set most $loads
            set victim $inst
        }
    }
    foreach iterm [$victim getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
        }
    }
    set limit [expr {max($fanout_max, $design(fanout))}]
    puts "selftest fanout: 30 buffers added on [$net getName], driven by [string map {\\ ""} [$victim getName]]"
    set added [add_buffers $net $victim 30 selftest_load BUFx2_ASAP7_75t_L 0]
    set value [run_check fanout [list check_fanout $limit]]
    expect_failure fanout $limit $value
    remove_buffers $added
} else {
    cannot_test fanout "the check did not run on the design"
}

# Swap LVT cells to their SLVT twins until the share is a point past the limit
if {$design(slvt) ne ""} {
    set limit [expr {max($slvt_max_pct, $design(slvt))}]
    set cells [logic_cells]
    set slvt 0
    foreach inst $cells {
        incr slvt [is_slvt $inst]
    }
    set needed [expr {int(($limit + 1) / 100.0 * [llength $cells]) - $slvt}]
    set swapped {}
    foreach inst $cells {
        if {[llength $swapped] >= $needed} {
            break
        }
        set master [$inst getMaster]
        set name [$master getName]
        if {![string match *_ASAP7_75t_L $name]} {
            continue
        }
        set twin [$db findMaster [string range $name 0 end-1]SL]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            lappend swapped [list $inst $master]
        }
    }
    puts "selftest slvt: [llength $swapped] cells swapped to SLVT"
    set value [run_check slvt [list check_slvt $limit]]
    expect_failure slvt "$limit%" $value
    foreach pair $swapped {
        lassign $pair inst master
        $inst swapMaster $master
    }
} else {
    cannot_test slvt "the check did not run on the design"
}

# Lower the limit to just below the figure
if {$design(utilisation) ne ""} {
    set limit [format "%.3f" [expr {$design(utilisation) - 0.005}]]
    puts "selftest utilisation: limit lowered to $limit"
    set value [run_check utilisation [list check_utilisation $limit]]
    expect_failure utilisation $limit $value
} else {
    cannot_test utilisation "the check did not run on the design"
}

if {!$tree_built} {
    foreach name {clock_insertion global_skew clock_balance} {
        cannot_test $name "no clock tree to put a fault into"
    }
    set results [concat $design_results $selftest_results]
    write_results
    puts "own checks selftest: [llength [lsearch -all -index 3 $selftest_results PASS]] passed,\
        [llength [lsearch -all -index 3 $selftest_results FAIL]] failed"
    exit 1
}

# Put 24 buffers at the clk root
if {$design(clock_insertion) ne ""} {
    set limit [format "%.0f" [expr {max($insertion_max_ps, $design(clock_insertion) + 10)}]]
    puts "selftest clock_insertion: 24 buffers put between the clk port and its loads"
    set delay [delay_root clk 24 selftest_clk_root]
    set value [run_check clock_insertion [list check_insertion $limit]]
    expect_failure clock_insertion "$limit ps" $value
    undo_delay $delay
} else {
    cannot_test clock_insertion "the check did not run on the design"
}

# Put 6 buffers in front of the latest register on clk
if {$design(global_skew) ne ""} {
    set limit [format "%.0f" [expr {max($global_skew_max_ps, $design(global_skew) + 10)}]]
    set arrivals [clock_arrivals clk]
    set latest [lindex $arrivals 0]
    dict for {name time} $arrivals {
        if {$time > [dict get $arrivals $latest]} {
            set latest $name
        }
    }
    foreach pin [all_registers -clock_pins -edge_triggered -clock clk] {
        if {[get_full_name $pin] eq $latest} {
            set victim $pin
            break
        }
    }
    set iterm [sta::sta_to_db_pin $victim]
    set net [$iterm getNet]
    puts "selftest global_skew: 6 buffers put in front of $latest"
    $iterm disconnect
    set added [add_buffers $net [$iterm getInst] 6 selftest_skew BUFx4_ASAP7_75t_L 1]
    $iterm connect [lindex $added end]
    refresh_timing
    set value [run_check global_skew [list check_global_skew $limit]]
    expect_failure global_skew "$limit ps" $value
    $iterm disconnect
    remove_buffers $added
    $iterm connect $net
    refresh_timing
} else {
    cannot_test global_skew "the check did not run on the design"
}

# Put 6 buffers at the root of the later tree
# Delay on the later tree widens the difference whichever its sign.
if {$design(clock_balance) ne ""} {
    set limit [format "%.0f" [expr {max($balance_max_ps, abs($design(clock_balance)) + 10)}]]
    set later [expr {$design(clock_balance) >= 0 ? "lite_clk" : "clk"}]
    puts "selftest clock_balance: 6 buffers put between the $later port and its loads"
    set delay [delay_root $later 6 selftest_balance]
    set value [run_check clock_balance [list check_balance $limit]]
    expect_failure clock_balance "$limit ps" $value
    undo_delay $delay
} else {
    cannot_test clock_balance "the check did not run on the design"
}

set results [concat $design_results $selftest_results]
write_results
set failed [llength [lsearch -all -index 3 $selftest_results FAIL]]
puts "own checks selftest: [expr {[llength $selftest_results] - $failed}] passed, $failed failed"
exit [expr {$failed > 0}]
