source $::env(FLOW_VARIABLES)
set corner $::env(VIEW_CORNER)

# routed layout at this corner only, on the sign-off's extraction
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEW_DATABASE)
read_spef $::env(VIEW_SPEF)
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

puts "block at the $corner corner"
report_wns -digits 3
report_worst_slack -min -digits 3
report_clock_latency -digits 3

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name rebinner $::env(VIEW_LIBERTY)
