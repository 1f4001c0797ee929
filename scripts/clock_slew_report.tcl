# Clock-pin slew by driving net, for finding the clock nets that break a slew limit
#
# Run with: openroad -exit -no_init scripts/clock_slew_report.tcl
# env ODB, SPEF, SDC, CORNER (SS, TT or FF, default TT), LIMIT_PS (default 60), FLOW_HOME
# Prints each clock net that drives a register or macro clock pin above the limit: its driver, its
# sink count, the half-perimeter of its cells, and its worst and mean sink slew.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "TT"}]
set limit [expr {[info exists ::env(LIMIT_PS)] ? $::env(LIMIT_PS) : 60}]

foreach flavour {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour $corner]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(SDC)

# Half-perimeter of a net's pins in um
proc wire_length {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

set by_net [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set slew [expr {[get_property $pin slew_max_rise] }]
    set net [get_nets -of_objects $pin]
    dict lappend by_net [get_full_name $net] $slew
}
foreach pin [get_pins -hierarchical */clk] {
    set slew [get_property $pin slew_max_rise]
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $slew
}

set over 0
set rows {}
dict for {name slews} $by_net {
    set worst [tcl::mathfunc::max {*}$slews]
    if {$worst <= $limit} continue
    incr over [llength [lmap s $slews { if {$s > $limit} { set s } else continue }]]
    set net [[ord::get_db_block] findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
        }
    }
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$slews]] / [llength $slews]}]
    lappend rows [list $worst $name $driver [llength [$net getITerms]] [wire_length $net] $mean]
}
puts "clock nets with a sink slew over $limit ps at $corner: [llength $rows], $over sinks over"
puts [format "%-9s %-9s %-6s %-9s %-40s %s" worst_ps mean_ps pins hpwl_um net driver]
foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row worst name driver pins length mean
    puts [format "%-9.1f %-9.1f %-6d %-9.1f %-40s %s" $worst $mean $pins $length $name $driver]
}
