# Hand-off timing view and abstract
#
# env ODB, SPEF, SDC, CORNER (SS, TT or FF), OUT, FLOW_HOME; LEF=1 also writes the abstract

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out

# Read one corner's libraries
# Each corner is written in a session of its own, since with several corners loaded the fast view
# takes the slow clock-to-output.
foreach flavour {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour $corner]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib

# Load the routed block
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(SDC)

# Drop the clock ports' driving cell
# write_timing_model counts it into every arc, and the top's own tree drives the pins.
set_drive 0 [get_ports {clk lite_clk}]

write_timing_model -library_name whitchurch_hdr_$corner $out/whitchurch_hdr_$corner.lib
puts "Hand-off: $out/whitchurch_hdr_$corner.lib written"

if {[info exists ::env(LEF)] && $::env(LEF)} {
    write_abstract_lef -bloat_occupied_layers $out/whitchurch_hdr.lef
    puts "Hand-off: $out/whitchurch_hdr.lef written"
}
