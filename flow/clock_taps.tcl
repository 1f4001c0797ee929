# SRAM clock taps and lite_clk delay

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
lassign [::clock_arrival::measure clk] name pins means
puts "Clock taps: clk mean arrival by corner (s) $means"
if {![dict exists $means fast] || ![dict exists $means slow]} { error "no clk arrivals at the slow and fast corners" }

set ::tap_block [ord::get_db_block]
set ::tap_dbu [$::tap_block getDbUnitsPerMicron]

# Clock arrival in ps at a pin, midway between early and late, for one clock and corner
proc tap_arrival {pin_name clock corner} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $times $clock $corner]} { return "" }
    return [expr {[dict get $times $clock $corner] * 1e12}]
}

proc tap_update {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

# Mean clk arrival in ps over the registers that launch into an SRAM's inputs
# The fan-in is walked back through combinational cells, at most eight deep.
proc sram_launch_mean {sram corner} {
    set seen {}
    set frontier {}
    foreach iterm [$sram getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] eq "clk"} continue
        if {[$iterm getNet] ne "NULL"} { lappend frontier [$iterm getNet] }
    }
    set clock_pins {}
    for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set inst [$driver getInst]
                if {[dict exists $seen [$inst getName]]} continue
                dict set seen [$inst getName] 1
                set master [$inst getMaster]
                if {[$master isSequential]} {
                    set clock_iterm [$inst findITerm CLK]
                    if {$clock_iterm ne "NULL"} { lappend clock_pins "[$inst getName]/CLK" }
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
                }
            }
        }
        set frontier $next
    }
    set times {}
    foreach pin $clock_pins {
        set time [tap_arrival $pin clk $corner]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} { error "no clk register found in the fan-in of [$sram getName]" }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Ungated tree nets with their fast-corner arrival and driver location
# The walk starts at the clk port and follows buffers only, so it stops at clock gates and registers.
proc tree_nets {} {
    set found {}
    set frontier [list [[$::tap_block findBTerm clk] getNet]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} continue
                set output [$inst findITerm Y]
                set out_net [$output getNet]
                if {$out_net eq "NULL"} continue
                set time [tap_arrival "[$inst getName]/Y" clk fast]
                if {$time eq ""} continue
                lassign [$output getAvgXY] ok x y
                lappend found [list $out_net $time $x $y]
                lappend next $out_net
            }
        }
        set frontier $next
    }
    return $found
}

# Tap each SRAM clock
# Each SRAM gets a BUFx12 of its own, placed halfway between the SRAM's clock pin and an ungated tree
# net that arrives early enough at the fast corner. The net chosen is the latest and nearest one whose
# lead over the launching registers covers the hold margin and the tap's own delay, which is measured
# on each try. The lead costs setup at the slow corner on the SRAM's input paths.
set lead_ps $::env(SRAM_TAP_LEAD_PS)
set tap_master [[ord::get_db] findMaster $::env(SRAM_TAP_BUFFER)]
set ::sram_taps {}
set nets [tree_nets]
puts "Clock taps: [llength $nets] tree nets"
foreach entry $::sram_clock_nets {
    lassign $entry sram_name old_net
    set sram [$::tap_block findInst $sram_name]
    set clock_iterm [$sram findITerm clk]
    set target [sram_launch_mean $sram fast]
    lassign [$clock_iterm getAvgXY] ok pin_x pin_y

    # Create the tap buffer and its net
    set tap [odb::dbInst_create $::tap_block $tap_master "sram_clock_tap_$sram_name"]
    set tap_net [odb::dbNet_create $::tap_block "sram_clock_tap_net_$sram_name"]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    $clock_iterm connect $tap_net

    set tap_delay 15.0
    set placed 0
    for {set try 0} {$try < 5} {incr try} {
        set best ""
        foreach item $nets {
            lassign $item net time x y
            set raw_lead [expr {$target - $time}]
            if {$raw_lead < $lead_ps + $tap_delay} continue
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::tap_dbu)}]
            set score [expr {$raw_lead + 0.5 * $distance}]
            if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $net $x $y $raw_lead] }
        }
        if {$best eq ""} break
        lassign $best score net x y raw_lead
        $tap setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
        $tap setPlacementStatus PLACED
        [$tap findITerm A] connect $net
        tap_update
        set lead [expr {$target - [tap_arrival "$sram_name/clk" clk fast]}]
        puts [format "Clock taps: %s on %s, lead %.1f ps at fast" $sram_name [$net getName] $lead]
        if {$lead >= $lead_ps} {
            set placed 1
            break
        }
        set tap_delay [expr {max($tap_delay, $raw_lead - $lead + 3.0)}]
        [$tap findITerm A] disconnect
    }
    if {!$placed} { error "no tap of $sram_name reached a lead of $lead_ps ps" }
    lappend ::sram_taps $sram_name
}

# Delay lite_clk at its root
# The lite_clk tree has a few hundred sinks and the clk tree 18,000, so lite_clk arrives early. Buffers
# between the port and the tree bring its mean arrival to clk's at the slow corner; both trees are
# buffers and wire, so the balance holds near enough at the fast corner.
proc tree_mean {clock corner} {
    lassign [::clock_arrival::measure $clock] name pins means
    return [expr {[dict get $means $corner] * 1e12}]
}

lassign [[$::tap_block findBTerm lite_clk] getFirstPinLocation] ok root_x root_y
set gap [expr {[tree_mean clk slow] - [tree_mean lite_clk slow]}]
puts [format "Clock taps: lite_clk %.1f ps ahead of clk at slow before delay" $gap]
set count 0
proc add_lite_delay {count x y} {
    insert_buffer -buffer_cell $::env(LITE_DELAY_BUFFER) -net lite_clk -location [list $x $y] \
        -buffer_name lite_clk_delay_$count -net_name lite_clk_delay_net_$count

    # Mark the new net as clock; insert_buffer may add a suffix to the names given
    foreach iterm [[$::tap_block findNet lite_clk] getITerms] {
        if {[$iterm isInputSignal]} { [[[$iterm getInst] findITerm Y] getNet] setSigType CLOCK }
    }
}

# Measure one buffer, then add the rest of the chain at once and trim it by one if that is nearer
set root_um_x [expr {$root_x / double($::tap_dbu) + 3.0}]
set root_um_y [expr {$root_y / double($::tap_dbu)}]
if {$gap > 0} {
    add_lite_delay 0 $root_um_x $root_um_y
    incr count
    tap_update
    set per_buffer [expr {$gap - ([tree_mean clk slow] - [tree_mean lite_clk slow])}]
    set more [expr {max(0, int(round(($gap - $per_buffer) / $per_buffer)))}]
    puts [format "Clock taps: %.1f ps a delay buffer at slow, %d more" $per_buffer $more]
    for {set i 0} {$i < $more && $count < 64} {incr i} {
        add_lite_delay $count [expr {$root_um_x + 0.6 * ($count % 10)}] [expr {$root_um_y + 0.27 * ($count / 10)}]
        incr count
    }
    tap_update
    set gap [expr {[tree_mean clk slow] - [tree_mean lite_clk slow]}]
}

proc report_clock_taps {label} {
    puts "Clock taps ($label):"
    foreach corner {slow fast} {
        puts [format "  %s: clk mean %.1f ps, lite_clk mean %.1f ps" $corner [tree_mean clk $corner] \
            [tree_mean lite_clk $corner]]
    }
    foreach sram_name $::sram_taps {
        set sram [$::tap_block findInst $sram_name]
        foreach corner {slow fast} {
            set lead [expr {[sram_launch_mean $sram $corner] - [tap_arrival "$sram_name/clk" clk $corner]}]
            puts [format "  %s %s: SRAM clock leads its launch registers by %.1f ps" $sram_name $corner $lead]
        }
    }
}

puts "Clock taps: $count lite_clk delay buffers"
report_clock_taps "before the SDC"
