set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# banks by instance name
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {u_bank[_\[](\d+)} [string map {\\ {}} [$inst getName]] -> bank]} {
        utl::error FLW 1 "SRAM [$inst getName] belongs to no bank"
    }
    dict set banks $bank $inst
}

# Each lane brings four banks, two facing pairs in each column.
set lanes [llength [lsearch -all -glob [lmap port [$block getBTerms] {$port getName}] {m_axis_tvalid*}]]
set count [expr {4 * $lanes}]
set expected {}
for {set bank 0} {$bank < $count} {incr bank} {
    lappend expected $bank
}
if {$lanes == 0 || [lsort -integer [dict keys $banks]] ne $expected} {
    utl::error FLW 2 "expected banks 0 to [expr {$count - 1}] for $lanes lanes, found [lsort -integer [dict keys $banks]]"
}
set groups [expr {$count / 2}]
set pairs [expr {$groups / 2}]
set master [[dict get $banks 0] getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]

# column arrangement
set strip $::env(SRAM_STRIP)
set channel $::env(SRAM_CHANNEL)
set gap 10.0
set halo $::env(SRAM_HALO)
if {$channel < 150 || $channel > 200} {
    utl::error FLW 3 "SRAM channel of $channel um lies outside 150 to 200 um"
}
set column_height [expr {$groups * $sram_height + $pairs * $channel + ($pairs - 1) * $gap}]
if {$column_height > $core_top - $core_bottom} {
    utl::error FLW 4 "SRAM columns of $column_height um are taller than the core"
}
set column_top [expr {$core_top - ($core_top - $core_bottom - $column_height) / 2}]
set site_width 0.48
set west_x [expr {$core_left + round($strip / $site_width) * $site_width}]
set east_strip [expr {[info exists ::env(SRAM_EAST_STRIP)] ? $::env(SRAM_EAST_STRIP) : $strip}]
set east_x [expr {$core_right - round(($east_strip + $sram_width) / $site_width) * $site_width}]

# Bank k = 2 x group + parity: even banks in the west column, odd banks in the east, group 0 at the north.
# The northern SRAM of a pair stands R0 with its pins down, the southern one MX with its pins up,
# so that both face the channel between them.
foreach bank [lsort -integer [dict keys $banks]] {
    set inst [dict get $banks $bank]
    set group [expr {$bank / 2}]
    set pair [expr {$group / 2}]
    set x [expr {$bank % 2 == 0 ? $west_x : $east_x}]
    set pair_top [expr {$column_top - $pair * (2 * $sram_height + $channel + $gap)}]
    if {$group % 2 == 0} {
        set orientation R0
        set y [expr {$pair_top - $sram_height}]
    } else {
        set orientation MX
        set y [expr {$pair_top - 2 * $sram_height - $channel}]
    }
    set y [expr {round($y / 0.005) * 0.005}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "bank %2d group %d: %s at (%.2f, %.2f) %s" $bank $group [$inst getName] $x $y $orientation]
}

# halos and placement blockages
set margin [expr {round($halo * $dbu)}]
foreach inst [dict values $banks] {
    odb::dbBox_create $inst $margin $margin $margin $margin
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# Soft blockages keep the placer's logic out of the channels, whose tracks the SRAMs' own nets need to
# reach the centre band. Capture registers are fixed there later, and repair buffers may still enter.
foreach bank [lsort -integer [dict keys $banks]] {
    if {($bank / 2) % 2} {
        continue
    }
    set north [[dict get $banks $bank] getBBox]
    set south [[dict get $banks [expr {$bank + 2}]] getBBox]
    set blockage [odb::dbBlockage_create $block [$north xMin] [expr {[$south yMax] + $margin}] \
        [$north xMax] [expr {[$north yMin] - $margin}]]
    $blockage setSoft
}

# Unit regions guide the global placement, which keeps every cell of a region inside its boxes and
# every other cell outside them. Cells take the units that the synthesized netlist's unit map gives;
# a cell that the map lacks, such as a tie cell, takes the region of its first load.
if {[info exists ::env(UNIT_REGIONS)] && $::env(UNIT_REGIONS) ne ""} {
    source $::env(UNIT_REGIONS)
    set region_of_unit {}
    foreach {region units boxes} $unit_regions {
        foreach unit $units {
            dict set region_of_unit $unit $region
        }
    }
    set unit_of {}
    set map [open $::env(UNIT_MAP)]
    while {[gets $map line] >= 0} {
        lassign $line unit name
        dict set unit_of $name $unit
    }
    close $map

    set members {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        if {![dict exists $unit_of $name]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    foreach load [[$iterm getNet] getITerms] {
                        if {[$load isInputSignal]} {
                            set name [string map {\\ {}} [[$load getInst] getName]]
                            break
                        }
                    }
                }
            }
        }
        if {[dict exists $unit_of $name] && [dict exists $region_of_unit [dict get $unit_of $name]]} {
            dict lappend members [dict get $region_of_unit [dict get $unit_of $name]] $inst
        }
    }

    foreach {region units boxes} $unit_regions {
        set area [odb::dbRegion_create $block $region]
        foreach box $boxes {
            lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
            odb::dbBox_create $area $x0 $y0 $x1 $y1
        }
        set group [odb::dbGroup_create $area $region]
        if {![dict exists $members $region]} {
            utl::error FLW 5 "region $region takes no cell"
        }
        foreach inst [dict get $members $region] {
            $group addInst $inst
        }
        puts [format "region %-8s %6d cells of %s in %d boxes" $region [llength [dict get $members $region]] $units [llength $boxes]]
    }
}
