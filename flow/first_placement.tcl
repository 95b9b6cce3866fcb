# after the first global placement: capture registers fixed beside the SRAMs, spare cells, then scan
# chains by position
source [file join [file dirname [info script]] capture.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
