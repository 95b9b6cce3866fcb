source $::env(FLOW_VARIABLES)
source [file join [file dirname [info script]] spare_cells.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {text} {
    puts "FAIL  $text"
    exit 1
}

proc sequential {inst} {
    set master [$inst getMaster]
    expr {[$master getType] eq "BLOCK" || [regexp {^sg13g2_(s?dfr|s?dll|s?lgcp)} [$master getName]]}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# instances of the combinational fan-in of some input pins, up to the registers
proc fanin_cone {iterms} {
    set cone {}
    set stack $iterms
    while {[llength $stack]} {
        set iterm [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set net [$iterm getNet]
        if {$net eq "NULL" || [set driver [driver_of $net]] eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[dict exists $cone [$inst getName]] || [sequential $inst]} {
            continue
        }
        dict set cone [$inst getName] 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend stack $input
            }
        }
    }
    return $cone
}

proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc distance {inst point} {
    set box [$inst getBBox]
    expr {abs(([$box xMin] + [$box xMax]) / 2.0 - [lindex $point 0]) + abs(([$box yMin] + [$box yMax]) / 2.0 - [lindex $point 1])}
}

# select flops, bits 63:56 of the front register
set select_nets {}
for {set bit 56} {$bit < 64} {incr bit} {
    set net [$block findNet "u_core.u_stream.front_data\[$bit\]"]
    if {$net eq "NULL" || [set driver [driver_of $net]] eq "NULL" || ![sequential [$driver getInst]]} {
        fail "no flop drives bit $bit of the front register"
    }
    lappend select_nets $net
    lappend select_flops [$driver getInst]
}

# The write term is the one net that feeds both the geometry registers' write enables and the input
# stage's own take of the beat, with loads that reach only the enables.
set write_gates {}
foreach inst [$block getInsts] {
    if {[regexp {^u_core\.u_geometry\.(scalar_gate|knot|u_last_value_gate)\M} [$inst getName]] \
            && [string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        lappend write_gates [$inst findITerm GATE]
    }
}
if {[llength $write_gates] != 39} {
    fail "[llength $write_gates] geometry write gates found, 39 expected"
}
set geometry [fanin_cone $write_gates]
set take_registers {}
foreach inst [$block getInsts] {
    if {[regexp {^u_core\.u_stream\.(s_axis_tready|front_valid|skid_valid)\$_DFFE?_PP?_$} [$inst getName]] && [sequential $inst]} {
        lappend take_registers [$inst findITerm D]
    }
}
if {[llength $take_registers] != 3} {
    fail "[llength $take_registers] input stage registers found, 3 expected"
}
set take [fanin_cone $take_registers]

set term {}
dict for {name flag} $geometry {
    if {![dict exists $take $name]} {
        continue
    }
    set net [[[$block findInst $name] getFirstOutput] getNet]
    set decoder_pins {}
    set shared 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [[$iterm getInst] getName]
        if {[dict exists $geometry $load] && ![dict exists $take $load]} {
            lappend decoder_pins $iterm
        } elseif {[dict exists $take $load]} {
            set shared 1
        }
    }
    if {[llength $decoder_pins] && $shared} {
        lappend term [list $net $decoder_pins]
    }
}
if {[llength $term] != 1} {
    fail "[llength $term] candidate write terms found, one expected"
}
lassign [lindex $term 0] term_net decoder_pins

# Polarity: back through inverters and buffers to the gate that forms the take, which must be an AND.
set inversions 0
set net $term_net
while 1 {
    set inst [[driver_of $net] getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_inv_} $master]} {
        incr inversions
    } elseif {![regexp {^sg13g2_buf_} $master]} {
        break
    }
    set net [[$inst findITerm A] getNet]
}
if {![regexp {^sg13g2_and\d_} $master] || $inversions % 2 != 1} {
    fail "the write term [$term_net getName] is not the complement of an AND ($master, $inversions inversions)"
}
puts "write term [$term_net getName], active low, formed by [$inst getName] ($master)"
foreach iterm $decoder_pins {
    puts "  decoder load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# spare clusters nearest the select flops and the decoder loads
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp "^${::spare_prefix}(\\d+)_nor2_0\$" [$inst getName] -> cluster]} {
        dict set clusters $cluster $inst
    }
}
proc nearest {clusters point skip} {
    set best {}
    dict for {cluster inst} $clusters {
        if {$cluster ni $skip} {
            lappend best [list [distance $inst $point] $cluster]
        }
    }
    lindex [lsort -real -index 0 $best] 0 1
}
set select_centre [centre $select_flops]
set decoder_centre [centre [lmap iterm $decoder_pins {$iterm getInst}]]
set first [nearest $clusters $select_centre {}]
set second [nearest $clusters $select_centre [list $first]]
set last [nearest $clusters $decoder_centre [list $first $second]]

# The zero detect stands beside the select flops, and one buffered wire carries its result to an OR gate
# beside the decoders: the write term there is active low, so a nonzero select holds it high.
proc spare {cluster suffix} {
    set inst [[ord::get_db_block] findInst "${::spare_prefix}${cluster}_$suffix"]
    if {$inst eq "NULL"} {
        fail "spare ${::spare_prefix}${cluster}_$suffix is missing"
    }
    return $inst
}
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}
set touched {}
proc hook {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] $net
}
set taken {}
proc take {cluster suffix inputs output point} {
    set inst [spare $cluster $suffix]
    foreach {pin net} $inputs {
        hook $inst $pin $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            hook $inst [[$iterm getMTerm] getName] $output
        }
    }
    lappend ::taken [list $inst $cluster $point]
}
set zero [lmap index {0 1 2 3} {new_net eco1_select_zero_$index}]
set half [lmap index {0 1} {new_net eco1_select_half_$index}]
set nonzero [new_net eco1_select_nonzero]
set nonzero_buffered [new_net eco1_select_nonzero_buffered]
set write_selected [new_net eco1_write_selected_n]

foreach {cluster suffix a b output} [list \
        $first nor2_0 [lindex $select_nets 0] [lindex $select_nets 1] [lindex $zero 0] \
        $first nor2_1 [lindex $select_nets 2] [lindex $select_nets 3] [lindex $zero 1] \
        $second nor2_0 [lindex $select_nets 4] [lindex $select_nets 5] [lindex $zero 2] \
        $second nor2_1 [lindex $select_nets 6] [lindex $select_nets 7] [lindex $zero 3] \
        $first and2 [lindex $zero 0] [lindex $zero 1] [lindex $half 0] \
        $second and2 [lindex $zero 2] [lindex $zero 3] [lindex $half 1] \
        $second nand2_0 [lindex $half 0] [lindex $half 1] $nonzero] {
    take $cluster $suffix [list A $a B $b] $output $select_centre
}
take $second buffer [list A $nonzero] $nonzero_buffered $select_centre
take $last or2 [list A $term_net B $nonzero_buffered] $write_selected $decoder_centre

# only the geometry decoders move onto the qualified term
foreach iterm $decoder_pins {
    set inst [$iterm getInst]
    hook $inst [[$iterm getMTerm] getName] $write_selected
}

# every touched net loses its wiring and is routed again
set listing [open $::env(ECO_NETS) w]
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net setWireOrdered 0
    puts $listing $name
}
close $listing

set report [open $::env(ECO_SPARES) w]
puts $report [format "%-22s %-28s %7s %12s" cell instance cluster distance_um]
foreach entry $taken {
    lassign $entry inst cluster point
    puts $report [format "%-22s %-28s %7d %12.1f" [[$inst getMaster] getName] [$inst getName] $cluster \
        [expr {[distance $inst $point] / $dbu}]]
}
close $report
puts "spares taken: [llength $taken] in clusters $first, $second and $last; [dict size $touched] nets touched"

write_def $::env(ECO_EDIT_DEF)
