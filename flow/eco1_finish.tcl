source $::env(FLOW_VARIABLES)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)

# every signal net with two or more pins carries wiring
set block [ord::get_db_block]
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    puts "FAIL  [llength $unrouted] nets have no wiring: [lrange $unrouted 0 9]"
    exit 1
}

set results $::env(ECO_RESULTS)
write_db $results/6_final.odb
write_def $results/6_final.def

# the netlist leaves out antenna diodes and cells with no signal pin (fill, decap, taps), as the base's does
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {^(POWER|GROUND)$}]
        if {![llength $signal] || [regexp {^(CORE_ANTENNACELL|CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog $results/6_final.v -remove_cells $physical
