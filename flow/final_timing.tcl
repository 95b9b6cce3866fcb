source $::env(FLOW_VARIABLES)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set out $::env(TIMING_OUT)
file mkdir $out

foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
if {[file extension $::env(TIMING_LAYOUT)] eq ".odb"} {
    read_db $::env(TIMING_LAYOUT)
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $::env(TIMING_LAYOUT)
}

read_spef $::env(TIMING_SPEF)

# the mode's constraints behind the built tree
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# worst endpoints, one path each
proc endpoint_slacks {kind file count} {
    set stream [open $file w]
    foreach path [find_timing_paths -path_delay $kind -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        puts $stream [format "%.4f\t%s\t%s" [get_property $path slack] \
            [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
    close $stream
}
endpoint_slacks max $out/setup.tsv 200
endpoint_slacks min $out/hold.tsv 200
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/hold.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
