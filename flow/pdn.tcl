# Power grid: M1 and M2 rails, M5 and M6 straps, and M7 straps that carry the
# block's supply pins. Only M7 crosses the keep-out, because the routing
# obstructions there stop every strap below it.

# Global connections
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Keep-out width, from its routing obstruction at the die's corner
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set keepout_x [$core xMin]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] == "M6" && [$box xMin] == [$die xMin] && [$box yMin] == [$die yMin] } {
    set keepout_x [$box xMax]
  }
}

# Core grid
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M7}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
set m5_pitch 5.4
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch $m5_pitch -offset {0.300}
# The M6 pairs start 1.863 um up, which keeps a VSS strap off the 80 nm gap
# between the two ingress register files, where pdngen finds no room for
# M5 to M6 vias.
add_pdn_stripe -grid {core} -layer {M6} -width {0.544} -spacing {0.072} -pitch {5.4} -offset {1.863}

# M7 straps
# Across the keep-out's width they are packed 0.104 um apart, because there
# the keep-out's bump and the west column north of it hang on M7 alone. East
# of it they stand at 2.16 um, which leaves M7 tracks between them.
set west_pitch 1.296
set west_offset 0.1
set west_pairs [expr { int(ceil((double($keepout_x - [$core xMin]) / $dbu - $west_offset) / $west_pitch)) }]
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.104} -pitch $west_pitch \
  -offset $west_offset -number_of_straps $west_pairs -extend_to_boundary
# The east straps start 0.536 um past the last west strap, because pdngen
# dropped the first east strap when the two sets met 0.104 um apart.
set last_west [expr { $west_offset + ($west_pairs - 0.5) * $west_pitch }]
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.536} -pitch {2.16} \
  -offset [expr { $last_west + 1.08 }] -extend_to_boundary

add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
# The default via array between M6 and M7 puts cuts 34 nm apart, below the
# 45 nm that the rule deck wants, so the cuts get an explicit pitch.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.34 0.08}

# Narrow macros
# A macro narrower than two M5 pitches gets one or two core straps per net
# over its M4 bars, too few for its current. Such macros (the ingress
# register files) get M5 straps of their own at a fifth of the pitch.
set narrow {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [$master getWidth] < 2 * $m5_pitch * $dbu } {
    lappend narrow [$master getName]
  }
}
if { $narrow != {} } {
  define_pdn_grid -name {narrow_macros} -voltage_domains {CORE} -macro -cells [lsort -unique $narrow] \
    -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid {narrow_macros} -layer {M5} -width {0.12} -spacing {0.42} -pitch {1.08} -offset {0.3}
  add_pdn_connect -grid {narrow_macros} -layers {M4 M5}
  add_pdn_connect -grid {narrow_macros} -layers {M5 M6}
}

# Other macros
# Their supply pins are M4 bars across the whole macro. The core grid's M5
# straps run over them and take the pins with M4 to M5 vias.
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro -default \
  -orient {R0 R180 MX MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid {macros} -layers {M4 M5}
