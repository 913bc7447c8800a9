# Power grid: M1 and M2 rails, M5 and M6 straps, and M7 straps that carry the
# block's supply pins. Only M7 crosses the keep-out, because the routing
# obstructions there stop every strap below it.

# Global connections
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Core grid
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M7}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.544} -pitch {10.8} -offset {2.0} \
  -extend_to_boundary
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
# The default via array between M6 and M7 puts cuts 34 nm apart, below the
# 45 nm that the rule deck wants, so the cuts get an explicit pitch.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.34 0.08}

# Macros
# Their supply pins are M4 bars across the whole macro. The core grid's M5
# straps run over them and take the pins with M4 to M5 vias.
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro -default \
  -orient {R0 R180 MX MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid {macros} -layers {M4 M5}
