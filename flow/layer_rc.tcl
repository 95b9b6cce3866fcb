source $::env(PLATFORM_DIR)/setRC.tcl

# Sign-off times the slow corner on max RC and the fast one on min RC, with every wire capacitance of
# the nominal extraction scaled by 1.12 and 0.88. Estimates take the platform's values scaled alike.
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set lines [split [read $stream] \n]
close $stream
set matched 0
set corners 0
foreach {corner scale} {slow 1.12 fast 0.88} {
    if {[sta::find_corner $corner] eq "NULL"} {
        continue
    }
    incr corners
    foreach line $lines {
        if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer ohms farads]} {
            set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}] -corner $corner
            incr matched
        } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind ohms farads]} {
            set_wire_rc $kind -resistance $ohms -capacitance [expr {$farads * $scale}] -corner $corner
            incr matched
        }
    }
}
if {!$corners || $matched != 7 * $corners} {
    error "layer_rc: $matched scaled values for $corners corners from the platform's RC file, 7 a corner expected"
}
