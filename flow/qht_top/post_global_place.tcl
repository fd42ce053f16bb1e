# After global placement: the scan chains

source [file join [file dirname [info script]] .. common scan_stitch.tcl]
