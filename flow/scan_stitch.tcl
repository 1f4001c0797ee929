# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set buffer_master [$db findMaster $::env(SCAN_BUFFER_CELL)]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_iterm_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Trace a clock pin through gates and buffers to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [output_iterm $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
            set net [[input_iterm $inst] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc add_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc move_input {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Collect the scan flops by clock domain
set clk_flops {}
set lite_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq "lite_clk" || [string match u_regs.* [$inst getName]]} {
        lappend lite_flops $inst
    } elseif {$port eq "clk"} {
        lappend clk_flops $inst
    } else {
        utl::error FLW 930 "[$inst getName] is clocked from '$port', neither clk nor lite_clk"
    }
}

# Order each domain along a snake of horizontal bands
# Four bands for each chain keep a chain within a strip about a sixteenth of the core high.
set core [$block getCoreArea]
set band_height [expr {max(1, ([$core yMax] - [$core yMin]) / (4 * $chain_count))}]
proc snake {flops core band_height} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {($y - [$core yMin]) / $band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}
set order [concat [snake $clk_flops $core $band_height] [snake $lite_flops $core $band_height]]
set clk_count [llength $clk_flops]

# Split into chains whose lengths differ by at most one
set total [llength $order]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set report [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $report "chain\tscan_in\tscan_out\tflops\tlite_clk_flops\tlockup\tinverting"
set order_report [open $::env(REPORTS_DIR)/scan_chains_order.tsv w]
puts $order_report "chain\tposition\tinstance\tinversions_to_scan_out"
set start 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]

    # Take the chain in from scan_in through a port buffer
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$in_port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in_${chain}_port"]
        $in_port connect $port_net
    }
    set loads [$port_net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set previous [[output_iterm_of [[lindex $loads 0] getInst]] getNet]
    } else {
        lassign [[lindex $members 0] getLocation] x y
        set buffer [add_cell $buffer_master "scan_in_${chain}_buffer" $x $y]
        [input_iterm $buffer] connect $port_net
        set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
        [$buffer findITerm Y] connect $previous
    }

    # Link the flops, with a lockup latch where the chain passes from clk to lite_clk
    set lockup ""
    set position 0
    foreach inst $members {
        set index [expr {$start + $position}]
        if {$index == $clk_count && $position > 0} {
            set last_clk [lindex $order [expr {$index - 1}]]
            lassign [$inst getLocation] x y
            set lockup [add_cell $lockup_master "scan_lockup_$chain" $x $y]
            [$lockup findITerm D] connect $previous
            [$lockup findITerm CLK] connect [[$last_clk findITerm CLK] getNet]
            set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$lockup findITerm Q] connect $previous
        }
        move_input [$inst findITerm SI] $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        }
        set previous [$output getNet]
        incr position
        puts $order_report "$chain\t$position\t[$inst getName]\t[expr {$length - $position + 1}]"
    }

    # Drive scan_out through a port buffer
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$out_port getNet]
    set driver [output_iterm $port_net]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        move_input [input_iterm [$driver getInst]] $previous
    } else {
        if {$driver ne ""} {
            $driver disconnect
        }
        lassign [[lindex $members end] getLocation] x y
        set buffer [add_cell $buffer_master "scan_out_${chain}_buffer" $x $y]
        [input_iterm $buffer] connect $previous
        [$buffer findITerm Y] connect $port_net
    }

    set lite_in_chain [expr {max(0, $start + $length - max($start, $clk_count))}]
    set inverting [expr {$length % 2 ? "yes" : "no"}]
    set lockup_name [expr {$lockup eq "" ? "-" : [$lockup getName]}]
    puts $report "$chain\tscan_in\[$chain\]\tscan_out\[$chain\]\t$length\t$lite_in_chain\t$lockup_name\t$inverting"
    set start [expr {$start + $length}]
}
close $report
close $order_report

# Remove ties and nets left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[output_iterm_of $inst] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

global_connect
puts "Scan stitch: $total flops ($clk_count on clk) in $chain_count chains of $base to [expr {$base + ($extra ? 1 : 0)}]"
