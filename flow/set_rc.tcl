# Wire parasitics for estimates before extraction

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires
# The routed trees run on M2 to M6, so no one layer's values fit them. The
# capacitance is the extracted mean of the release 1.1 clock nets, and the
# resistance the value at which the estimated tree arrivals of that layout
# came closest to the extracted ones (make clock-wire-model, plan section
# "Clock wire model").
set_wire_rc -clock -resistance 0.015 -capacitance 0.142
