source [file join [file dirname [info script]] planned_latency.tcl]

# functional mode with the planned bank latencies
# The flow's detailed placement reads the platform's nominal wire values after the project's, which are
# those of the slow and fast corners, so they are read again to repair on the slow corner's.
source $::env(LAYER_PARASITICS_FILE)
set_planned_latency
# Shift enable is held off, as the functional mode holds it. Its paths into the leading capture registers
# miss by about 0.4 ns, and the repair, which goes by the worst end, would stop short on every stage.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_wns -digits 3
report_tns -digits 3

# The repair keeps the netlist's logic, so that no register copy gains loads and every copy still merges
# back into its register for the equivalence check.
repair_timing -setup -skip_pin_swap -skip_gate_cloning -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns -digits 3
report_tns -digits 3

# The tree builds the plan itself, and the later repairs see shift enable free.
unset_case_analysis [get_ports scan_en]
unset_planned_latency
