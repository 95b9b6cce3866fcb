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

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(VIEW_CELL) $::env(VIEW_LIBERTY)

# The model gives the outline's area, as the abstract does, not the sum of the cells inside it.
set die [[ord::get_db_block] getDieArea]
set area [format %.3f [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]]
set stream [open $::env(VIEW_LIBERTY)]
set text [read $stream]
close $stream
if {[regsub -all {(\n\s*area\s*:\s*)[0-9.eE+-]+;} $text "\\1$area;" text] != 1} {
    error "timing model: expected one area in $::env(VIEW_LIBERTY)"
}
set stream [open $::env(VIEW_LIBERTY) w]
puts -nonewline $stream $text
close $stream
puts "timing model: area $area um2, the outline's"
