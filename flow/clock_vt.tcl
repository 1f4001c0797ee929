# Vt balance of the ungated clk subtree on the routed database
#
# Run by 'make clock-vt' through the flow's 'run' target, between the ECO route and finishing. It reads
# 5_5_eco_route.odb and writes 5_6_clock_vt.odb and 5_route.odb, which finishing reads.
#
# Sign-off counts each port register's clock arrival from the mean arrival of all the clock's registers
# ('signoff help timing': port budgets count from the mean clock arrival at the registers), within 50 ps
# at every corner. The tree builder gives the ungated registers a subtree of their own (net clk_regs),
# which reaches them about 40 ps after the gated subtrees that hold nearly all registers, and most port
# registers (u_stream_in, u_control, u_stream_out.port_valid) sit on it. In run 20 this put 25 port
# registers up to 61.6 ps after the mean at SS (TT 43.0, FF 33.0 ps), while the earliest port register
# lay 26.7 ps before it.
#
# The stage measures that spread at the slow corner on the extracted route, as sign-off does. Over the
# limit, it swaps each LVT buffer that clocks only ungated registers (and dummy loads) for its SLVT twin,
# which has the same outline and pins, so no wire changes and nothing is routed again. It keeps the
# swap only if the spread falls and setup and hold stay met at both corners; otherwise it puts the
# buffers back. On run 20's final database with sign-off's parasitics, a scratch session swapped 23
# buffers: port registers 61.6 -> 40.5 ps at SS, 43.1 -> 30.9 ps at TT, 33.0 -> 26.6 ps at FF; setup
# +0.38 ps at SS unchanged; hold at SS, TT, FF +6.69, +5.67, +4.18 ps (from +6.69, +5.68, +4.74).
#
# env CLOCK_VT_PORT_SKEW_PS (ps at the slow corner, default 40): the spread above which the swap is made

set_thread_count 6
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(RESULTS_DIR)
set limit_ps [expr {[info exists ::env(CLOCK_VT_PORT_SKEW_PS)] ? $::env(CLOCK_VT_PORT_SKEW_PS) : 40}]

read_db $results/5_5_eco_route.odb
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract in a session of its own (flow/eco_extract.tcl), then read the SDC for the built tree
set ::env(ECO_EXTRACT_ODB) $results/5_5_eco_route.odb
set ::env(ECO_EXTRACT_SPEF) $results/5_6_clock_vt_before.spef
exec openroad -no_init -exit [file join [file dirname [info script]] eco_extract.tcl] >@ stdout 2>@ stderr
foreach corner {slow fast} {
    read_spef -corner $corner $results/5_6_clock_vt_before.spef
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] tree_report.tcl]

set gated [tree_gated_pins]
set ports [tree_port_pins]
# Clock pins that clk reaches; the lite_clk tree is left alone, since its balance against clk at the
# crossing registers is held to 30 ps
set clk_pins [dict create]
foreach pin [dict keys [dict get [::clock_arrival::latencies] clk]] {
    dict set clk_pins [string map {\\ ""} [sta::get_full_name $pin]] 1
}

# Spread of the clk port registers about the mean of all clk registers at the slow corner, in ps
proc vt_spread {} {
    set all {}
    set port {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        if {![dict exists $corners slow]} continue
        set time [expr {[dict get $corners slow] * 1e12}]
        lappend all $time
        set name [string map {\\ ""} [sta::get_full_name $pin]]
        if {[dict exists $::ports $name]} { lappend port [list $time $name] }
    }
    if {![llength $all] || ![llength $port]} {
        error "clock Vt: no clk register or no clk port register found"
    }
    set mean [expr {[tcl::mathop::+ 0.0 {*}$all] / [llength $all]}]
    set worst 0.0
    set worst_name ""
    set over 0
    foreach item $port {
        set offset [expr {abs([lindex $item 0] - $mean)}]
        if {$offset > 50} { incr over }
        if {$offset > $worst} {
            set worst $offset
            set worst_name [lindex $item 1]
        }
    }
    return [list $mean $worst $worst_name $over [llength $all] [llength $port]]
}

proc vt_report {label} {
    lassign [vt_spread] mean worst name over registers port_registers
    puts [format "Clock Vt %s: clk mean %.1f ps over %d registers; %d port registers, farthest %.1f ps (%s), %d over 50 ps;\
        setup %.2f ps, hold %.2f ps" $label $mean $registers $port_registers $worst $name $over \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
    return $worst
}

# Buffers that clock only ungated registers, found from the registers up
# A sink counts when it is the clock pin of an ungated clk register (not a clock gate, not a macro), the
# input of a buffer already found, or a dummy load (an inverter whose output drives nothing).
proc vt_sink_kind {iterm found} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $found [$inst getName]]} { return found }
    if {[string match INV* $name] || [string match CKINV* $name]} {
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal]} {
                set net [$other getNet]
                if {$net eq "NULL"} { return dummy }
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} { return other }
                }
                return dummy
            }
        }
        return dummy
    }
    if {[$master isBlock] || [string match ICG* $name]} { return other }
    if {[[$iterm getMTerm] getName] ne "CLK"} { return other }
    set pin [string map {\\ ""} "[$inst getName]/CLK"]
    if {[dict exists $::gated $pin] || ![dict exists $::clk_pins $pin]} { return other }
    return register
}

proc vt_ungated_buffers {} {
    set block [ord::get_db_block]
    set candidates {}
    foreach inst [$block getInsts] {
        if {[string match BUFx*_ASAP7_75t_L [[$inst getMaster] getName]]} { lappend candidates $inst }
    }
    set found [dict create]
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst $candidates {
            if {[dict exists $found [$inst getName]]} continue
            set net NULL
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
            }
            if {$net eq "NULL"} continue
            set useful 0
            set ok 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set kind [vt_sink_kind $iterm $found]
                if {$kind eq "other"} { set ok 0; break }
                if {$kind in {register found}} { set useful 1 }
            }
            if {$ok && $useful} {
                dict set found [$inst getName] $inst
                set changed 1
            }
        }
    }
    return [dict values $found]
}

set before [vt_report "before"]
if {$before <= $limit_ps} {
    puts [format "Clock Vt: %.1f ps is within %s ps, the database goes on unchanged" $before $limit_ps]
} else {
    set db [ord::get_db]
    set swapped {}
    foreach inst [vt_ungated_buffers] {
        set old [$inst getMaster]
        set new [$db findMaster [string map {_ASAP7_75t_L _ASAP7_75t_SL} [$old getName]]]
        if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
            error "clock Vt: no SLVT twin of [$old getName] with the same outline"
        }
        replace_cell [get_cells [$inst getName]] [$new getName]
        lappend swapped [list [$inst getName] [$old getName]]
    }
    puts "Clock Vt: [llength $swapped] buffers swapped to SLVT: [lmap item $swapped {lindex $item 0}]"
    set after [vt_report "after"]
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    if {$after < $before && $setup >= 0 && $hold >= 0} {
        puts "Clock Vt: swap kept"
    } else {
        foreach item $swapped {
            replace_cell [get_cells [lindex $item 0]] [lindex $item 1]
        }
        vt_report "put back"
        puts "Clock Vt: swap put back (the spread did not fall, or setup or hold failed)"
    }
}

write_db $results/5_6_clock_vt.odb
file copy -force $results/5_6_clock_vt.odb $results/5_route.odb
puts "Clock Vt: $results/5_6_clock_vt.odb written, and copied to 5_route.odb"
