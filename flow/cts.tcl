# Port budgets count from the mean clock arrival once the tree stands, so the mode's constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# bank branches ahead of the tree, then the budgets again from the new arrivals
source [file join [file dirname [info script]] bank_clocks.tcl]
read_sdc $::env(MODE_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
