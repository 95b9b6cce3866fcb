source $::env(FLOW_VARIABLES)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(WIRES_DEF)
set block [ord::get_db_block]

# half-perimeter of the net that each capture register drives into the crossbar, counted to the
# register's loads through buffers and inverters
proc reach {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] && [[$inst getFirstOutput] getNet] ne "NULL"} {
            lappend boxes {*}[reach [[$inst getFirstOutput] getNet]]
        } else {
            lappend boxes [$iterm getBBox]
        }
    }
    return $boxes
}

set lengths {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {u_bank_(\d+)\.stage4_word\[} $name -> bank] || [set q [$inst findITerm Q]] eq "NULL" || [$q getNet] eq "NULL"} {
        continue
    }
    set box [$inst getBBox]
    set xs [list [$box xMin] [$box xMax]]
    set ys [list [$box yMin] [$box yMax]]
    foreach load [reach [$q getNet]] {
        lappend xs [$load xMin] [$load xMax]
        lappend ys [$load yMin] [$load yMax]
    }
    set length [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    dict lappend lengths $bank $length
}
if {![dict size $lengths]} {
    puts "FAIL  no capture register found"
    exit 1
}
puts "bank  registers   mean um    max um"
set all {}
foreach bank [lsort -integer [dict keys $lengths]] {
    set values [dict get $lengths $bank]
    lappend all {*}$values
    puts [format "%4d  %9d  %8.0f  %8.0f" $bank [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]]
}
puts [format "all   %9d  %8.0f  %8.0f" [llength $all] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [tcl::mathfunc::max {*}$all]]
