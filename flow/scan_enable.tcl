# scan_en gets a tree of its own: the repair buffering of its 23,000 loads ran 24 cells deep. Loads
# are grouped by place, eight to a driver, level by level up to one strong buffer at the port.
set block [ord::get_db_block]
set db [ord::get_db]
set port [$block findBTerm scan_en]
set root_net [$port getNet]

proc tree_loads {net polarity cells_name} {
    upvar 1 $cells_name cells
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            lappend cells $inst
            set flip [string match sg13g2_inv* $master]
            lappend loads {*}[tree_loads [[$inst getFirstOutput] getNet] [expr {$polarity ^ $flip}] cells]
        } else {
            set box [$inst getBBox]
            lappend loads [list $iterm $polarity [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $loads
}

# groups of at most size items, halved along the wider side until each spans at most span (dbu)
proc tree_groups {items size span} {
    set xs [lmap item $items {lindex $item 2}]
    set ys [lmap item $items {lindex $item 3}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] == 1 || ([llength $items] <= $size && max($width, $height) <= $span)} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 2 : 3}] $items]
    set groups [expr {max(2, ([llength $items] + $size - 1) / $size)}]
    set cut [expr {[llength $sorted] * ($groups / 2) / $groups}]
    concat [tree_groups [lrange $sorted 0 $cut-1] $size $span] [tree_groups [lrange $sorted $cut end] $size $span]
}

# take the repair's buffers down; every load must want scan_en itself
set cells {}
set loads [tree_loads $root_net 0 cells]
if {[llength [lsearch -all -index 1 $loads 1]]} {
    utl::error FLW 60 "scan_en reaches [llength [lsearch -all -index 1 $loads 1]] loads inverted"
}
foreach load $loads {
    [lindex $load 0] disconnect
}
set inner [lmap cell $cells {[$cell getFirstOutput] getNet}]
foreach cell $cells {
    odb::dbInst_destroy $cell
}
foreach net $inner {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}

# levels from the loads up: buffers at the middle of their groups, stronger further up
set level 0
set items $loads
set built 0
while {[llength $items] > 1} {
    incr level
    # Leaf drivers stay within 80 um of their loads, the next level within 250 um.
    set master [$db findMaster [lindex {sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8} [expr {min($level, 3) - 1}]]]
    set span [expr {round([lindex {80 250 1e6} [expr {min($level, 3) - 1}]] * [$block getDbUnitsPerMicron])}]
    set next {}
    foreach group [tree_groups $items 8 $span] {
        set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 3}]] / [llength $group]}]
        # a cell and a net of one name stop the sign-off's netlist reader
        set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$built"]
        set net [odb::dbNet_create $block "scan_enable_net_${level}_$built"]
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm X] connect $net
        foreach item $group {
            [lindex $item 0] connect $net
        }
        lappend next [list [$buffer findITerm A] 0 $x $y]
        incr built
    }
    set items $next
}

# the root buffer stands at the port
set master [$db findMaster sg13g2_buf_16]
set box [$port getBBox]
set buffer [odb::dbInst_create $block $master scan_enable_root_buffer]
set net [odb::dbNet_create $block scan_enable_root_net]
$buffer setLocation [[$block getCoreArea] xMin] [expr {([$box yMin] + [$box yMax]) / 2}]
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $root_net
[$buffer findITerm X] connect $net
[lindex $items 0 0] connect $net
incr built

# long wires at the top get repeaters, then every cell takes a legal place
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Timing repair later rebuilt the tree for area, 26 cells deep, so its nets and buffers are kept.
set tree {}
set held [tree_loads $root_net 0 tree]
foreach cell $tree {
    $cell setDoNotTouch 1
    [[$cell getFirstOutput] getNet] setDoNotTouch 1
}
$root_net setDoNotTouch 1
utl::info FLW 61 "scan_en: [llength $cells] repair cells replaced by a tree of [llength $tree] buffers over [llength $held] loads"
