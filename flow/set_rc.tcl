# Wire parasitics for estimates before extraction

source $::env(PLATFORM_DIR)/setRC.tcl

# The tree is routed on M5 and above, not at the platform's mean of 51 ohm/um
set_wire_rc -clock -layer M5
