source [file join [file dirname [info script]] scan_twins.tcl]

# Every register whose loads, counted as cell inputs reached through buffers and inverters, exceed the
# limit gets copies, and its loads are split among them by place. Copies take the same data, clock,
# reset and shift enable, and join the scan chain just ahead of their register.
set ::clone_limit $::env(REGISTER_LOAD_LIMIT)
set ::clone_block [ord::get_db_block]
set ::clone_db [ord::get_db]
set ::clone_dbu [$::clone_block getDbUnitsPerMicron]

proc clone_passes {master} {
    regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]
}

proc clone_center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# {leaves cells}: leaves as {iterm polarity x y pin} or {bterm polarity x y port}, cells as the buffers
# and inverters in between. A buffer that drives a port stays, as a port's leaf, and with the register.
proc clone_tree {net polarity} {
    set leaves {}
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set output [expr {[clone_passes $master] ? [[$inst getFirstOutput] getNet] : "NULL"}]
        if {$output ne "NULL" && ![llength [$output getBTerms]]} {
            set flip [string match sg13g2_inv* [$master getName]]
            lassign [clone_tree $output [expr {$polarity ^ $flip}]] more inner
            lappend leaves {*}$more
            lappend cells $inst {*}$inner
        } else {
            set kind [expr {$output ne "NULL" ? "port" : "pin"}]
            lappend leaves [list $iterm $polarity {*}[clone_center [$inst getBBox]] $kind]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend leaves [list $bterm $polarity {*}[clone_center [$bterm getBBox]] port]
    }
    list $leaves $cells
}

proc clone_outputs {inst} {
    set outputs {}
    foreach {pin polarity} {Q 0 Q_N 1} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend outputs $iterm $polarity
        }
    }
    return $outputs
}

proc clone_loads {inst} {
    set leaves {}
    set cells {}
    foreach {iterm polarity} [clone_outputs $inst] {
        lassign [clone_tree [$iterm getNet] $polarity] more inner
        lappend leaves {*}$more
        lappend cells {*}$inner
    }
    list $leaves $cells
}

# Output ports count as loads; antenna diodes, which have no logic behind them, do not.
proc clone_count {leaves} {
    set count 0
    foreach leaf $leaves {
        if {[lindex $leaf 4] eq "port" || ![string match sg13g2_antenna* [[[[lindex $leaf 0] getInst] getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# groups of leaves by recursive halving along the wider spread
proc clone_split {leaves groups} {
    if {$groups <= 1} {
        return [list $leaves]
    }
    set xs [lmap leaf $leaves {lindex $leaf 2}]
    set ys [lmap leaf $leaves {lindex $leaf 3}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 2 : 3}] $leaves]
    set first [expr {$groups / 2}]
    set cut [expr {[llength $sorted] * $first / $groups}]
    concat [clone_split [lrange $sorted 0 $cut-1] $first] [clone_split [lrange $sorted $cut end] [expr {$groups - $first}]]
}

proc clone_register {register serial} {
    set block $::clone_block
    set master [$register getMaster]
    set name [$register getName]
    lassign [clone_loads $register] leaves cells
    set before [clone_count $leaves]

    # Each group leaves one input free for the scan chain, which runs through every copy. The register
    # keeps the ports and the group with its scan successor, else the group nearest to it.
    set capacity [expr {$::clone_limit - 1}]
    set functional [lsearch -all -inline -exact -index 4 $leaves pin]
    set ports [lsearch -all -inline -exact -index 4 $leaves port]
    lassign [clone_center [$register getBBox]] x y
    set groups [expr {($before + $capacity - 1) / $capacity}]
    while {1} {
        set split [clone_split $functional $groups]
        set own -1
        set nearest ""
        set centers {}
        for {set index 0} {$index < [llength $split]} {incr index} {
            set group [lindex $split $index]
            foreach leaf $group {
                set iterm [lindex $leaf 0]
                if {[[$iterm getMTerm] getName] eq "SCD" && [[[$iterm getInst] getMaster] getName] in [dict values $::scan_twins]} {
                    set own $index
                }
            }
            set cx [expr {[tcl::mathop::+ {*}[lmap leaf $group {lindex $leaf 2}]] / [llength $group]}]
            set cy [expr {[tcl::mathop::+ {*}[lmap leaf $group {lindex $leaf 3}]] / [llength $group]}]
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                set closest $index
            }
            lappend centers [list $cx $cy]
        }
        if {$own < 0} {
            set own $closest
        }
        set sizes [lmap group $split {clone_count $group}]
        lset sizes $own [expr {[lindex $sizes $own] + [llength $ports]}]
        if {[tcl::mathfunc::max {*}$sizes] <= $capacity} {
            break
        }
        incr groups
    }

    # take the old tree down
    set outputs [clone_outputs $register]
    foreach leaf $leaves {
        [lindex $leaf 0] disconnect
    }
    set inner [lmap cell $cells {[$cell getFirstOutput] getNet}]
    foreach cell $cells {
        odb::dbInst_destroy $cell
    }
    foreach net $inner {
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }

    # drivers: the register for its own group, a new copy for each other one
    set drivers {}
    set copies {}
    for {set index 0} {$index < [llength $split]} {incr index} {
        if {$index == $own} {
            lappend drivers $register
            continue
        }
        set copy [odb::dbInst_create $block $master "${name}_copy_${serial}_$index"]
        lassign [lindex $centers $index] cx cy
        $copy setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
        $copy setPlacementStatus PLACED
        lappend drivers $copy
        lappend copies $copy
    }

    # loads back on their drivers, inverted ones on Q_N or behind an inverter
    set inverter [$::clone_db findMaster sg13g2_inv_2]
    set report {}
    for {set index 0} {$index < [llength $split]} {incr index} {
        set driver [lindex $drivers $index]
        set group [lindex $split $index]
        if {$index == $own} {
            lappend group {*}$ports
        }
        set nets {}
        foreach polarity {0 1} {
            set members [lmap leaf $group {expr {[lindex $leaf 1] == $polarity ? [lindex $leaf 0] : [continue]}}]
            if {![llength $members]} {
                continue
            }
            if {![dict exists $nets 0]} {
                dict set nets 0 [clone_output_net $driver Q]
            }
            if {$polarity && [$driver findITerm Q_N] ne "NULL"} {
                set net [clone_output_net $driver Q_N]
            } elseif {$polarity} {
                set cell [odb::dbInst_create $block $inverter "${name}_copy_${serial}_${index}_inverter"]
                lassign [lindex $centers $index] cx cy
                $cell setLocation [expr {$cx - [$inverter getWidth] / 2}] [expr {$cy - [$inverter getHeight] / 2}]
                $cell setPlacementStatus PLACED
                [$cell findITerm A] connect [dict get $nets 0]
                set net [odb::dbNet_create $block "${name}_copy_${serial}_${index}_inverted"]
                [$cell findITerm Y] connect $net
            } else {
                set net [dict get $nets 0]
            }
            foreach member $members {
                $member connect $net
            }
        }
        lappend report [list $driver [clone_count $group]]
    }

    # copies share the register's inputs; the chain runs through them and then into the register
    set chain [[$register findITerm SCD] getNet]
    if {$chain eq "NULL"} {
        utl::error FLW 53 "$name is on no scan chain"
    }
    foreach copy $copies {
        foreach iterm [$register getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $pin ne "SCD" && [$iterm getNet] ne "NULL"} {
                [$copy findITerm $pin] connect [$iterm getNet]
            }
        }
        [$copy findITerm SCD] connect $chain
        set chain [clone_output_net $copy Q]
    }
    [$register findITerm SCD] connect $chain

    list $name $before $report $copies
}

proc clone_output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::clone_block "[$inst getName]_[string tolower $pin]"]
        $iterm connect $net
    }
    return $net
}

# registers over the limit, worst slack first; copies add loads to the registers before them, so repeat
estimate_parasitics -placement
set registers [lmap inst [$::clone_block getInsts] {expr {[[$inst getMaster] getName] in [dict values $::scan_twins] ? $inst : [continue]}}]
set cloned {}
for {set pass 1} {$pass <= 4} {incr pass} {
    set over {}
    foreach register $registers {
        set count [clone_count [lindex [clone_loads $register] 0]]
        if {$count > $::clone_limit} {
            if {[catch {get_property [get_pins [$register getName]/Q] slack_max} slack] || ![string is double -strict $slack]} {
                set slack 1e9
            }
            lappend over [list $register $count $slack]
        }
    }
    if {![llength $over]} {
        break
    }
    foreach entry [lsort -real -index 2 $over] {
        lassign $entry register count slack
        lassign [clone_register $register $pass] name before report copies
        lappend cloned [list $name $before [lmap driver $report {list [[lindex $driver 0] getName] [lindex $driver 1]}] $slack $pass]
        lappend registers {*}$copies
    }
    utl::info FLW 50 "pass $pass: [llength $over] registers over $::clone_limit loads copied"
}

# buffers for the new nets, then legal places
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Every register must now be within the limit; the report gives each copy with its loads.
set left {}
foreach register $registers {
    set count [clone_count [lindex [clone_loads $register] 0]]
    if {$count > $::clone_limit} {
        lappend left "[$register getName] ($count)"
    }
}
set file [open $::env(REPORTS_DIR)/3_copies.rpt w]
puts $file [format "%-6s %-4s %7s %8s  %-s" pass from slack loads "register, then its copies with their loads"]
set copies 0
foreach entry $cloned {
    lassign $entry name before report slack pass
    puts $file [format "%-6d %-4s %7.3f %8d  %s" $pass - $slack $before $name]
    foreach driver $report {
        lassign $driver driver loads
        set mark [expr {$driver eq $name ? "keep" : "copy"}]
        puts $file [format "%-6s %-4s %7s %8d    %s" "" $mark "" $loads $driver]
        if {$mark eq "copy"} {
            incr copies
        }
    }
}
puts $file "[llength $cloned] registers over $::clone_limit loads, $copies copies"
close $file
if {[llength $left]} {
    utl::error FLW 51 "registers still over $::clone_limit loads: [lrange $left 0 9]"
}
utl::info FLW 52 "[llength $cloned] registers over $::clone_limit loads, $copies copies, report in 3_copies.rpt"
