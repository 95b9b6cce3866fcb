source $::env(FLOW_VARIABLES)
set corner $::env(SKEW_CORNER)

# routed design at one corner, on extracted wires
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_def $::env(SKEW_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
close [file tempfile spef .spef]
write_spef $spef
read_spef $spef
file delete $spef
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# clock arrival at the clock pin of every flop and SRAM, early and late
set macros [get_cells -filter "is_memory || is_macro"]
set macro_names [lmap macro $macros {get_full_name $macro}]
set pins [dict create flops [all_registers -edge_triggered -clock_pins] srams {}]
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
        dict lappend pins srams $pin
    }
}
set groups {}
set missing 0
dict for {group list} $pins {
    foreach pin $list {
        if {$group eq "flops" && [get_full_name [get_cells -of_objects $pin]] in $macro_names} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
            incr missing
            continue
        }
        dict lappend groups $group [list [get_full_name $pin] $early $late]
    }
}

puts "clock insertion at the $corner corner, ns"
puts [format "%-6s %6s %9s %9s %9s %9s" sinks count earliest mean latest spread]
foreach group {flops srams} {
    if {![dict exists $groups $group]} {
        puts "clock_skew: no $group with a clock arrival"
        exit 1
    }
    set entries [dict get $groups $group]
    set low [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
    set high [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 2}]]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {expr {([lindex $entry 1] + [lindex $entry 2]) / 2}}]] / [llength $entries]}]
    dict set means $group $mean
    puts [format "%-6s %6d %9.3f %9.3f %9.3f %9.3f" $group [llength $entries] $low $mean $high [expr {$high - $low}]]
}
if {$missing} {
    puts "clock_skew: $missing clock pins without a propagated arrival"
    exit 1
}

# SRAM clocks against the mean of the flops, which they are balanced with
set mean [dict get $means flops]
foreach entry [lsort -index 0 [dict get $groups srams]] {
    lassign $entry pin early late
    puts [format "  %-36s %8.3f %8.3f  %+.3f from the flops' mean" $pin $early $late [expr {($early + $late) / 2 - $mean}]]
}

# spread of the tree over every flop and SRAM clock pin, against the project's limit
set limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]
set sinks [concat [dict get $groups flops] [dict get $groups srams]]
set earliest [tcl::mathfunc::min {*}[lmap entry $sinks {lindex $entry 1}]]
set latest [tcl::mathfunc::max {*}[lmap entry $sinks {lindex $entry 2}]]
set spread [expr {$latest - $earliest}]
if {$spread > $limit} {
    puts [format "clock_skew: FAIL the arrivals spread over %.3f ns, more than %.3f ns" $spread $limit]
    exit 1
}
puts [format "clock_skew: the arrivals spread over %.3f ns, within %.3f ns" $spread $limit]

# skew between registers joined by a path
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
report_clock_latency -digits 3
