# Self-test of the checks after global placement
#
# Loads the placed database and runs flow/check_place.tcl five times: once as built, which must pass,
# and once with each fault below, which must fail with the fault named. Exits non-zero otherwise.
#   1. an SDC line whose object query matches nothing
#   2. an unconstrained endpoint (lite_clk deleted, so its registers have no clock)
#   3. an illegal macro (one SRAM moved onto its neighbour)
#   4. an unconnected supply (one cell's VDD pin disconnected)
# env ODB, SDC, OBJECTS_DIR (scratch folder), FLOW_HOME; SLVT_MAX_PCT as in the flow

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach flavour {LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_db $::env(ODB)
set ::SIGNOFF_MODE func
read_sdc $::env(SDC)
source $platform/setRC.tcl
file mkdir $::env(OBJECTS_DIR)
set ::env(FLOW_SDC_FILE) $::env(SDC)
set check_script [file normalize [file join [file dirname [info script]] .. flow check_place.tcl]]
set block [ord::get_db_block]
set results {}

# Runs the check and compares the outcome with the expected one
proc run_check {name expect_failure pattern} {
    global check_script results
    set failed [catch {uplevel #0 [list source $check_script]} message]
    set log [expr {$failed ? $message : "passed"}]
    if {$expect_failure && !$failed} {
        lappend results "FAIL $name: the check passed"
    } elseif {$expect_failure && [lsearch -glob $::failures "*$pattern*"] < 0} {
        lappend results "FAIL $name: the check failed without naming the fault ($pattern)"
    } elseif {!$expect_failure && $failed} {
        lappend results "FAIL $name: the check failed on the design as built: $message"
    } else {
        lappend results "ok   $name"
    }
    puts "selftest $name: $log"
}

# The design as built
run_check "as built" 0 ""

# 1. A query that matches nothing
set bad_sdc $::env(OBJECTS_DIR)/selftest_unmatched.sdc
set source_sdc [open $::env(SDC)]
set bad [open $bad_sdc w]
puts $bad [read $source_sdc]
puts $bad "set_false_path -to \[get_pins no_such_register/D\]"
close $bad
close $source_sdc
set ::env(FLOW_SDC_FILE) $bad_sdc
run_check "unmatched SDC query" 1 "matches nothing"
set ::env(FLOW_SDC_FILE) $::env(SDC)
read_sdc $::env(SDC)

# 2. An unconstrained endpoint
delete_clock [get_clocks lite_clk]
set saved_sdc $::env(FLOW_SDC_FILE)
set reduced_sdc $::env(OBJECTS_DIR)/selftest_no_lite_clk.sdc
write_sdc -no_timestamp $reduced_sdc
set ::env(FLOW_SDC_FILE) $reduced_sdc
run_check "unconstrained endpoint" 1 "check_setup"
set ::env(FLOW_SDC_FILE) $saved_sdc
read_sdc $::env(SDC)

# 3. An illegal macro
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
set moved [lindex $srams 0]
set target [lindex $srams 1]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation {*}[$target getLocation]
run_check "overlapping macro" 1 "overlap"
$moved setLocation $x $y
$moved setPlacementStatus FIRM

# 4. An unconnected supply
set victim ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        set victim $inst
        break
    }
}
set supply_iterm [$victim findITerm VDD]
set supply_net [$supply_iterm getNet]
$supply_iterm disconnect
run_check "unconnected supply" 1 "supply pins are unconnected"
$supply_iterm connect $supply_net

puts "check_place selftest:"
foreach line $results {
    puts "  $line"
}
if {[llength [lsearch -all $results FAIL*]]} {
    error "check_place selftest failed"
}
puts "check_place selftest: every fault was caught and the design as built passed"
