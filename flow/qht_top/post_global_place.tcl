# After global placement: the scan chains, then the spare cells

source [file join [file dirname [info script]] .. common scan_stitch.tcl]
source [file join [file dirname [info script]] .. common spare_cells.tcl]
