# Pin order by interface and edge, following the data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr { double([$die dx]) / $dbu }]
set height [expr { double([$die dy]) / $dbu }]

proc bus { name msb lsb } {
  set bits {}
  for { set i $lsb } { $i <= $msb } { incr i } {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

# Spreads pins evenly over one edge from start to end (um, south to north or
# west to east), each on the nearest routing track.
proc place_edge_pins { pins edge start end } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if { $edge == "west" || $edge == "east" } {
    set layer M4
    set size {0.096 0.024}
  } else {
    set layer M5
    set size {0.024 0.096}
  }
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if { $edge == "west" || $edge == "east" } {
    lassign [$grid getGridPatternY 0] origin tracks step
  } else {
    lassign [$grid getGridPatternX 0] origin tracks step
  }
  set count [llength $pins]
  set pitch [expr { $count > 1 ? ($end - $start) / ($count - 1) : 0 }]
  set position $start
  foreach pin $pins {
    set track [expr { round(($position * $dbu - $origin) / $step) * $step + $origin }]
    set along [expr { double($track) / $dbu }]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list [expr { double([$die xMax]) / $dbu }] $along] }
      south { set location [list $along 0] }
      north { set location [list $along [expr { double([$die yMax]) / $dbu }]] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr { $position + $pitch }]
  }
}

set edge_gap 2.0

# Grid in, west above the keep-out: control at the south end, then layers 0-1
# beside the first ingress register file and layers 2-3 beside the second
set grid_pins [concat s_grid_tready s_grid_tvalid s_grid_tlast [bus s_grid_tuser 1 0] \
  [bus s_grid_tdata 127 0]]
place_edge_pins $grid_pins west [expr { $height / 3 + $edge_gap }] [expr { $height - $edge_gap }]

# Samples out, east: data from the south, sideband and handshake nearest the
# egress banks in the north-east
set egress_pins [concat [bus m_egress_tdata 127 0] m_egress_tlast [bus m_egress_tuser 7 0] \
  m_egress_tvalid m_egress_tready]
place_edge_pins $egress_pins east $edge_gap [expr { $height - $edge_gap }]

# Weight stream, north west half
set weight_pins [concat s_wt_tready s_wt_tvalid s_wt_tlast [bus s_wt_tdata 63 0]]
place_edge_pins $weight_pins north $edge_gap [expr { $width / 2 - $edge_gap }]

# AXI4-Lite, north east half, one channel after another
set axil_pins [concat \
  s_axil_awvalid s_axil_awready [bus s_axil_awaddr 11 0] \
  s_axil_wvalid s_axil_wready [bus s_axil_wstrb 3 0] [bus s_axil_wdata 31 0] \
  s_axil_bvalid s_axil_bready [bus s_axil_bresp 1 0] \
  s_axil_arvalid s_axil_arready [bus s_axil_araddr 11 0] \
  s_axil_rvalid s_axil_rready [bus s_axil_rresp 1 0] [bus s_axil_rdata 31 0]]
place_edge_pins $axil_pins north [expr { $width / 2 + $edge_gap }] [expr { $width - $edge_gap }]

# Clock, reset, stop and strobe, mid-south with the clock at the centre
set clock_pins {symbol_strobe rst_n clk_core clk_stop_req clk_stop_ack}
set clock_pitch 1.0
place_edge_pins $clock_pins south [expr { $width / 2 - 2 * $clock_pitch }] \
  [expr { $width / 2 + 2 * $clock_pitch }]

# Test, south east of the clock
set test_pins [concat scan_clk test_mode scan_en [bus scan_in 15 0] [bus scan_out 15 0]]
place_edge_pins $test_pins south [expr { $width / 2 + 8.0 }] [expr { $width * 0.75 }]

# Every signal port must have been placed by the lists above
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 901 "Pins without a place in the pin order: $unplaced"
}
