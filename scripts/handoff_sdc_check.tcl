# Hand-off constraints on the final netlist
#
# env NETLIST, SPEF, SDC (a hand-off constraints file), FLOW_HOME; SPEF may be empty for a trial before routing

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the slow corner alone
foreach flavour {LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib

read_verilog $::env(NETLIST)
link_design whitchurch_hdr
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    puts "Hand-off constraints: no parasitics read"
}

# Read the file as a user of the views would, with nothing set first
puts "Hand-off constraints: reading $::env(SDC)"
read_sdc $::env(SDC)

# Require propagated clocks and budgets from the mean arrival
set failures 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set propagated [$clock is_propagated]
    set mean [mean_clock_arrival $name]
    puts [format "  %-9s propagated %d, mean arrival %.1f ps" $name $propagated $mean]
    if {!$propagated || $mean <= 0.0} {
        puts "  FAIL: $name is not propagated, so its port budgets count from the ideal edge"
        incr failures
    }
}

# Show one budgeted input of each clock against its reference
report_checks -path_delay max -from [get_ports s_axis_tvalid] -format full_clock_expanded -digits 1
report_checks -path_delay max -from [get_ports s_axil_awvalid] -format full_clock_expanded -digits 1

if {$failures} {
    puts "Hand-off constraints: FAIL ($failures clocks)"
    exit 1
}
puts "Hand-off constraints: pass"
