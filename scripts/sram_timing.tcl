source $::env(FLOW_VARIABLES)
set corner $::env(SRAM_CORNER)

# routed design at one corner, on the sign-off's extraction
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_def $::env(SRAM_DEF)
read_spef $::env(SRAM_SPEF)
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

puts "whole block at the $corner corner"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# into the SRAMs' address, data and enable pins, and out of their data outputs
set macros [get_cells -filter "is_memory || is_macro"]
set inputs [get_pins -of_objects $macros -filter "direction == input"]
set outputs [get_pins -of_objects $macros -filter "direction == output"]
if {![llength $macros] || ![llength $inputs] || ![llength $outputs]} {
    puts "sram_timing: no SRAM pins found"
    exit 1
}
foreach {title delay selection} [list "setup into the SRAMs" max [list -to $inputs] "hold into the SRAMs" min [list -to $inputs] \
        "setup out of the SRAMs" max [list -through $outputs] "hold out of the SRAMs" min [list -through $outputs]] {
    puts "\n$title, $corner corner"
    report_checks -path_delay $delay {*}$selection -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
    report_checks -path_delay $delay {*}$selection -group_path_count 1 -format full_clock_expanded -digits 3
}
