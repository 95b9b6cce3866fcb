source $::env(FLOW_VARIABLES)

# layout with its register copies
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(MERGE_DEF)
set block [ord::get_db_block]

# The source of a pin's net through buffers and inverters: driver, pin and polarity. Tie cells count
# as constants, and a copy's driver as its original, so that copies of copies compare.
proc source_of {net} {
    set polarity 0
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [list port [[lindex [$net getBTerms] 0] getName] $polarity]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list undriven [$net getName] $polarity]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            set net [[$inst findITerm A] getNet]
            set polarity [expr {!$polarity}]
        } elseif {[regexp {^sg13g2_tie(hi|lo)} $master -> level]} {
            return [list constant $level $polarity]
        } else {
            regsub {_copy_\d+_\d+$} [$inst getName] {} name
            return [list $name [[$driver getMTerm] getName] $polarity]
        }
    }
    return [list open "" $polarity]
}

# Each copy must take the same data, clock, reset and shift enable as its register, from the same
# sources; its shift input is left out, because scan_en holds it off in functional mode.
set copies {}
set faults {}
foreach inst [$block getInsts] {
    if {![regexp {^(.*)_copy_\d+_\d+$} [$inst getName] -> name]} {
        continue
    }
    set original [$block findInst $name]
    if {$original eq "NULL"} {
        lappend faults "[$inst getName] has no register $name"
        continue
    }
    set kind [regsub {_\d+$} [[$inst getMaster] getName] {}]
    if {$kind ne [regsub {_\d+$} [[$original getMaster] getName] {}]} {
        lappend faults "[$inst getName] is a [[$inst getMaster] getName], its register a [[$original getMaster] getName]"
    }
    foreach iterm [$original getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $pin eq "SCD"} {
            continue
        }
        set mine [$inst findITerm $pin]
        set want [source_of [$iterm getNet]]
        set have [expr {$mine eq "NULL" ? "none" : [source_of [$mine getNet]]}]
        if {$have ne $want} {
            lappend faults "[$inst getName]/$pin comes from {$have}, its register's from {$want}"
        }
    }
    lappend copies [list $inst $original]
}
if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
        puts "FAIL  $fault"
    }
    puts "merge_copies: FAIL [llength $faults] differences between copies and their registers"
    exit 1
}

# every load of a copy goes back to its register, and the copy is removed
foreach pair $copies {
    lassign $pair inst original
    foreach pin {Q Q_N} {
        set from [$inst findITerm $pin]
        if {$from eq "NULL" || [$from getNet] eq "NULL"} {
            continue
        }
        set to [$original findITerm $pin]
        if {[$to getNet] eq "NULL"} {
            $to connect [odb::dbNet_create $block "[$original getName]_[string tolower $pin]_merged"]
        }
        foreach load [[$from getNet] getITerms] {
            if {[$load isInputSignal]} {
                [$load getNet] setDoNotTouch 0
                $load disconnect
                $load connect [$to getNet]
            }
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} $::env(MERGE_OUTPUT)
puts "merge_copies: [llength $copies] register copies take the sources of their registers and were merged back"
