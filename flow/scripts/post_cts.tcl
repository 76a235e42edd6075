# Timing repair against the built tree, with port delays taken from the tree
set ::clock_tree_built 1
read_sdc $::env(NCE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
