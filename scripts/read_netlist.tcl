source $::env(FLOW_VARIABLES)
set corner $::env(VIEW_CORNER)

# hand-off netlist on its own parasitics, at one corner
if {[llength [info commands read_lef]]} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_CELL)
read_spef $::env(VIEW_SPEF)
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

puts "netlist at the $corner corner"
report_parasitic_annotation
report_wns -digits 3
report_worst_slack -min -digits 3
report_checks -from [get_ports s_axis_tdata*] -path_delay max -format end -digits 3
report_checks -to [get_ports m_axis_tdata*] -path_delay max -format end -digits 3
