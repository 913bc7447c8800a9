# Scan chains first, then the spare cells, which stay off the chains
set here [file dirname [info script]]
source [file join $here scan_stitch.tcl]
source [file join $here spare_cells.tcl]
