source $::env(FLOW_VARIABLES)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(FILL_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each bank's pins face its channel: the middle of the SRAM's lower edge when it stands R0, of its upper
# edge when it stands MX.
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {u_bank_(\d+)} [$inst getName] -> bank]} {
        utl::error FLW 91 "SRAM [$inst getName] belongs to no bank"
    }
    set box [$inst getBBox]
    set y [expr {[$inst getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]
    dict set banks $bank [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {double($y) / $dbu}]]
}

# centre of each lane's cells
set sums {}
foreach inst [$block getInsts] {
    if {[regexp {(?:^|\.)u_lane_(\d+)\.} [$inst getName] -> lane]} {
        set box [$inst getBBox]
        if {![dict exists $sums $lane]} {
            dict set sums $lane {0.0 0.0 0}
        }
        lassign [dict get $sums $lane] x y count
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        dict set sums $lane [list $x $y [incr count]]
    }
}
if {[dict size $sums] == 0 || [dict size $banks] == 0} {
    utl::error FLW 92 "no lane cell or no bank in the layout"
}

# Manhattan distance from each lane's centre to each bank's pin edge
set header [format "%-6s %9s %9s" lane "x (um)" "y (um)"]
foreach bank [lsort -integer [dict keys $banks]] {
    append header [format " %7s" "bank$bank"]
}
puts $header
foreach lane [lsort -integer [dict keys $sums]] {
    lassign [dict get $sums $lane] x y count
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set line [format "lane%-2d %9.1f %9.1f" $lane $x $y]
    set distances {}
    foreach bank [lsort -integer [dict keys $banks]] {
        lassign [dict get $banks $bank] bank_x bank_y
        set distance [expr {abs($x - $bank_x) + abs($y - $bank_y)}]
        lappend distances $distance
        append line [format " %7.0f" $distance]
    }
    append line [format "   longest %.0f um" [tcl::mathfunc::max {*}$distances]]
    puts $line
}
