source [file join [file dirname [info script]] spare_cells.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tile [expr {round(50.0 * $dbu)}]
set stack 3

# cells of one cluster, tie cells included
set members {}
foreach {suffix name pins} $::spare_cells {
    lappend members $suffix $name
}
set tie_names {}
foreach {suffix name level} [spare_tie_cells] {
    lappend members $suffix $name
    dict lappend tie_names $level $suffix
}
set masters {}
foreach {suffix name} $members {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 80 "spare master $name is not in the libraries"
    }
    dict set masters $suffix $master
}

# Cells go into a stack of rows, widest first into the row with the least width so far, so that
# every cluster is a compact block of the same shape.
set sized {}
foreach {suffix name} $members {
    lappend sized [list $suffix [[dict get $masters $suffix] getWidth]]
}
set lines [lrepeat $stack 0]
set offsets {}
foreach entry [lsort -integer -decreasing -index 1 $sized] {
    lassign $entry suffix cell_width
    set line [lsearch -exact $lines [tcl::mathfunc::min {*}$lines]]
    dict set offsets $suffix [list $line [lindex $lines $line]]
    lset lines $line [expr {[lindex $lines $line] + $cell_width}]
}
set width [tcl::mathfunc::max {*}$lines]

# rows by height, and what the clusters must stay clear of
set row_height 0
set rows {}
set orients {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [$box dy]
    set site [[$row getSite] getWidth]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [lindex [$row getOrigin] 0]]
    dict set orients [$box yMin] [$row getOrient]
}
set heights [lsort -integer [dict keys $rows]]
set keepouts {}
foreach blockage [$block getBlockages] {
    lappend keepouts [$blockage getBBox]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        lappend keepouts [$inst getBBox]
    }
}

proc spare_overlap {box x0 y0 x1 y1} {
    expr {max(0, min([$box xMax], $x1) - max([$box xMin], $x0)) * max(0, min([$box yMax], $y1) - max([$box yMin], $y0))}
}

set free [spare_free_area $block]
set clusters [expr {round($free / ($::spare_pitch * $::spare_pitch))}]
if {$clusters < 1} {
    utl::error FLW 81 "no room for a spare cluster in [format %.0f $free] um2 of rows"
}

# lower left of a cluster centred near x y, or nothing where it would not stand in free rows
proc spare_cluster_place {x y shape heights rows keepouts} {
    lassign $shape row_height stack width site
    set target [expr {$y - $stack * $row_height / 2}]
    set first [lsearch -exact -integer -sorted $heights [expr {[lindex $heights 0] + \
        max(0, round(double($target - [lindex $heights 0]) / $row_height)) * $row_height}]]
    if {$first < 0 || $first + $stack > [llength $heights]} {
        return {}
    }
    set bottom [lindex $heights $first]
    set top [expr {$bottom + $stack * $row_height}]
    set left ""
    for {set line 0} {$line < $stack} {incr line} {
        set height [lindex $heights [expr {$first + $line}]]
        if {$height != $bottom + $line * $row_height} {
            return {}
        }
        set fits 0
        foreach segment [dict get $rows $height] {
            lassign $segment x0 x1 origin
            if {$left eq ""} {
                set left [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
            }
            if {$x0 <= $left && $left + $width <= $x1 && ($left - $origin) % $site == 0} {
                set fits 1
            }
        }
        if {!$fits} {
            return {}
        }
    }
    foreach box $keepouts {
        if {[spare_overlap $box $left $bottom [expr {$left + $width}] $top] > 0} {
            return {}
        }
    }
    return [list $left $first]
}

# position of a tile along a Hilbert curve over a grid of side n, a power of two
proc spare_hilbert {n x y} {
    set d 0
    for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$n - 1 - $x}]
                set y [expr {$n - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $d
}

# placed cell area in each tile
set columns [expr {([$core dx] + $tile - 1) / $tile}]
set tile_rows [expr {([$core dy] + $tile - 1) / $tile}]
set weights {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $tile}]
    set tile_row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $tile}]
    dict incr weights "$column $tile_row" [expr {[$master getWidth] * [$master getHeight]}]
}

# Candidate sites, one a tile, taken along a Hilbert curve at equal steps of placed cell area: the
# clusters then spread over the core and stand closer where the logic is denser.
set shape [list $row_height $stack $width $site]
set side 1
while {$side < max($columns, $tile_rows)} {
    set side [expr {2 * $side}]
}
set candidates {}
dict for {key weight} $weights {
    lassign $key column tile_row
    set place [spare_cluster_place [expr {[$core xMin] + $column * $tile + $tile / 2}] \
        [expr {[$core yMin] + $tile_row * $tile + $tile / 2}] $shape $heights $rows $keepouts]
    if {[llength $place]} {
        lappend candidates [list [spare_hilbert $side $column $tile_row] $weight {*}$place]
    }
}
set candidates [lsort -integer -index 0 $candidates]
set total [tcl::mathop::+ 0.0 {*}[lmap candidate $candidates {lindex $candidate 1}]]
if {[llength $candidates] < $clusters || $total <= 0} {
    utl::error FLW 82 "[llength $candidates] sites for $clusters spare clusters"
}
set step [expr {$total / $clusters}]
set next [expr {$step / 2}]
set sum 0.0
set chosen {}
foreach candidate $candidates {
    set sum [expr {$sum + [lindex $candidate 1]}]
    if {$sum > $next && [llength $chosen] < $clusters} {
        lappend chosen [lrange $candidate 2 3]
        set next [expr {$next + $step}]
    }
}

# cells, ties and the flop's connections
set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set area 0.0
set cells 0
set centres {}
for {set cluster 0} {$cluster < [llength $chosen]} {incr cluster} {
    lassign [lindex $chosen $cluster] left first
    set prefix "$::spare_prefix${cluster}_"
    set insts {}
    foreach {suffix name} $members {
        set inst [odb::dbInst_create $block [dict get $masters $suffix] $prefix$suffix]
        if {$inst eq "NULL"} {
            utl::error FLW 84 "$prefix$suffix exists already"
        }
        lassign [dict get $offsets $suffix] line offset
        set y [lindex $heights [expr {$first + $line}]]
        $inst setOrient [dict get $orients $y]
        $inst setLocation [expr {$left + $offset}] $y
        $inst setPlacementStatus FIRM
        dict set insts $suffix $inst
        set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
        incr cells
    }

    # Every input takes the next tie cell of its level with room left.
    set loads {}
    dict for {level names} $tie_names {
        set index 0
        foreach suffix $names {
            lassign [dict get $::spare_ties $level] name pin
            set net [odb::dbNet_create $block "$prefix[expr {$level ? "high" : "low"}]_$index"]
            [[dict get $insts $suffix] findITerm $pin] connect $net
            dict lappend loads $level $net
            incr index
        }
    }
    set used {0 0 1 0}
    foreach {suffix name pins} $::spare_cells {
        set inst [dict get $insts $suffix]
        foreach {pin level} $pins {
            set net [lindex [dict get $loads $level] [expr {[dict get $used $level] / $::spare_tie_fanout}]]
            [$inst findITerm $pin] connect $net
            dict incr used $level
        }
        if {$suffix eq $::spare_flop} {
            [$inst findITerm CLK] connect $clock
            [$inst findITerm SCE] connect $scan_enable
        }
    }

    # A net that is dont_touch takes no more connections, so the marks come last.
    dict for {suffix inst} $insts {
        if {$suffix ne $::spare_flop} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [concat {*}[dict values $loads]] {
        $net setDoNotTouch 1
    }
    lappend centres [list [expr {$left + $width / 2}] [expr {[lindex $heights $first] + $stack * $row_height / 2}]]
}

# mean distance from each cluster to its nearest neighbour
set distances {}
foreach centre $centres {
    set nearest Inf
    foreach other $centres {
        if {$other ne $centre} {
            set nearest [expr {min($nearest, hypot([lindex $other 0] - [lindex $centre 0], [lindex $other 1] - [lindex $centre 1]))}]
        }
    }
    lappend distances [expr {$nearest / $dbu}]
}
set mean [expr {[llength $distances] > 1 ? [tcl::mathop::+ {*}$distances] / [llength $distances] : 0.0}]
utl::info FLW 83 [format "spares: %d clusters, %d cells, %.0f um2, mean pitch %.0f um to the nearest cluster, %.0f um2 of free rows" \
    [llength $chosen] $cells $area $mean $free]
