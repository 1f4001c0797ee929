# Hold slack by endpoint

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set start [clock seconds]
proc progress {message} {
    puts "hold shift: $message ([expr {[clock seconds] - $::start}] s)"
}

proc stop {message} {
    puts "hold shift: FAIL, $message"
    exit 1
}

# Check the inputs
set odb_file [setting ODB ""]
set sdc_file [setting SDC constraints/whitchurch_hdr.sdc]
set corner [setting CORNER ""]
set parasitics [setting PARASITICS ""]
set output [setting OUTPUT ""]
set problems {}
foreach {name value} [list ODB $odb_file SDC $sdc_file] {
    if {![file exists $value]} {
        lappend problems "$name '$value' not found"
    }
}
if {$corner ni {SS TT FF}} {
    lappend problems "CORNER must be SS, TT or FF, not '$corner'"
}
if {$parasitics ni {global_route extract}} {
    lappend problems "PARASITICS must be global_route or extract, not '$parasitics'"
}
if {$output eq ""} {
    lappend problems "OUTPUT not set"
}
if {[llength $problems]} {
    stop [join $problems "; "]
}

# Remove an earlier table, so that a failed session leaves none
file delete -force $output

# Read the corner's libraries
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
foreach flavour {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour $corner]
    }
}
# The SRAM has only its typical view, so it is read unchanged at every corner.
read_liberty $lib_dir/fakeram_256x128.lib
progress "$corner libraries read"

# Load the database
read_db $odb_file
set block [ord::get_db_block]
set instances [llength [$block getInsts]]
progress "[file tail $odb_file], $instances instances"

# List the instances for the comparison of the two databases
if {[setting INSTANCES ""] ne ""} {
    set rows {}
    foreach inst [$block getInsts] {
        lappend rows "[$inst getName] [[$inst getMaster] getName]"
    }
    set listing [open $::env(INSTANCES) w]
    puts $listing [join [lsort $rows] \n]
    close $listing
}

# Count the signal nets with guides and with wires
set signal_nets 0
set guided 0
set wired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    incr signal_nets
    incr guided [expr {[llength [$net getGuides]] > 0}]
    incr wired [expr {[$net getWire] ne "NULL"}]
}
progress "$signal_nets signal nets, $guided with guides, $wired with wires"

# Build the parasitics
source $platform/setRC.tcl
if {$parasitics eq "global_route"} {
    if {$guided == 0} {
        # Route again with the flow's layers and settings, because the database holds no guides.
        progress "no guides in the database, running global_route with the flow's settings"
        set_global_routing_layer_adjustment M2-M7 0.25
        set_routing_layers -clock M4-M7
        set_routing_layers -signal M2-M7
        pin_access
        global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
        set parasitics_note "estimate_parasitics -global_routing, guides from global_route run in the session"
    } else {
        set parasitics_note "estimate_parasitics -global_routing, guides read from the database"
    }
    estimate_parasitics -global_routing
} else {
    if {$wired == 0} {
        stop "[file tail $odb_file] holds no detailed route to extract"
    }
    # Annotate the timer from a written SPEF, because extract_parasitics alone leaves the nets unannotated.
    set spef [file rootname $output].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set parasitics_note "extract_parasitics with rcx_patterns.rules, read back from [file tail $spef]"
}
progress "parasitics built ($parasitics_note)"

# Read the constraints for the built tree
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {[setting SDC_OUT ""] ne ""} {
    write_sdc -no_timestamp $::env(SDC_OUT)
}
progress "constraints read"

# Check that every driver of a load is annotated
# A driver without loads (a clock tree's dummy load, an unused SRAM output) gets no parasitics and is fine.
proc has_loads {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            return 1
        }
    }
    return 0
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set section ""
set unannotated 0
set loaded {}
set partial {}
foreach line $annotation {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partly]} {
        set section [expr {$partly eq "" ? "full" : "partial"}]
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    if {$section eq "partial"} {
        lappend partial $name
    } elseif {$section eq "full"} {
        incr unannotated
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} {
            set net [$bterm getNet]
        } else {
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} {
                stop "unannotated driver '$name' not found in the netlist"
            }
            set net [[sta::sta_to_db_pin $pin] getNet]
        }
        if {[has_loads $net]} {
            lappend loaded $name
        }
    } else {
        stop "unexpected line in the annotation report: $line"
    }
}
if {$section eq ""} {
    stop "the annotation report has no driver count"
}
if {[llength $loaded] || [llength $partial]} {
    stop "[llength $loaded] drivers of loads without parasitics and [llength $partial] partly annotated,\
        first [lrange [concat $loaded $partial] 0 4]"
}
progress "every loaded net annotated ($unannotated drivers without loads left out)"

# Clock nets from a register's clock pin up to the root, following buffers, inverters and clock gates
proc clock_nets_above {pin} {
    set nets {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL" && [llength $nets] < 40} {
        lappend nets [$net getName]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} break
        set input NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set input $iterm
            }
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $nets
}

# Classify the endpoints and take their hold slack
# The timer also lists output pins without loads as endpoints. They have no check and are left out.
set rows {}
set untimed 0
set classified 0
set leaf_class_ps [setting LEAF_CLASS_PS 50]
array set pins_by_class {}
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        incr untimed
        continue
    }
    if {[get_property $pin is_port]} {
        set class output
        set lib_pin port
    } else {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set lib_pin [get_property $pin lib_pin_name]
        if {$master eq "fakeram_256x128"} {
            set class sram
        } elseif {$lib_pin eq "SI" && [string match SDF* $master]} {
            set class scan
        } else {
            set class functional
        }
    }
    # Tell paths inside one leaf net from paths between leaf nets, as the flow's repair at global route does
    set leaf -
    set parts -
    if {$class ne "output" && $slack <= $leaf_class_ps} {
        set leaf port
        set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
        set start_point [get_property $path startpoint]
        if {![get_property $start_point is_port]} {
            set capture_clock [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
            set launch_clock [get_pins -of_objects [get_cells -of_objects $start_point] -filter "is_clock"]
            set capture_net [get_nets -of_objects $capture_clock]
            set launch_net [get_nets -of_objects $launch_clock]
            set leaf [expr {[get_full_name $capture_net] eq [get_full_name $launch_net] ? "same" : "cross"}]

            # Count the nets from each register up to the net that both clocks share
            set capture_nets [clock_nets_above $capture_clock]
            set launch_nets [clock_nets_above $launch_clock]
            set capture_depth [llength $capture_nets]
            for {set index 0} {$index < [llength $capture_nets]} {incr index} {
                if {[lindex $capture_nets $index] in $launch_nets} {
                    set capture_depth $index
                    break
                }
            }
            set shared [lindex $capture_nets $capture_depth]
            set launch_depth [expr {$shared eq "" ? [llength $launch_nets] : [lsearch -exact $launch_nets $shared]}]
            set parts [expr {max($capture_depth, $launch_depth)}]
        }
        incr classified
    }
    lappend rows [list [get_full_name $pin] $class $slack $leaf $parts]
    incr pins_by_class($class,[regsub {\[\d+\]$} $lib_pin {}])
}
progress "[llength $rows] endpoints with a hold check, $untimed without left out, $classified under $leaf_class_ps ps classified by leaf net"
foreach key [lsort [array names pins_by_class]] {
    lassign [split $key ,] class lib_pin
    puts [format "  %-10s %-8s %6d" $class $lib_pin $pins_by_class($key)]
}

# Compare the worst row with the timer's worst hold slack
# This catches both a unit mismatch and an endpoint that the listing missed.
set worst_ps [expr {[sta::worst_slack_cmd min] * 1e12}]
set lowest [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]
if {abs($lowest - $worst_ps) > 0.01} {
    stop [format "worst listed slack %.3f ps differs from the worst hold slack %.3f ps" $lowest $worst_ps]
}
progress [format "worst hold slack %.3f ps" $worst_ps]

# Write the table
set table [open $output w]
puts $table "# database [file tail $odb_file] ($instances instances)"
puts $table "# corner $corner (ASAP7 LVT and SLVT ${corner} NLDM Liberty, fakeram_256x128 typical view)"
puts $table "# parasitics $parasitics ($parasitics_note, platform setRC.tcl)"
puts $table "# constraints [file tail $sdc_file], mode func, clocks propagated"
puts $table [format "# worst_hold_slack_ps %.3f" $worst_ps]
puts $table "# endpoints [llength $rows]"
puts $table "# leaf_class_ps $leaf_class_ps"
puts $table "endpoint\tclass\thold_slack_ps\tleaf\tclock_parts_nets_up"
foreach row [lsort -index 0 $rows] {
    lassign $row name class slack leaf parts
    puts $table [format "%s\t%s\t%.3f\t%s\t%s" $name $class $slack $leaf $parts]
}
close $table
progress "[llength $rows] rows written to $output"
