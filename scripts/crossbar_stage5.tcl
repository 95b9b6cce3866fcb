source $::env(FLOW_VARIABLES)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(WIRES_DEF)
set block [ord::get_db_block]

# a cell with a clock or gate pin, or a macro, ends the walk
proc holds_state {master} {
    set name [$master getName]
    if {![info exists ::state($name)]} {
        set ::state($name) [expr {![string match CORE* [$master getType]]}]
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [regexp {^(CLK|GATE|GATE_N)$} [$mterm getName]]} {
                set ::state($name) 1
            }
        }
    }
    return $::state($name)
}

# register roles
set banks {}
set lanes {}
set sinks {}
foreach inst [$block getInsts] {
    if {![holds_state [$inst getMaster]]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {u_bank_(\d+)\.stage4_word\[} $name -> bank]} {
        set role([$inst getId]) capture
        dict set banks $bank 1
    } elseif {[regexp {(?:^|\.)u_lane_(\d+)\.stage4_(?:select|view_swap|channel_swap)(?:\[|\$|$)} $name -> lane]} {
        set role([$inst getId]) select
        dict set lanes $lane 1
    } elseif {[regexp {(?:^|\.)u_lane_(\d+)\.(?:u_held\.)?stage5_} $name -> lane]} {
        dict lappend sinks $lane $inst
        dict set lanes $lane 1
    }
}
if {![dict size $banks]} {
    puts "FAIL  no capture register found"
    exit 1
}
if {![dict size $lanes]} {
    puts "FAIL  no lane found"
    exit 1
}

# every lane reads four banks, so the banks name lanes that the registers may lack
foreach bank [dict keys $banks] {
    dict set lanes [expr {$bank / 4}] 1
}
set lanes [lsort -integer [dict keys $lanes]]

# A routed layout is measured on its wires, and every net that the report counts must then have one.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set unrouted {}

proc wire_length {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set total 0
    set last {}
    set steps [$wire length]
    for {set op [$decoder next]} {$op != $::odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
        if {[incr steps -1] < 0} {
            error "the wire of [[$wire getNet] getName] does not end"
        }
        if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || \
            $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
            set last {}
        } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            if {$last ne {}} {
                set total [expr {$total + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
            }
            set last [list $x $y]
        }
    }
    return $total
}

proc half_perimeter {net} {
    set xs {}
    set ys {}
    foreach box [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]] {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc net_length {net} {
    set id [$net getId]
    if {![info exists ::length($id)]} {
        if {!$::routed} {
            set ::length($id) [ord::dbu_to_microns [half_perimeter $net]]
        } elseif {[$net getWire] eq "NULL"} {
            lappend ::unrouted [$net getName]
            set ::length($id) 0
        } else {
            set ::length($id) [ord::dbu_to_microns [wire_length [$net getWire]]]
        }
    }
    return $::length($id)
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Backward walk with memory. reach is 1 behind a capture register, 2 behind a select register and 3 behind
# both; longest is the wire of the longest path from a capture register through the net, or -1 if none.
proc visit {net} {
    set id [$net getId]
    if {[info exists ::reach($id)]} {
        return
    }
    set ::reach($id) 0
    set ::longest($id) -1
    set inst [driver $net]
    if {$inst eq "NULL"} {
        return
    }
    set role [expr {[info exists ::role([$inst getId])] ? $::role([$inst getId]) : ""}]
    if {$role eq "capture"} {
        set ::reach($id) 1
        set ::longest($id) [net_length $net]
    } elseif {$role eq "select"} {
        set ::reach($id) 2
    } elseif {![holds_state [$inst getMaster]]} {
        set reach 0
        set longest -1
        foreach input [input_nets $inst] {
            visit $input
            set reach [expr {$reach | $::reach([$input getId])}]
            set longest [expr {max($longest, $::longest([$input getId]))}]
        }
        set ::reach($id) $reach
        if {$longest >= 0} {
            set ::longest($id) [expr {$longest + [net_length $net]}]
        }
    }
}

# cone of each lane, from the data inputs of its stage 5 registers
set failures {}
set rows {}
set all {}
set all_longest -1
foreach lane $lanes {
    if {![dict exists $sinks $lane]} {
        lappend failures "lane $lane has no stage 5 register"
        continue
    }
    set pending {}
    set lane_longest -1
    foreach inst [dict get $sinks $lane] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || \
                [regexp {^(CLK|GATE|GATE_N|RESET_B|SET_B|SCD|SCE)$} [[$iterm getMTerm] getName]]} {
                continue
            }
            set net [$iterm getNet]
            visit $net
            lappend pending $net
            set lane_longest [expr {max($lane_longest, $::longest([$net getId]))}]
        }
    }

    set cone {}
    for {set index 0} {$index < [llength $pending]} {incr index} {
        set net [lindex $pending $index]
        set id [$net getId]
        if {[dict exists $cone $id] || !$reach($id)} {
            continue
        }
        dict set cone $id $net
        set inst [driver $net]
        if {$inst ne "NULL" && ![info exists role([$inst getId])] && ![holds_state [$inst getMaster]]} {
            lappend pending {*}[input_nets $inst]
        }
    }

    set total 0
    set select 0
    dict for {id net} $cone {
        set total [expr {$total + [net_length $net]}]
        if {$reach($id) == 2} {
            set select [expr {$select + [net_length $net]}]
        }
        dict set all $id $net
    }
    if {$lane_longest < 0} {
        lappend failures "lane $lane: no capture register reaches its stage 5 registers"
    }
    if {$select == 0} {
        lappend failures "lane $lane: no select register reaches its stage 5 registers"
    }
    lappend rows [list $lane [dict size $cone] $total $select $lane_longest]
    set all_longest [expr {max($all_longest, $lane_longest)}]
}
if {[llength $unrouted]} {
    lappend failures "nets of the crossbar without a wire in a routed layout: [llength $unrouted], first [lindex $unrouted 0]"
}

# report
if {$routed} {
    puts "measure: routed, the sum of the segments of each net's wire"
} else {
    puts "measure: half-perimeter of each net's pins"
}
puts "lane   nets   wire um  select um  longest path um"
foreach row $rows {
    puts [format "%4d  %5d  %8.0f  %9.0f  %15.0f" {*}$row]
}
if {[dict size $all]} {
    set total 0
    set select 0
    dict for {id net} $all {
        set total [expr {$total + [net_length $net]}]
        if {$reach($id) == 2} {
            set select [expr {$select + [net_length $net]}]
        }
    }
    puts [format "all   %5d  %8.0f  %9.0f  %15.0f" [dict size $all] $total $select $all_longest]
    puts "The all line counts each net once, although the capture registers' nets serve every lane."
}
foreach failure $failures {
    puts "FAIL  $failure"
}
if {[llength $failures]} {
    exit 1
}
