source $::env(FLOW_VARIABLES)
set corner $::env(TIMING_CORNER)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(TIMING_LAYOUT)
read_spef $::env(TIMING_SPEF)

unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# worst setup and hold through each net that the change added or rewired
set stream [open $::env(ECO_NETS)]
set names [split [string trim [read $stream]] \n]
close $stream
foreach name $names {
    set net [get_nets -quiet $name]
    if {![llength $net] || [string match spare_*_low_* $name]} {
        continue
    }
    set row [list $name]
    foreach kind {max min} {
        set path [lindex [find_timing_paths -through $net -path_delay $kind] 0]
        if {$path eq ""} {
            lappend row - - -
            continue
        }
        lappend row [format %.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]
    }
    puts "path [join $row \t]"
}
report_checks -through [get_nets eco1_write_selected_n] -path_delay max -fields {slew cap fanout} -digits 3
report_checks -through [get_nets eco1_write_selected_n] -path_delay min -fields {slew cap fanout} -digits 3
