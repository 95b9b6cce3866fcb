source $::env(FLOW_VARIABLES)
set failures 0

proc check {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok    $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# outline of each macro, fixed as the specification derives it
set outlines {
    rebinner  {{0 0 2622.795 1873.425} {25.44 26.46 2597.76 1848.42}}
    rebinner3 {{0 0 3003.840 2145.600} {25.44 26.46 2978.40 2120.58}}
}
set macro $::env(CHECK_MACRO)
if {![dict exists $outlines $macro]} {
    puts "FAIL  no outline is fixed for $macro"
    exit 1
}
lassign [dict get $outlines $macro] die_target core_target
lassign $die_target - - die_width_target die_height_target

# flow settings
foreach {name target} [list DIE_AREA $die_target CORE_AREA $core_target MAX_ROUTING_LAYER Metal5] {
    set value [expr {[info exists ::env($name)] ? $::env($name) : "unset"}]
    check {[llength $value] == [llength $target] && [lsearch -exact -not [lmap have $value want $target {
        expr {$have eq $want || ([string is double -strict $have] && [string is double -strict $want] && $have == $want)}
    }] 1] < 0} "$name is $value (target $target)"
}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
check {[info exists ::env(MIN_ROUTING_LAYER)] && $::env(MIN_ROUTING_LAYER) in $signal_layers} \
    "signals start on a layer of Metal1 to Metal5"
check {[info exists ::env(SRAM_CHANNEL)] && $::env(SRAM_CHANNEL) >= 150 && $::env(SRAM_CHANNEL) <= 200} \
    "SRAM channel setting lies within 150 to 200 um"

# placed design
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_PLACED_DEF)
set db [ord::get_db]
set block [ord::get_db_block]

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
check {abs($die_width - $die_width_target) < 0.001 && abs($die_height - $die_height_target) < 0.001} \
    [format "die %.2f x %.2f um (%.4f:1), fixed at %.2f x %.2f um" $die_width $die_height [expr {$die_width / $die_height}] \
        $die_width_target $die_height_target]
set margins [list [microns [expr {[$core xMin] - [$die xMin]}]] [microns [expr {[$core yMin] - [$die yMin]}]] \
    [microns [expr {[$die xMax] - [$core xMax]}]] [microns [expr {[$die yMax] - [$core yMax]}]]]
check {[tcl::mathfunc::min {*}$margins] >= 25.0 && [tcl::mathfunc::max {*}$margins] < 29.0} \
    "core margins of [lmap margin $margins {format %.2f $margin}] um"

# Utilization as placement starts, from the floorplan's components and on the synthesized netlist's terms:
# scan flops count at the size of the flops that they replaced, and tie cells are left out, because the
# floorplan gives every tied pin a tie cell of its own and placement merges them again.
source [file join [file dirname [info script]] .. flow scan_twins.tcl]
set plain {}
dict for {flop twin} $::scan_twins {
    dict set plain $twin $flop
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set area 0.0
set scanned 0.0
set ties 0
set in_components 0
set file [open $::env(CHECK_FLOORPLAN_DEF)]
while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
        if {[string match *tie* $name]} {
            incr ties
            continue
        }
        set master [$db findMaster $name]
        set scanned [expr {$scanned + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[dict exists $plain $name]} {
            set master [$db findMaster [dict get $plain $name]]
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
close $file

# Spares are made at placement, so their area, tie cells included, comes from the placed layout.
source [file join [file dirname [info script]] .. flow spare_cells.tcl]
set spare_area 0.0
foreach inst [$block getInsts] {
    if {[string match $::spare_prefix* [$inst getName]]} {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set start [expr {($area + $spare_area) / $core_area}]
check {$start >= 0.615 && $start <= 0.625} [format \
    "utilization %.2f%% as placement starts, %.0f um2 of spares counted, %d tie cells aside (61.5%% to 62.5%%)" \
    [expr {100 * $start}] $spare_area $ties]
puts [format "note  utilization %.1f%% with the scan flops" [expr {100 * $scanned / $core_area}]]

set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "note  utilization %.1f%% after placement" [expr {100 * $area / $core_area}]]

# SRAM columns
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_bank[_\[](\d+)} [string map {\\ {}} [$inst getName]] -> bank]} {
        dict set banks $bank $inst
    }
}
set lanes [llength [lsearch -all -glob [lmap port [$block getBTerms] {$port getName}] {m_axis_tvalid*}]]
set count [expr {4 * $lanes}]
set expected {}
for {set bank 0} {$bank < $count} {incr bank} {
    lappend expected $bank
}
check {$lanes > 0 && [lsort -integer [dict keys $banks]] eq $expected} \
    "$lanes lanes, banks [lsort -integer [dict keys $banks]], want 0 to [expr {$count - 1}]"
set groups [expr {$count / 2}]
set pairs [expr {$groups / 2}]
set west {}
set east {}
dict for {bank inst} $banks {
    set box [$inst getBBox]
    set group [expr {$bank / 2}]
    set orientation [expr {$group % 2 ? "MX" : "R0"}]
    check {[$inst getOrient] eq $orientation} "bank $bank (group $group) stands [$inst getOrient], wants $orientation"
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "bank $bank is fixed"
    dict set [expr {$bank % 2 ? "east" : "west"}] $group [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box yMax]]]
}
foreach side {west east} {
    set column [set $side]
    check {$groups > 0 && [dict size $column] == $groups} "$side column holds [dict size $column] banks, wants $groups"
    check {[llength [lsort -unique [lmap {group place} $column {lindex $place 0}]]] == 1} "$side column is aligned"
    for {set pair 0} {$pair < $pairs && [dict size $column] == $groups} {incr pair} {
        set north [dict get $column [expr {2 * $pair}]]
        set south [dict get $column [expr {2 * $pair + 1}]]
        set channel [expr {[lindex $north 1] - [lindex $south 2]}]
        check {$channel >= 150 && $channel <= 200} [format "$side pair $pair faces a channel of %.2f um" $channel]
        if {$pair < $pairs - 1} {
            set next [dict get $column [expr {2 * $pair + 2}]]
            set gap [expr {[lindex $south 1] - [lindex $next 2]}]
            check {abs($gap - 10.0) < 0.01} [format "$side pairs $pair and [expr {$pair + 1}] stand %.2f um apart" $gap]
        }
    }
}
if {[dict size $west] && [dict size $east]} {
    check {[lindex [dict get $west 0] 0] < [lindex [dict get $east 0] 0]} "even banks west of odd banks"
}

# keep-outs
dict for {bank inst} $banks {
    set box [$inst getBBox]
    check {[$inst getHalo] ne "NULL"} "bank $bank has a halo"
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= [$box xMin] && [$area yMin] <= [$box yMin] && [$area xMax] >= [$box xMax] && [$area yMax] >= [$box yMax]} {
            set covered 1
        }
    }
    check {$covered} "bank $bank lies under a placement blockage"
    set rows 0
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < [$box xMax] && [$area xMax] > [$box xMin] && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
            incr rows
        }
    }
    check {$rows == 0} "no row runs under bank $bank"
}

# unit regions: the share of each region's cell area, by the placed netlist's unit map, that lies in its boxes
if {[info exists ::env(UNIT_REGIONS)] && $::env(UNIT_REGIONS) ne ""} {
    source $::env(UNIT_REGIONS)
    set unit_of {}
    set map [open $::env(CHECK_UNITS)]
    while {[gets $map line] >= 0} {
        lassign $line unit name
        dict set unit_of $name $unit
    }
    close $map
    set dbu [$block getDbUnitsPerMicron]
    foreach {region units boxes} $unit_regions {
        set inside 0.0
        set total 0.0
        foreach inst [$block getInsts] {
            set name [string map {\\ {}} [$inst getName]]
            if {![dict exists $unit_of $name] || [dict get $unit_of $name] ni $units} {
                continue
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set area [expr {[microns [$box dx]] * [microns [$box dy]]}]
            set total [expr {$total + $area}]
            foreach limits $boxes {
                lassign $limits x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set inside [expr {$inside + $area}]
                    break
                }
            }
        }
        set share [expr {$total > 0 ? $inside / $total : 0.0}]
        check {$total > 0 && $share >= 0.9} [format "region %s holds %.1f%% of the %.0f um2 of %s (at least 90%%)" \
            $region [expr {100 * $share}] $total [join $units ", "]]
    }
}

# pin sides
set misplaced {}
set ports 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    incr ports
    set name [$port getName]
    set box [$port getBBox]
    if {[regexp {^(s_axis_|clk$|rst_n$|scan_en$|scan_in\[)} $name]} {
        set placed [expr {[$box xMin] == [$die xMin]}]
    } elseif {[regexp {^(m_axis_|scan_out\[)} $name]} {
        set placed [expr {[$box xMax] == [$die xMax]}]
    } else {
        set placed 0
    }
    foreach pin [$port getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getName] ni $signal_layers} {
                set placed 0
            }
        }
    }
    if {!$placed} {
        lappend misplaced $name
    }
}
check {$ports > 0 && ![llength $misplaced]} "$ports ports on their edges, off side: [lrange $misplaced 0 9]"

# scan chains, traced through buffers and inverters
proc scan_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $inst
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set output [[$inst getFirstOutput] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[scan_sinks $output]
            }
        }
    }
    foreach port [$net getBTerms] {
        if {[string match "scan_out*" [$port getName]]} {
            lappend found [$port getName]
        }
    }
    return $found
}

set stitched {}
for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set ending ""
    while {$net ne "NULL"} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            set ending "[llength $sinks] scan loads after $length flops"
            break
        }
        set sink [lindex $sinks 0]
        if {[string match "scan_out*" $sink]} {
            set ending $sink
            break
        }
        if {[dict exists $stitched $sink]} {
            set ending "a loop after $length flops"
            break
        }
        dict set stitched $sink $chain
        incr length
        set net [[$sink findITerm Q] getNet]
    }
    check {$ending eq "scan_out\[$chain\]" && $length > 0} "chain $chain: scan_in\[$chain\] through $length flops to $ending"
}
set flops 0
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr flops
    } elseif {[regexp {^sg13g2_(df|dl[hl])} $master]} {
        incr plain
    }
}
check {$plain == 0} "$plain flops without scan"
check {$flops > 0 && [dict size $stitched] == $flops} "[dict size $stitched] of $flops scan flops on a chain"

# spare clusters: every cell with its master, fixed in free rows, each input tied within its cluster
proc driven_from {net port} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc faults {items} {
    if {![llength $items]} {
        return ""
    }
    return ": [llength $items], such as [join [lrange $items 0 4] {, }]"
}

proc tie_of {net} {
    if {$net eq "NULL"} {
        return "NULL"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

set wanted {}
foreach {suffix name pins} $::spare_cells {
    dict set wanted $suffix [list $name $pins]
}
foreach {suffix name level} [spare_tie_cells] {
    dict set wanted $suffix [list $name {}]
}
set tie_level {}
dict for {level tie} $::spare_ties {
    dict set tie_level [lindex $tie 0] $level
}

# SRAMs with their halos, and the channels between facing SRAMs
set halo [expr {round($::env(SRAM_HALO) * [$block getDbUnitsPerMicron])}]
set keepouts {}
dict for {bank inst} $banks {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
        [expr {[$box yMax] + $halo}]]
    if {($bank / 2) % 2 == 0 && [dict exists $banks [expr {$bank + 2}]]} {
        set south [[dict get $banks [expr {$bank + 2}]] getBBox]
        lappend keepouts [list [$box xMin] [$south yMax] [$box xMax] [$box yMin]]
    }
}

set clusters {}
foreach inst [$block getInsts] {
    if {[regexp "^${::spare_prefix}(\\d+)_(.+)\$" [$inst getName] -> cluster suffix]} {
        dict set clusters $cluster $suffix $inst
    }
}
set incomplete {}
set loose {}
set misplaced {}
set untied {}
set flop_faults {}
dict for {cluster members} $clusters {
    set prefix "$::spare_prefix${cluster}_"
    foreach suffix [dict keys $wanted] {
        if {![dict exists $members $suffix]} {
            lappend incomplete "$prefix$suffix missing"
        }
    }
    dict for {suffix inst} $members {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $wanted $suffix] || [lindex [dict get $wanted $suffix] 0] ne $master} {
            lappend incomplete "$name is $master"
            continue
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend loose $name
        }
        set box [$inst getBBox]
        foreach keepout $keepouts {
            lassign $keepout x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                lappend misplaced $name
                break
            }
        }

        # tie cells: loads of their own cluster only, at most the fanout limit
        if {[dict exists $tie_level $master]} {
            set net [[$inst getFirstOutput] getNet]
            set loads {}
            foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
                if {[$iterm isInputSignal]} {
                    lappend loads [[$iterm getInst] getName]
                }
            }
            if {[llength $loads] > $::spare_tie_fanout} {
                lappend untied "$name drives [llength $loads] inputs"
            }
            foreach load $loads {
                if {![string match $prefix* $load]} {
                    lappend untied "$name drives $load"
                }
            }
            continue
        }

        set pins [lindex [dict get $wanted $suffix] 1]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$suffix ne $::spare_flop && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                    lappend untied "$name/$pin is not open"
                }
                continue
            }
            if {![$iterm isInputSignal]} {
                continue
            }
            if {$suffix eq $::spare_flop && $pin in {CLK SCE SCD}} {
                if {$pin eq "CLK" && ![driven_from $net clk]} {
                    lappend flop_faults "$name/CLK is not on the clock from clk"
                } elseif {$pin eq "SCE" && ![driven_from $net scan_en]} {
                    lappend flop_faults "$name/SCE is not on the shift enable from scan_en"
                } elseif {$pin eq "SCD" && ![dict exists $stitched $inst]} {
                    lappend flop_faults "$name is on no scan chain"
                }
                continue
            }
            set tie [tie_of $net]
            if {![dict exists $pins $pin] || $tie eq "NULL" || ![string match $prefix* [$tie getName]] || \
                    ![dict exists $tie_level [[$tie getMaster] getName]] || \
                    [dict get $tie_level [[$tie getMaster] getName]] != [dict get $pins $pin]} {
                set level [expr {[dict exists $pins $pin] ? ([dict get $pins $pin] ? "high" : "low") : "at all"}]
                lappend untied "$name/$pin is not tied $level within its cluster"
            }
        }
    }
}
set free [spare_free_area $block]
set count [expr {round($free / ($::spare_pitch * $::spare_pitch))}]
set cells [tcl::mathop::+ 0 {*}[lmap members [dict values $clusters] {dict size $members}]]
check {[dict size $clusters] > 0 && [dict size $clusters] == $count} [format \
    "%d spare clusters of %d cells in %.0f um2 of free rows, %d wanted (one for each %.0f x %.0f um)" \
    [dict size $clusters] $cells $free $count $::spare_pitch $::spare_pitch]
check {![llength $incomplete]} "every spare cluster holds its [dict size $wanted] cells with their masters[faults $incomplete]"
check {![llength $loose]} "every spare is fixed[faults $loose]"
check {![llength $misplaced]} "no spare over an SRAM, its halo or a channel[faults $misplaced]"
check {![llength $untied]} "every spare input tied within its cluster, every output open[faults $untied]"
check {![llength $flop_faults]} "spare flops on the clock, the shift enable and a scan chain[faults $flop_faults]"

# layers: the router keeps signals to MAX_ROUTING_LAYER, checked above with the ports' layers
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
                lappend high [$net getName]
            }
        }
    }
}
check {![llength $high]} "nothing on TopMetal2: [lrange [lsort -unique $high] 0 9]"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
