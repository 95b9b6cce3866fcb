# Port budgets count from the mean clock arrival once the tree stands, so the mode's constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
