source $::env(FLOW_VARIABLES)
set corner $::env(SKEW_CORNER)

# routed design at one corner, on the sign-off's extraction
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_def $::env(SKEW_DEF)
read_spef $::env(SKEW_SPEF)
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# clock arrival at every flop and SRAM clock pin, early and late; the banks' capture registers apart
set groups {}
set missing 0
proc arrivals {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        incr ::missing
        return {}
    }
    list [get_full_name $pin] $early $late
}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
        continue
    }
    set entry [arrivals $pin]
    if {![llength $entry]} {
        continue
    }
    if {[regexp {(?:^|\.)u_bank_(\d+)\.stage4_word} $cell -> bank]} {
        dict lappend groups "capture $bank" $entry
    } else {
        dict lappend groups flops $entry
    }
}
foreach pin [get_pins -of_objects [get_cells -filter "is_memory || is_macro"] -filter "direction == input"] {
    if {[sta::is_clock $pin] && [regexp {(?:^|\.)u_bank_(\d+)\.u_sram/} [get_full_name $pin] -> bank]} {
        set entry [arrivals $pin]
        if {[llength $entry]} {
            dict lappend groups "sram $bank" $entry
        }
    }
}
if {$missing} {
    puts "clock_skew: FAIL $missing clock pins without a propagated arrival"
    exit 1
}
if {![dict exists $groups flops]} {
    puts "clock_skew: FAIL no flops with a clock arrival"
    exit 1
}

# A sink's arrival is the mean of its early and late arrivals, which takes out the derates of on-chip
# variation that timing applies on its own; the early-to-late extremes are printed beside it.
proc summary {entries} {
    set arrivals [lmap entry $entries {expr {([lindex $entry 1] + [lindex $entry 2]) / 2}}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    list $low $mean $high
}

proc extremes {entries} {
    list [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]] [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 2}]]
}

# the plan: one tree for the flops within the spread limit; each bank's capture registers ahead of the
# flops' mean by the planned lead at the slow corner, and ahead of it at the fast one; each SRAM clock
# ahead of its capture registers
# The bank taps are chosen on placement estimates, which came within 0.2 ns of the routed arrivals.
set limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]
set lead $::env(BANK_CLOCK_LEAD)
set tolerance 0.25
set failures 0
lassign [summary [dict get $groups flops]] low flop_mean high
lassign [extremes [dict get $groups flops]] earliest latest
puts "clock insertion at the $corner corner, ns"
puts [format "flops' early-to-late extremes %.3f to %.3f ns (%.3f ns)" $earliest $latest [expr {$latest - $earliest}]]
puts [format "%-10s %6s %9s %9s %9s %9s %9s  %s" sinks count earliest mean latest spread lead plan]
puts [format "%-10s %6d %9.3f %9.3f %9.3f %9.3f %9s  spread within %.3f" flops [llength [dict get $groups flops]] \
    $low $flop_mean $high [expr {$high - $low}] - $limit]
if {$high - $low > $limit} {
    puts [format "clock_skew: FAIL the flops' arrivals spread over %.3f ns, more than %.3f ns" [expr {$high - $low}] $limit]
    incr failures
}
set banks [lsort -integer -unique [lmap key [dict keys $groups] {
    if {[regexp {^(capture|sram) (\d+)$} $key -> kind bank]} {set bank} else continue
}]]
if {![llength $banks]} {
    puts "clock_skew: FAIL no bank clock arrivals"
    exit 1
}
foreach bank $banks {
    foreach kind {capture sram} {
        if {![dict exists $groups "$kind $bank"]} {
            puts "clock_skew: FAIL bank $bank has no $kind clock arrival"
            incr failures
            continue
        }
        lassign [summary [dict get $groups "$kind $bank"]] low mean high
        dict set means $kind $bank $mean
        set ahead [expr {$flop_mean - $mean}]
        if {$kind eq "capture"} {
            if {$corner eq "slow"} {
                set plan [format "lead %.3f +- %.3f" $lead $tolerance]
                set met [expr {abs($ahead - $lead) <= $tolerance}]
            } else {
                set plan "ahead of the flops"
                set met [expr {$ahead > 0}]
            }
        } else {
            set plan "ahead of its capture registers"
            set met [expr {[dict exists $means capture $bank] && $mean < [dict get $means capture $bank]}]
        }
        puts [format "%-10s %6d %9.3f %9.3f %9.3f %9.3f %9.3f  %s%s" "$kind $bank" [llength [dict get $groups "$kind $bank"]] \
            $low $mean $high [expr {$high - $low}] $ahead $plan [expr {$met ? "" : "  FAIL"}]]
        if {!$met} {
            incr failures
        }
    }
}
if {$failures} {
    puts "clock_skew: FAIL $failures branches off the plan"
    exit 1
}
puts "clock_skew: every branch on the plan"

# skew between registers joined by a path
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
report_clock_latency -digits 3
