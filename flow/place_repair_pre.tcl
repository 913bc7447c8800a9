# Ahead of repair after global placement: the clock root to the pin, and the
# test ports made visible to repair
set here [file dirname [info script]]
source [file join $here clock_root.tcl]
source [file join $here test_ports.tcl]
