source $::env(FLOW_VARIABLES)
set limit 2.0

# placed or routed design, slow corner, functional mode
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
read_def $::env(STAGE_DEF)

# routed: the sign-off's extraction at the slow corner; placed: estimates on the same max RC
if {[info exists ::env(STAGE_SPEF)]} {
    read_spef $::env(STAGE_SPEF)
    set ::clock_tree_built 1
} else {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
}
unset -nocomplain ::env(FLOW_SCAN_FREE)
read_sdc $::env(MODE_SDC)
if {[info exists ::env(STAGE_SPEF)]} {
    set_propagated_clock [all_clocks]
} else {
    source [file join [file dirname [info script]] .. flow planned_latency.tcl]
    set_planned_latency
}

report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3

# The limit holds on the routed layout. Placed, the banks' clock plan stands only as planned latencies
# and the tree's spread is not known, so unused time is reported there without failing.

# Endpoints: data pins of stageN_* registers in each lane and of stage4_word in each bank. Stage 3 ends
# at the SRAMs, so their address, data and enable pins count with it.
set endpoints {}
foreach pin [get_pins -of_objects [get_cells -filter "is_memory || is_macro"] -filter "direction == input"] {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[regexp {u_bank[_\[](\d+)} $name -> bank] && [regexp {/A_(ADDR|DIN|BM|MEN|WEN|REN)} $name]} {
        dict lappend endpoints [list 3 "bank $bank"] $pin
    }
}
foreach register [all_registers -edge_triggered -cells] {
    set name [string map {\\ {}} [get_full_name $register]]
    set levels [split [regsub -all {\[[^\]]*\]} $name {}] .]
    set leaf [lindex $levels end]

    # A register inside a stage's instance, such as the middle register of a linear step, ends that stage.
    set stage ""
    foreach level [lreverse $levels] {
        if {[regexp {^stage([1-7])_} $level -> stage]} {
            break
        }
    }
    if {[regexp {u_lane[_\[](\d+)} $name -> lane] && $stage ne "" && $stage != 4} {
        set unit "lane $lane"
    } elseif {[regexp {u_bank[_\[](\d+)} $name -> bank] && [string match stage4_word* $leaf]} {
        set stage 4
        set unit "bank $bank"
    } else {
        continue
    }
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            dict lappend endpoints [list $stage $unit] $pin
        }
    }
}

# worst setup path into each stage and each of its units
set failures 0
puts [format "\n%-5s %-8s %9s %9s  %s" stage unit endpoints slack "worst path"]
foreach stage {1 2 3 4 5 6 7} {
    set units [lsort -dictionary [lmap key [dict keys $endpoints] {expr {[lindex $key 0] == $stage ? [lindex $key 1] : [continue]}}]]
    set worst ""
    set untimed 0
    foreach unit $units {
        set pins [dict get $endpoints [list $stage $unit]]
        set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
            puts [format "%-5s %-8s %9d %9s  %s" $stage $unit [llength $pins] - "no constrained path"]
            incr untimed
            continue
        }
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts [format "%-5s %-8s %9d %9.3f  %s -> %s" $stage $unit [llength $pins] $slack $start $end]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq "" || $untimed} {
        puts [format "%-5s %-8s %9s %9s  FAIL no registers or paths left untimed" $stage all "" -]
        incr failures
    } elseif {$worst > $limit && [info exists ::env(STAGE_SPEF)]} {
        puts [format "%-5s %-8s %9s %9.3f  FAIL more than %.1f ns unused" $stage all "" $worst $limit]
        incr failures
    } elseif {$worst > $limit} {
        puts [format "%-5s %-8s %9s %9.3f  more than %.1f ns unused before the clock tree" $stage all "" $worst $limit]
    } else {
        puts [format "%-5s %-8s %9s %9.3f" $stage all "" $worst]
    }
}

if {$failures} {
    puts "stage_slack: $failures stages leave more than $limit ns unused or could not be timed"
    exit 1
}
puts "stage_slack: every stage within $limit ns of full"
