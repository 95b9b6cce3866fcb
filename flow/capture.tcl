source [file join [file dirname [info script]] scan_twins.tcl]

# The SRAM read is the tightest path of the block, so every capture register is put in the first rows of
# the channel beside its data output pin and fixed there; the other cells are legalized round them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
set core_bottom [[$block getCoreArea] yMin]
set rows_used 3
set placed 0

proc registers_behind {net depth} {
    set found {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {$master in [dict values $::scan_twins] && [[$load getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {$depth > 0 && [regexp {^sg13g2_(buf|inv)_} $master]} {
            lappend found {*}[registers_behind [[$inst getFirstOutput] getNet] [expr {$depth - 1}]]
        }
    }
    return $found
}

foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} {
        continue
    }
    set box [$sram getBBox]

    # capture register of each data output, through buffers and inverters of the repair
    set captures {}
    foreach pin [$sram getITerms] {
        if {[string match A_DOUT* [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
            set pin_box [$pin getBBox]
            foreach inst [registers_behind [$pin getNet] 4] {
                lappend captures [list $inst [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
            }
        }
    }
    if {[llength $captures] != 64} {
        utl::error FLW 42 "[$sram getName] has [llength $captures] capture registers"
    }

    # A capture register drives its word across the crossbar to every lane. Where the macro names a
    # stronger scan flop for it, it takes that cell.
    if {[info exists ::env(CAPTURE_REGISTER_CELL)] && $::env(CAPTURE_REGISTER_CELL) ne ""} {
        set strong [[ord::get_db] findMaster $::env(CAPTURE_REGISTER_CELL)]
        foreach entry $captures {
            [lindex $entry 0] swapMaster $strong
        }
    }

    # rows of the channel next to the pins, past the halo
    set master [[lindex $captures 0 0] getMaster]
    set height [$master getHeight]
    if {[$sram getOrient] eq "R0"} {
        set first [expr {($core_bottom + (([$box yMin] - $halo - $core_bottom) / $height - 1) * $height)}]
        set step [expr {-$height}]
    } else {
        set first [expr {$core_bottom + (([$box yMax] + $halo - $core_bottom + $height - 1) / $height) * $height}]
        set step $height
    }
    set lines {}
    for {set row 0} {$row < $rows_used} {incr row} {
        set y [expr {$first + $row * $step}]
        foreach candidate [$block getRows] {
            set row_box [$candidate getBBox]
            if {[$row_box yMin] == $y && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
                lappend lines [list $y [$candidate getOrient] [$row_box xMin] [[$candidate getSite] getWidth] [$box xMin]]
            }
        }
    }
    if {[llength $lines] != $rows_used} {
        utl::error FLW 40 "no free rows beside [$sram getName]"
    }

    # each register at its pin, in the row that leaves it nearest
    foreach entry [lsort -integer -index 1 $captures] {
        lassign $entry inst x
        set width [[$inst getMaster] getWidth]
        set best ""
        for {set line 0} {$line < $rows_used} {incr line} {
            lassign [lindex $lines $line] y orient origin site free
            set left [expr {max($free, $origin + round(double($x - $width / 2 - $origin) / $site) * $site)}]
            if {$best eq "" || abs($left + $width / 2 - $x) < abs([lindex $best 1] + $width / 2 - $x)} {
                set best [list $line $left]
            }
        }
        lassign $best line left
        lassign [lindex $lines $line] y orient origin site free
        $inst setOrient $orient
        $inst setLocation $left $y
        $inst setPlacementStatus FIRM
        lset lines $line 4 [expr {$left + $width}]
        incr placed
    }
}
utl::info FLW 41 "$placed capture registers placed beside their SRAM pins"
