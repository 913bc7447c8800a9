# Wire parasitics for estimates before extraction

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires
# The routed trees run on M2 to M6, so no one layer's values fit them. The
# capacitance is the extracted mean of the release 1.1 clock nets, and the
# resistance the value at which the estimate of that layout read its latest
# core sink and worst crossing pair closest to extraction. The estimator
# gives these values to the trees' upper nets only, and the leaf nets keep
# the signal values, so the resistance is a fitted figure for that mix
# (make clock-wire-model, plan section "Clock wire model").
set_wire_rc -clock -resistance 0.015 -capacitance 0.142
