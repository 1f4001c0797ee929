# After the clock tree
#
# Port budgets count from the registers' mean clock arrival, which the SDC can give only once the tree
# is built (at_mean_arrival then adds a reference pin). The SDC is therefore read again with
# clock_tree_built set, and the timing repair, at the slow and fast corners, runs after that; the flow's
# own repair before this hook is skipped (SKIP_CTS_REPAIR_TIMING = 1).
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
puts "Post CTS: SDC read again with clock_tree_built, timing repaired"
