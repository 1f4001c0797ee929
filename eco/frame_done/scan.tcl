# Scan of the frame_done ECO's new registers

set here [file dirname [file normalize [info script]]]
source $here/procs.tcl
set_thread_count [eco_setting FRAME_DONE_THREADS 3]
set results $::env(RESULTS_DIR)
set reports $::env(FRAME_DONE_REPORTS)

read_db $results/eco_3_clock.odb
set block [ord::get_db_block]
set new_registers {}
foreach line [eco_read_list $reports/new_registers.tsv] {
    set inst [$block findInst [lindex [split $line \t] 0]]
    if {$inst eq "NULL"} {
        error "new register [lindex [split $line \t] 0] not found"
    }
    lappend new_registers $inst
}
set is_new [dict create]
foreach inst $new_registers {
    dict set is_new [$inst getName] 1
}

# Find the scan input, lockup input or scan output that a net reaches through buffers
proc eco_next_scan_pin {net} {
    set frontier [list $net]
    set found {}
    while {[llength $frontier]} {
        set frontier [lassign $frontier current]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
                lappend found [list pin $iterm]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend frontier [$output getNet]
                    }
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan: [$net getName] reaches [llength $found] scan inputs"
    }
    return [lindex $found 0]
}

# Follow a chain from its scan input: each member with the pin that takes the chain in
proc eco_trace_chain {block chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while 1 {
        lassign [eco_next_scan_pin $net] kind pin
        if {$kind eq "port"} {
            if {[$pin getName] ne "scan_out\[$chain\]"} {
                error "scan: chain $chain ends at [$pin getName]"
            }
            return $members
        }
        set inst [$pin getInst]
        lappend members [list $inst $pin]
        set output [$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]]
        set net [$output getNet]
        if {$net eq "NULL" || [llength $members] > 100000} {
            error "scan: chain $chain breaks after [$inst getName]"
        }
    }
}

proc eco_chain_count {block} {
    set count 0
    while {[$block findBTerm "scan_in\[$count\]"] ne "NULL"} {
        incr count
    }
    return $count
}

proc eco_flops {members} {
    return [llength [lmap member $members {expr {[string match SDFH* [[[lindex $member 0] getMaster] getName]] ? 1 : [continue]}}]]
}

# The part of a chain that a register may join: the clk flops ahead of its lockup latch, or the
# lite_clk flops behind it
proc eco_segment {members domain} {
    set lockup [lsearch -exact [lmap member $members {string match DLL* [[[lindex $member 0] getMaster] getName]}] 1]
    if {$domain eq "lite"} {
        return [expr {$lockup < 0 ? {} : [lrange $members [expr {$lockup + 1}] end]}]
    }
    return [expr {$lockup < 0 ? $members : [lrange $members 0 [expr {$lockup - 1}]]}]
}

# Cheapest place between two neighbours of a segment: {cost index}, index of the later neighbour
proc eco_insertion {segment inst} {
    set place [eco_centre $inst]
    set best {}
    for {set index 1} {$index < [llength $segment]} {incr index} {
        set cost [expr {[eco_distance $place [eco_centre [lindex $segment $index-1 0]]]
                        + [eco_distance $place [eco_centre [lindex $segment $index 0]]]}]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $index]
        }
    }
    return $best
}

proc eco_permutations {items} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set result {}
    foreach item $items {
        foreach rest [eco_permutations [lsearch -all -inline -not -exact $items $item]] {
            lappend result [concat [list $item] $rest]
        }
    }
    return $result
}

# Read the chains as built
set chains [eco_chain_count $block]
set members [dict create]
set lengths [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
    dict set members $chain [eco_trace_chain $block $chain]
    dict set lengths $chain [eco_flops [dict get $members $chain]]
}
set flops_before [::tcl::mathop::+ {*}[dict values $lengths]]
eco_progress "$chains chains, $flops_before flops, lengths [lsort -integer -unique [dict values $lengths]]"

# Sort the new registers by clock domain
set lite_chains {}
dict for {chain list} $members {
    if {[llength [eco_segment $list lite]]} {
        lappend lite_chains $chain
    }
}
proc eco_clock_port {block iterm} {
    while 1 {
        lassign [eco_clock_source $iterm] kind source
        if {$kind ne "gate"} {
            return [list $kind $source]
        }
        set iterm [[$block findInst $source] findITerm CLK]
    }
}
set lite_registers {}
set clk_registers {}
foreach inst $new_registers {
    lassign [eco_clock_port $block [$inst findITerm CLK]] kind source
    if {$kind ne "port"} {
        error "scan: the clock of [$inst getName] does not trace back to a port"
    }
    if {$source eq "lite_clk"} {
        lappend lite_registers $inst
    } else {
        lappend clk_registers $inst
    }
}
if {[llength $lite_registers] && [llength $lite_chains] != 1} {
    error "scan: [llength $lite_chains] chains end on lite_clk flops, where one was expected"
}

# Assign the chains: lite_clk registers to the lite_clk chain, clk registers each to a different one of
# the shortest chains, at the least total distance
set plan {}
foreach inst $lite_registers {
    lappend plan [list $inst [lindex $lite_chains 0] lite]
    dict incr lengths [lindex $lite_chains 0]
}
if {[llength $clk_registers]} {
    set by_length [lsort -integer -index 1 [lmap chain [dict keys $lengths] {list $chain [dict get $lengths $chain]}]]
    set shortest [lmap item [lrange $by_length 0 [expr {[llength $clk_registers] - 1}]] {lindex $item 0}]
    if {[llength $shortest] < [llength $clk_registers]} {
        error "scan: [llength $clk_registers] clk registers for $chains chains"
    }
    set best {}
    set orders [expr {[llength $shortest] <= 6 ? [eco_permutations $shortest] : [list $shortest]}]
    foreach order $orders {
        set cost 0
        foreach inst $clk_registers chain $order {
            incr cost [lindex [eco_insertion [eco_segment [dict get $members $chain] clk] $inst] 0]
        }
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $order]
        }
    }
    foreach inst $clk_registers chain [lindex $best 1] {
        lappend plan [list $inst $chain clk]
    }
}

# Connect scan enable from the nearest flop's scan-enable net
proc eco_from_scan_en {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "scan_en"}]
        }
        set driver [eco_output_iterm $net]
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[lindex [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    }
    return 0
}
set enables {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $is_new [$inst getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} {
        lappend enables [list [eco_centre $inst] $net]
    }
}
set touched {}
set file [open $reports/scan.tsv w]
puts $file "register\tchain\tafter\tbefore\tdetour_um\tscan_enable_net\tnearest_enable_um"
foreach item $plan {
    lassign $item inst chain domain
    set place [eco_centre $inst]
    set nearest {}
    foreach enable $enables {
        set distance [eco_distance $place [lindex $enable 0]]
        if {![llength $nearest] || $distance < [lindex $nearest 0]} {
            set nearest [list $distance [lindex $enable 1]]
        }
    }
    set enable_net [lindex $nearest 1]
    if {![eco_from_scan_en $enable_net]} {
        error "scan: [$enable_net getName] does not come from scan_en through buffers"
    }
    [$inst findITerm SE] connect $enable_net
    lappend touched [$enable_net getName]

    # Put the register between the two neighbours of its segment nearest to it
    set segment [eco_segment [eco_trace_chain $block $chain] $domain]
    if {[llength $segment] < 2} {
        error "scan: chain $chain has no $domain segment to join"
    }
    lassign [eco_insertion $segment $inst] cost index
    lassign [lindex $segment $index-1] previous
    lassign [lindex $segment $index] next next_pin
    set feed [$next_pin getNet]
    $next_pin disconnect
    [$inst findITerm SI] connect $feed
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    }
    $next_pin connect [$output getNet]
    lappend touched [$feed getName] [[$output getNet] getName]
    set detour [expr {$cost - [eco_distance [eco_centre $previous] [eco_centre $next]]}]
    puts $file "[$inst getName]\t$chain\t[$previous getName]\t[$next getName]\t[eco_um $detour]\t[$enable_net getName]\t[eco_um [lindex $nearest 0]]"
    eco_progress "[$inst getName] into chain $chain between [$previous getName] and [$next getName], SE on [$enable_net getName]"
}
close $file
eco_touched scan $touched

# Trace the chains again and write them in the flow's format
set table [open $reports/scan_chains.tsv w]
puts $table "chain\tscan_in\tscan_out\tflops\tlite_clk_flops\tlockup\tinverting"
set order [open $reports/scan_chains_order.tsv w]
puts $order "chain\tposition\tinstance\tinversions_to_scan_out"
set total 0
set seen [dict create]
set final_lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set list [eco_trace_chain $block $chain]
    set length [eco_flops $list]
    lappend final_lengths $length
    incr total $length
    set lockup [lsearch -inline [lmap member $list {[lindex $member 0] getName}] scan_lockup_*]
    set position 0
    foreach member $list {
        set inst [lindex $member 0]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        incr position
        dict set seen [$inst getName] $chain
        puts $order "$chain\t$position\t[$inst getName]\t[expr {$length - $position + 1}]"
    }
    puts $table "$chain\tscan_in\[$chain\]\tscan_out\[$chain\]\t$length\t[llength [eco_segment $list lite]]\t[expr {$lockup eq "" ? "-" : $lockup}]\t[expr {$length % 2 ? "yes" : "no"}]"
}
close $table
close $order
foreach item $plan {
    lassign $item inst chain
    if {![dict exists $seen [$inst getName]] || [dict get $seen [$inst getName]] != $chain} {
        error "scan: [$inst getName] is not in chain $chain after the change"
    }
}
if {$total != $flops_before + [llength $new_registers]} {
    error "scan: $total flops in the chains, expected $flops_before + [llength $new_registers]"
}
eco_progress "$chains chains, $total flops, lengths [lsort -integer -unique $final_lengths]"

eco_finish_step $block $results/eco_4_scan.odb [list registers_stitched [llength $plan] chain_flops $total \
    chain_lengths [join [lsort -integer -unique $final_lengths] /]]
