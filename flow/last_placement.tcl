# after detailed placement: copies of registers with too many loads, when a limit is set, then the scan
# enable tree
if {[info exists ::env(REGISTER_LOAD_LIMIT)] && $::env(REGISTER_LOAD_LIMIT) ne ""} {
    source [file join [file dirname [info script]] clone.tcl]
}
source [file join [file dirname [info script]] scan_enable.tcl]
