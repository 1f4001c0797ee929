# Scan chain order by clock branch
#
# The chains were stitched along bands of the placement, before the clock tree existed, so neighbours
# in a chain can hang on far branches of the tree and their scan paths then need hold buffers. Each
# chain keeps its flops, its first and last flop and its lockup latch; the clk flops between are
# ordered by the leaf net that clocks them, nearest branch next.

set block [ord::get_db_block]
set ::reorder_path_buffers {}

proc reorder_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc reorder_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the scan input or lockup data pin that a net reaches through buffers
proc reorder_next_pin {net} {
    set frontier [list $net]
    set found {}
    while {[llength $frontier]} {
        set next {}
        foreach current $frontier {
            foreach bterm [$current getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
            }
            foreach iterm [$current getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
                    lappend found [list pin $iterm]
                } elseif {[string match BUF* $master] || [string match HB* $master]} {
                    dict set ::reorder_path_buffers [$inst getName] 1
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set frontier $next
    }
    if {[llength $found] != 1} {
        error "scan reorder: [$net getName] reaches [llength $found] scan inputs"
    }
    return [lindex $found 0]
}

# Follow one chain from its scan input to its scan output
proc reorder_trace {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while 1 {
        lassign [reorder_next_pin $net] kind pin
        if {$kind eq "port"} break
        set inst [$pin getInst]
        lappend members $inst
        set output [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]
        set net [[$inst findITerm $output] getNet]
        if {[llength $members] > 100000} { error "scan reorder: chain $chain does not end" }
    }
    return $members
}

# Order flops by leaf net, nearest group next, from the first flop to the last
proc reorder_flops {flops} {
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set groups {}
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set first_group [[[$first findITerm CLK] getNet] getName]
    set last_group [[[$last findITerm CLK] getNet] getName]

    # Walk the groups
    set order {}
    set point [reorder_location $first]
    set remaining [dict keys $groups]
    set current $first_group
    while 1 {
        set members [dict get $groups $current]
        set remaining [lsearch -all -inline -not -exact $remaining $current]
        set pinned {}
        if {$current eq $first_group} { lappend pinned $first }
        set tail ""
        if {$current eq $last_group} { set tail $last }
        foreach inst $pinned { lappend order $inst }
        set loose [lmap inst $members { if {$inst in [list $first $last]} continue; set inst }]
        while {[llength $loose]} {
            set best ""
            foreach inst $loose {
                set distance [reorder_distance $point [reorder_location $inst]]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
            }
            set inst [lindex $best 1]
            lappend order $inst
            set point [reorder_location $inst]
            set loose [lsearch -all -inline -not -exact $loose $inst]
        }
        if {$tail ne ""} {
            lappend order $tail
            break
        }
        set candidates [lsearch -all -inline -not -exact $remaining $last_group]
        if {![llength $candidates]} {
            set current $last_group
            continue
        }
        set best ""
        foreach name $candidates {
            foreach inst [dict get $groups $name] {
                set distance [reorder_distance $point [reorder_location $inst]]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $name] }
            }
        }
        set current [lindex $best 1]
    }
    if {[llength $order] != [llength $flops]} {
        error "scan reorder: [llength $order] flops ordered of [llength $flops]"
    }
    return $order
}

# Reconnect each scan input to the flop before it
proc reorder_link {previous inst} {
    set output [expr {[string match DLL* [[$previous getMaster] getName]] ? "Q" : "QN"}]
    set net [[$previous findITerm $output] getNet]
    set input [$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]]
    if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
    }
}

# Remove the old scan-path buffers left without loads
proc reorder_sweep {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach name [dict keys $::reorder_path_buffers] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            dict unset ::reorder_path_buffers $name
            incr removed
            set again 1
        }
    }
    return $removed
}

set report [open $::env(REPORTS_DIR)/scan_chains_order_cts.tsv w]
puts $report "chain\tposition\tinstance\tleaf_net"
set total_before 0
set total_after 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set members [reorder_trace $chain]

    # Split off the lockup latch and the lite_clk flops after it
    set lockup [lsearch -glob [lmap inst $members { [$inst getMaster] getName }] DLL*]
    set head [expr {$lockup < 0 ? $members : [lrange $members 0 [expr {$lockup - 1}]]}]
    set rest [expr {$lockup < 0 ? {} : [lrange $members $lockup end]}]

    # Count leaf-net changes along the chain before and after
    set changes_before 0
    foreach a [lrange $head 0 end-1] b [lrange $head 1 end] {
        if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} { incr changes_before }
    }
    set ordered [reorder_flops $head]
    set changes_after 0
    foreach a [lrange $ordered 0 end-1] b [lrange $ordered 1 end] {
        if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} { incr changes_after }
    }
    incr total_before $changes_before
    incr total_after $changes_after

    # Relink the chain
    foreach previous [lrange $ordered 0 end-1] inst [lrange $ordered 1 end] {
        reorder_link $previous $inst
    }
    # The lockup latch keeps its own leaf net, since its chain's last clk flop is unchanged
    if {[llength $rest]} {
        reorder_link [lindex $ordered end] [lindex $rest 0]
    }

    set position 0
    foreach inst [concat $ordered $rest] {
        incr position
        set clock [$inst findITerm CLK]
        puts $report "$chain\t$position\t[$inst getName]\t[[$clock getNet] getName]"
    }
    puts [format "Scan reorder: chain %d, %d flops, leaf-net changes %d before, %d after" $chain \
        [llength $ordered] $changes_before $changes_after]
}
close $report
puts "Scan reorder: leaf-net changes $total_before before, $total_after after;\
    [reorder_sweep] buffers left without loads removed"
