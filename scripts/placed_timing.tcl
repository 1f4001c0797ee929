# Placed timing at the slow corner
#
# env ODB: database; SDC: constraints; REPORT_DIR: output folder; FLOW_HOME: ORFS
# env PLACED: 0 for a netlist without placement (no wire estimate); default 1

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set odb_file $::env(ODB)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Read the slow corner's libraries
foreach flavour {LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib

read_db $odb_file
set ::SIGNOFF_MODE func
read_sdc $::env(SDC)
source $platform/setRC.tcl

# Estimate wires from placement
if {![info exists ::env(PLACED)] || $::env(PLACED)} {
    estimate_parasitics -placement
}

# Report the summary and the worst paths
set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "placed timing: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $wns $tns $hold]
set summary [open $report_dir/summary.txt w]
puts $summary [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f" $wns $tns $hold]
close $summary
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $report_dir/setup_paths.txt
report_tns > $report_dir/tns.txt

# Group the failing endpoints by start and end register, bit and lane indices removed
set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set names {}
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        set name [get_full_name $pin]
        regsub -all {\\?\[[0-9]+\\?\]} $name {} name
        regsub {\$_.*} $name {} name
        lappend names $name
    }
    set key [join $names " -> "]
    set slack [get_property $path slack]
    if {[dict exists $groups $key]} {
        lassign [dict get $groups $key] count worst
        dict set groups $key [list [expr {$count + 1}] [expr {min($worst, $slack)}]]
    } else {
        dict set groups $key [list 1 $slack]
    }
}
set rows {}
dict for {key value} $groups {
    lappend rows [list [lindex $value 1] [lindex $value 0] $key]
}
set group_file [open $report_dir/groups.txt w]
puts $group_file "worst_ps endpoints start -> end"
foreach row [lsort -real -index 0 $rows] {
    puts $group_file [format "%8.1f %5d %s" {*}$row]
}
close $group_file
