# Wire parasitics for estimates before extraction

source $::env(PLATFORM_DIR)/setRC.tcl

# The router keeps the tree on its own layers, so the estimate takes the
# lowest of them instead of the platform's mean of 51 ohm/um.
set_wire_rc -clock -layer $::env(MIN_CLK_ROUTING_LAYER)
