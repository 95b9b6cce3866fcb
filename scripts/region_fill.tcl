source $::env(FLOW_VARIABLES)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(FILL_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    expr {double($value) / $::dbu}
}
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set halo $::env(SRAM_HALO)

# SRAM columns and the channels between facing SRAMs, from the placed SRAMs
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend srams [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
    }
}
if {[llength $srams] == 0} {
    utl::error FLW 90 "no SRAM in the layout"
}
set west_left [tcl::mathfunc::min {*}[lmap sram $srams {lindex $sram 0}]]
set east_right [tcl::mathfunc::max {*}[lmap sram $srams {lindex $sram 2}]]
set west_right [tcl::mathfunc::min {*}[lmap sram $srams {lindex $sram 2}]]
set east_left [tcl::mathfunc::max {*}[lmap sram $srams {lindex $sram 0}]]
set column_bottom [tcl::mathfunc::min {*}[lmap sram $srams {lindex $sram 1}]]
set column_top [tcl::mathfunc::max {*}[lmap sram $srams {lindex $sram 3}]]

# zones: name x0 y0 x1 y1
set zones {}
lappend zones [list west_strip $core_left $core_bottom [expr {$west_left - $halo}] $core_top]
lappend zones [list centre_band [expr {$west_right + $halo}] $core_bottom [expr {$east_left - $halo}] $core_top]
lappend zones [list east_strip [expr {$east_right + $halo}] $core_bottom $core_right $core_top]
lappend zones [list north_bands [expr {$west_left - $halo}] [expr {$column_top + $halo}] [expr {$west_right + $halo}] $core_top]
lappend zones [list north_bands [expr {$east_left - $halo}] [expr {$column_top + $halo}] [expr {$east_right + $halo}] $core_top]
lappend zones [list south_bands [expr {$west_left - $halo}] $core_bottom [expr {$west_right + $halo}] [expr {$column_bottom - $halo}]]
lappend zones [list south_bands [expr {$east_left - $halo}] $core_bottom [expr {$east_right + $halo}] [expr {$column_bottom - $halo}]]
set channel 0
foreach north $srams {
    lassign $north x0 y0 x1 y1 orient
    if {$orient ne "R0"} {
        continue
    }
    foreach south $srams {
        lassign $south sx0 sy0 sx1 sy1 sorient
        if {$sorient eq "MX" && abs($sx0 - $x0) < 1 && $sy1 < $y0 && $y0 - $sy1 < 300} {
            lappend zones [list channel_$channel $x0 [expr {$sy1 + $halo}] $x1 [expr {$y0 - $halo}]]
            incr channel
        }
    }
}

# unit regions, where the macro has them
if {[info exists ::env(UNIT_REGIONS)] && $::env(UNIT_REGIONS) ne ""} {
    source $::env(UNIT_REGIONS)
    foreach {region units boxes} $unit_regions {
        foreach box $boxes {
            lappend zones [list region_$region {*}$box]
        }
    }
}

# standard-cell area whose centre lies in each zone, over the zone's area
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend cells [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [expr {[um [$master getWidth]] * [um [$master getHeight]]}]]
}
set totals {}
foreach zone $zones {
    lassign $zone name x0 y0 x1 y1
    set area 0.0
    foreach cell $cells {
        lassign $cell x y size
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set area [expr {$area + $size}]
        }
    }
    dict set totals $name cells [expr {[dict exists $totals $name cells] ? [dict get $totals $name cells] + $area : $area}]
    set box_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    dict set totals $name area [expr {[dict exists $totals $name area] ? [dict get $totals $name area] + $box_area : $box_area}]
}
puts [format "%-16s %12s %12s %6s" zone "cells (um2)" "zone (um2)" fill]
dict for {name entry} $totals {
    set fill [expr {100.0 * [dict get $entry cells] / [dict get $entry area]}]
    puts [format "%-16s %12.0f %12.0f %5.1f%%" $name [dict get $entry cells] [dict get $entry area] $fill]
}
