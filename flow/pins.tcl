set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr { double([$die xMin]) / $dbu }]
set die_y0 [expr { double([$die yMin]) / $dbu }]
set die_x1 [expr { double([$die xMax]) / $dbu }]
set die_y1 [expr { double([$die yMax]) / $dbu }]
set die_width [expr { $die_x1 - $die_x0 }]
set die_height [expr { $die_y1 - $die_y0 }]

# Pins of one group take consecutive slots along an edge and alternate between
# the two layers of that edge, each snapped to its own track grid.
set ::pin_slot_pitch 0.192
set ::pin_die [list $die_x0 $die_y0 $die_x1 $die_y1]

proc track_coordinate { layer_name along value } {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer_name]]
  set dbu [$block getDbUnitsPerMicron]
  if { $along eq "y" } {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set target [expr { round($value * $dbu) }]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if { abs($track - $target) < abs($best - $target) } {
      set best $track
    }
  }
  return [expr { double($best) / $dbu }]
}

proc place_group { names side layers center } {
  lassign $::pin_die die_x0 die_y0 die_x1 die_y1
  set pitch $::pin_slot_pitch
  set first [expr { $center - ([llength $names] - 1) * $pitch / 2.0 }]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr { $index % 2 }]]
    set position [expr { $first + $index * $pitch }]
    switch $side {
      west  { set location [list $die_x0 [track_coordinate $layer y $position]] }
      east  { set location [list $die_x1 [track_coordinate $layer y $position]] }
      south { set location [list [track_coordinate $layer x $position] $die_y0] }
      north { set location [list [track_coordinate $layer x $position] $die_y1] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc bus { name width } {
  set bits {}
  for { set bit 0 } { $bit < $width } { incr bit } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# WEST: CHANNELIZER, CORE CLOCK AND RESET
set west [concat [bus chan_data 128] core_rst_n core_clk chan_valid \
  [lrange [bus chan_data 256] 128 end]]
place_group $west west {M4 M6} [expr { $die_y0 + $die_height / 2.0 }]

# EAST: REPORT
set east [concat [bus rpt_data 64] rpt_valid rpt_last rpt_ready]
place_group $east east {M4 M6} [expr { $die_y0 + $die_height / 2.0 }]

# NORTH: FABRIC
# Centred at three quarters of the width, above the east end of the packet unit
# and both FIFOs, which the placer puts along the north edge.
set north [concat [bus fab_in_data 32] fab_in_valid fab_in_last fab_in_ready \
  fab_clk fab_rst_n \
  fab_out_ready fab_out_valid fab_out_last [bus fab_out_data 32]]
place_group $north north {M5 M7} [expr { $die_x0 + 0.75 * $die_width }]

# SOUTH: TEST
# Chain i of the core clock is stitched within the i-th strip of flops from the
# west, so its ports sit under the middle of that strip. The fabric chain
# leaves at the east end.
set core_chains [expr { $::env(SCAN_CHAINS) - $::env(SCAN_FABRIC_CHAINS) }]
set strip [expr { $die_width / $core_chains }]
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  place_group [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south {M5 M7} \
    [expr { $die_x0 + ($chain + 0.5) * $strip }]
}
for { set chain $core_chains } { $chain < $::env(SCAN_CHAINS) } { incr chain } {
  place_group [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south {M5 M7} \
    [expr { $die_x1 - 2.0 - ($chain - $core_chains) * 4 * $::pin_slot_pitch }]
}
place_group {scan_en scan_mode} south {M5 M7} \
  [expr { $die_x0 + $die_width / 2.0 + $strip / 4.0 }]

# Every port must have been placed by a rule above.
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 901 "Ports without a pin rule: $unplaced"
}
