# Before global routing

# Take the hold margin of this stage
# Hold is repaired here for the last time before detailed routing, so the margin covers the loss that
# the extracted route brings against the global-route estimate.
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)

# Repair slews 20% under the limit, loads 10% under theirs and setup to 5 ps
# Run 18's ECO found 11 pins over the 320 ps slew limit at SS by up to 21.9 ps (7%) on the extracted route
# after this stage had repaired them to the limit, and one slew miss makes the ECO change the routed block.
# With a 10% margin run 19's ECO still found 4: the 97 um net of
# u_color_refine.u_red_filter.g_lane[0].variance_base_4[8] read 275.9 ps at its driver here and 327.4 ps
# on the extracted route, whose wire capacitance was 18% above this estimate (22.90 against 19.42 fF).
# Its setup read -1.44 ps here and +2.51 ps on the extracted route; 5 ps keeps the ECO out of setup repair.
set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(GRT_CAP_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_SLACK_MARGIN)

source $::env(FLOW_SCRIPTS_DIR)/eco_procs.tcl

# Give the SRAM clock pins more hold uncertainty, as after the tree
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] -filter "name == clk"]
set_clock_uncertainty -hold [expr {$::env(SRAM_HOLD_EXTRA_PS) + 8}] $sram_clock_pins
# and the registers behind the input ports
# Run 19's extracted route missed hold at SS by 2.8 ps from s_axis_tlast to u_stream_in.mode[1], which
# read over 11 ps on the global-route estimate: its port buffer drives a long wire, and the register is
# clocked 110 ps after the input delay's reference pin.
set input_clock_pins [eco_input_register_clock_pins]
set_clock_uncertainty -hold [expr {$::env(PORT_HOLD_EXTRA_PS) + 8}] $input_clock_pins
puts "Pre GRT: hold uncertainty of [expr {$::env(PORT_HOLD_EXTRA_PS) + 8}] ps at [llength $input_clock_pins] input register clock pins"

# Move far port registers to a nearby leaf net nearer their mean
# The tree stage's balance runs before the SDC for the built tree is read, and the arrivals differ
# under the two SDCs, so it is done again here with the stage's own constraints.
source /opt/signoff/sdc.tcl
source $::env(FLOW_SCRIPTS_DIR)/tree_report.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree "before the port balance"
eco_midway_arrivals
eco_port_skew $::env(CTS_PORT_SKEW_PS) 30
unset ::eco_arrival_table
estimate_parasitics -placement
report_tree "after the port balance"

# Give registers on far branches of the clock tree more hold uncertainty
# Routing moves the arrivals of clock branches against each other, so a hold path whose launch and
# capture clocks part far up the tree loses much more than one whose clocks part near the registers
# (run 25 at FF, endpoints estimated under 25 ps: up to 17.0 ps for scan inputs and 13.4 ps for data
# inputs whose clocks part seven or more nets up, against 6.5 ps for all others). The class comes
# from each endpoint's worst hold path and is set on the register's clock pin, which serves both its
# inputs, so a data input is classed only near the margin, where its extra is needed. SRAM pins and
# port registers already carry their own extra.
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

set extra_by_pin {}
set classified 0
set far 0
set without_clock_pin 0
foreach endpoint [sta::endpoints] {
    if {[get_property $endpoint is_port]} continue
    set slack [get_property $endpoint slack_min]
    if {![string is double -strict $slack] || $slack > $::env(FAR_BRANCH_SCAN_CLASSIFY_PS)} continue
    set capture_cell [get_cells -of_objects $endpoint]
    if {[get_property $capture_cell ref_name] eq "fakeram_256x128"} continue
    if {[get_property $endpoint lib_pin_name] eq "SI"} {
        set extra $::env(FAR_BRANCH_SCAN_HOLD_EXTRA_PS)
    } elseif {$slack <= $::env(FAR_BRANCH_DATA_CLASSIFY_PS)} {
        set extra $::env(FAR_BRANCH_DATA_HOLD_EXTRA_PS)
    } else {
        continue
    }
    set path [lindex [find_timing_paths -to $endpoint -path_delay min] 0]
    if {$path eq ""} continue
    set start_point [get_property $path startpoint]
    incr classified
    if {[get_property $start_point is_port]} continue
    set capture_clock [get_pins -of_objects $capture_cell -filter "is_register_clock"]
    set launch_clock [get_pins -of_objects [get_cells -of_objects $start_point] -filter "is_clock"]
    if {[llength $capture_clock] != 1 || [llength $launch_clock] != 1} {
        incr without_clock_pin
        continue
    }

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
    if {max($capture_depth, $launch_depth) < $::env(FAR_BRANCH_NETS)} continue

    incr far
    set name [get_full_name $capture_clock]
    if {![dict exists $extra_by_pin $name] || [lindex [dict get $extra_by_pin $name] 0] < $extra} {
        dict set extra_by_pin $name [list $extra $capture_clock]
    }
}
set pins_by_extra {}
dict for {name entry} $extra_by_pin {
    lassign $entry extra pin
    dict lappend pins_by_extra $extra $pin
}
dict for {extra pins} $pins_by_extra {
    set_clock_uncertainty -hold [expr {$extra + 8}] $pins
    puts "Pre GRT: hold uncertainty of [expr {$extra + 8}] ps at [llength $pins] register clock pins on far clock branches"
}
puts "Pre GRT: $classified endpoints classified, $far on far branches, $without_clock_pin without one register clock pin at each end"
