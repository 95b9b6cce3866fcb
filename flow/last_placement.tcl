# after detailed placement: copies of registers with too many loads, when a limit is set, the scan enable
# tree, then setup repair
if {[info exists ::env(REGISTER_LOAD_LIMIT)] && $::env(REGISTER_LOAD_LIMIT) ne ""} {
    source [file join [file dirname [info script]] clone.tcl]
}
source [file join [file dirname [info script]] scan_enable.tcl]
source [file join [file dirname [info script]] place_timing.tcl]
