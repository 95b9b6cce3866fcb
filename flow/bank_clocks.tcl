# Each bank's SRAM clock and capture gate hang on a buffer of their own, tapped from the tree so that the
# capture registers lead the other registers by BANK_CLOCK_LEAD at the slow corner. Stage 5 gains that
# time from stage 3, which has more than it needs; the SRAM clock rides with the gate and leads further,
# which stage 4 also gains.
set lead $::env(BANK_CLOCK_LEAD)
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(BANK_CLOCK_BUFFER)]

proc pin_of {iterm} {
    get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc late_arrival {iterm} {
    get_property [pin_of $iterm] arrival_max_rise
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc capture_clock_pins {scope} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "${scope}stage4_word*" [$inst getName]] && [set pin [$inst findITerm CLK]] ne "NULL"} {
            lappend pins $pin
        }
    }
    return $pins
}

proc loads {net} {
    llength [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
}

# flops' mean arrival, capture registers aside
# A bank's cells share the scope of its SRAM, which the derivative's top puts below its core instance.
set scopes {}
foreach inst [$block getInsts] {
    if {[regexp {^((?:.*\.)?u_bank_(\d+)\.)u_sram$} [$inst getName] -> scope bank]} {
        dict set scopes $bank $scope
    }
}
set banks [lsort -integer [dict keys $scopes]]
set capture_names {}
foreach bank $banks {
    foreach iterm [capture_clock_pins [dict get $scopes $bank]] {
        dict set capture_names [[$iterm getInst] getName] 1
    }
}
estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [dict exists $capture_names [get_full_name $cell]]} {
        continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
}
set flop_mean [mean $arrivals]
puts [format "bank clocks: %d flops from %.3f to %.3f ns, mean %.3f ns, capture registers aimed %.3f ns ahead" \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $flop_mean $lead]

foreach bank $banks {
    set scope [dict get $scopes $bank]
    set gate [$block findInst "${scope}u_capture_gate.u_cell"]
    set sram [$block findInst "${scope}u_sram"]
    set gate_clock [$gate findITerm CLK]
    set sram_clock [$sram findITerm A_CLK]
    set captures [capture_clock_pins $scope]
    set capture_before [mean [lmap iterm $captures {late_arrival $iterm}]]
    set behind [expr {$capture_before - [late_arrival $gate_clock]}]
    set target [expr {$flop_mean - $lead - $behind}]

    # taps up the gate's branch, latest first
    set taps {}
    set net [$gate_clock getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [lindex [lmap iterm [$inst getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}] 0]
        lappend taps [list $net [late_arrival $driver]]
        if {$input eq ""} {
            break
        }
        set net [$input getNet]
    }
    set taps [lmap tap $taps {if {[lindex $tap 1] < $target && [loads [lindex $tap 0]] < 8} {set tap} else continue}]
    if {![llength $taps]} {
        error "bank clocks: no tap ahead of $target ns for bank $bank"
    }

    # buffer beside the gate, driving the gate and the SRAM clock
    set old_nets [list [$gate_clock getNet] [$sram_clock getNet]]
    set box [$gate getBBox]
    set buffer [odb::dbInst_create $block $buffer_master "bank_clock_${bank}"]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block "bank_clock_net_${bank}"]
    $branch setSigType CLOCK
    [$buffer findITerm X] connect $branch
    $gate_clock disconnect
    $gate_clock connect $branch
    $sram_clock disconnect
    $sram_clock connect $branch
    set buffer_input [$buffer findITerm A]

    # the tap whose arrival at the gate comes nearest the target, of the three latest that lie ahead of it
    set best ""
    foreach tap [lrange $taps 0 2] {
        $buffer_input connect [lindex $tap 0]
        estimate_parasitics -placement
        set error [expr {abs([late_arrival $gate_clock] - $target)}]
        if {$best eq "" || $error < [lindex $best 1]} {
            set best [list [lindex $tap 0] $error]
        }
        $buffer_input disconnect
    }
    $buffer_input connect [lindex $best 0]
    set_dont_touch [get_cells bank_clock_${bank}]

    # branches left without loads
    foreach net $old_nets {
        while {$net ne "NULL" && [loads $net] == 0} {
            set driver [$net getFirstOutput]
            set upstream NULL
            if {$driver ne "NULL"} {
                set inst [$driver getInst]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        set upstream [$iterm getNet]
                    }
                }
                odb::dbInst_destroy $inst
            }
            odb::dbNet_destroy $net
            set net $upstream
        }
    }

    estimate_parasitics -placement
    set capture_after [mean [lmap iterm $captures {late_arrival $iterm}]]
    puts [format "bank %d: tap %s, SRAM clock %.3f ns, capture registers %.3f -> %.3f ns (%+.3f from the flops' mean)" \
        $bank [[lindex $best 0] getName] [late_arrival $sram_clock] $capture_before $capture_after \
        [expr {$capture_after - $flop_mean}]]
}
