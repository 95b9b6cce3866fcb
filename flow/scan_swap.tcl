source [file join [file dirname [info script]] scan_twins.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every flop becomes its scan twin, shift enabled from scan_en. The twin has more pins than the flop,
# which swapMaster refuses, so a new instance takes over the nets and then the name.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $::scan_twins $master]} {
        set name [$inst getName]
        set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $master]] "scan_twin_$swapped"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                [$twin findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        odb::dbInst_destroy $inst
        $twin rename $name
        [$twin findITerm SCE] connect $scan_enable
        incr swapped
    } elseif {[regexp {^sg13g2_(df|sdf|dl)} $master]} {
        utl::error FLW 21 "[$inst getName] ($master) has no scan twin"
    }
}
utl::info FLW 22 "$swapped flops swapped for scan flops"
