source $::env(FLOW_VARIABLES)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_EDIT_DEF)
set block [ord::get_db_block]

set stream [open $::env(ECO_NETS)]
set touched {}
foreach name [split [string trim [read $stream]] \n] {
    if {[$block findNet $name] eq "NULL"} {
        puts "FAIL  touched net $name is not in the layout"
        exit 1
    }
    dict set touched $name 1
}
close $stream

# The router moves neighbouring wires, clock trunks included, whatever they are marked. Every other net is
# therefore held as special wiring, shape for shape, so that only the touched nets can be routed.
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held 0
set held_nets {}
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend held_nets $net
    incr held
}
puts "held $held nets as special wiring, $held_shapes shapes; routing [dict size $touched] nets"

source [file join [file dirname [info script]] fastroute.tcl]
global_route -verbose
detailed_route -output_drc $::env(ECO_SCRATCH_DRC) -verbose 1

# Only the touched nets' wiring is wanted from this session. The held copies go, since a patch of the
# old wiring can be narrower than a special wire can be written.
foreach net $held_nets {
    $net destroySWires
}
write_def $::env(ECO_SCRATCH_DEF)
