source [file join [file dirname [info script]] scan_twins.tcl]

set block [ord::get_db_block]
set chains 16

proc drop_unread_tie {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return
        }
    }
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}

# scan flops by position
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [dict values $::scan_twins]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set count [llength $flops]
if {$count < $chains} {
    utl::error FLW 30 "only $count scan flops"
}

# Chains take bands of equal count from north to south, and each runs west to east in upright
# columns, down one column and up the next, with columns as wide as suits the band's density.
set flops [lsort -integer -decreasing -index 2 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set band [lrange $flops $first $last]
    set xs [lmap flop $band {lindex $flop 1}]
    set ys [lmap flop $band {lindex $flop 2}]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set column [expr {max(1, int(sqrt(3.0 * $width * $height / [llength $band])))}]
    set west [tcl::mathfunc::min {*}$xs]
    set ordered {}
    foreach flop $band {
        lassign $flop inst x y
        set index [expr {($x - $west) / $column}]
        lappend ordered [list $inst $index [expr {$index % 2 ? -$y : $y}]]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]

    # scan_in[chain] -> SCD ... Q -> scan_out[chain]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry $ordered {
        set inst [lindex $entry 0]
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
            $output connect $previous
        }
    }

    # the scan output port was tied low; its driver now takes the chain's last flop
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            utl::error FLW 31 "scan_out\[$chain\] is read by [[$iterm getInst] getName]"
        }
        set driver [$iterm getInst]
        if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            set tie_net [[$driver findITerm A] getNet]
            [$driver findITerm A] connect $previous
            drop_unread_tie $tie_net
        } else {
            $iterm disconnect
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_out_buffer_$chain"]
            [$buffer findITerm A] connect $previous
            [$buffer findITerm X] connect $port_net
            if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
    }
    utl::info FLW 32 "chain $chain: [llength $ordered] flops"
}
