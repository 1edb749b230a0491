set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set lanes $::env(LANES)
set channel $::env(MEMORY_CHANNEL)

# MEMORIES BY QUERY
set sample_memories [dict create]
set reference_memory ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram7_256x32" } {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if { [regexp {^g_sample\[(\d+)\]\.u_sram\.u_macro$} $name -> index] } {
    dict set sample_memories $index $inst
  } elseif { $name eq "u_sram_ref.u_macro" } {
    set reference_memory $inst
  } else {
    utl::error FLW 910 "Memory $name is neither a sample nor the reference memory"
  }
}
if { [dict size $sample_memories] != 8 || $reference_memory eq "" } {
  utl::error FLW 911 "Expected eight sample memories and one reference memory"
}

# ROW ORDER
# Sample memory k serves lane k mod LANES. The memories of one lane face each
# other in pairs across a pin channel, one of each pair mirrored so that its
# pins are on the east edge. The reference memory feeds every lane, so it goes
# where it splits the row most evenly.
set groups {}
for { set lane 0 } { $lane < $lanes } { incr lane } {
  set members {}
  for { set index $lane } { $index < 8 } { incr index $lanes } {
    lappend members [dict get $sample_memories $index]
  }
  lappend groups $members
}

set best_split 0
set best_imbalance 9
set left 0
for { set split 0 } { $split <= $lanes } { incr split } {
  set imbalance [expr { abs(2 * $left - 8) }]
  if { $imbalance < $best_imbalance } {
    set best_imbalance $imbalance
    set best_split $split
  }
  if { $split < $lanes } {
    incr left [llength [lindex $groups $split]]
  }
}
set groups [linsert $groups $best_split [list $reference_memory]]

# A unit is a mirrored memory, its channel, and the memory that faces it, or a
# lone mirrored memory with its channel on the east.
set units {}
foreach members $groups {
  for { set index 0 } { $index < [llength $members] } { incr index 2 } {
    lappend units [lrange $members $index [expr { $index + 1 }]]
  }
}

# PLACEMENT
# The row is flush with the core's south edge and x is kept on the site grid.
# With MEMORY_ROW_SPAN at 0 the units stand back to back from the west edge of
# the core. Otherwise the row covers that part of the core width, centred, with
# the reference memory centred on the core's centre line and the units on each
# side of it evenly spaced.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set memory_width [[$reference_memory getMaster] getWidth]
set memory_height [[$reference_memory getMaster] getHeight]
set memory_pitch [expr { int(ceil(double($memory_width) / $site_width)) * $site_width }]
set channel_width [expr { int(ceil($channel * $dbu / $site_width)) * $site_width }]
proc on_site_grid { x } {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set origin [[$block getCoreArea] xMin]
  return [expr { $origin + int(ceil(double($x - $origin) / $site_width)) * $site_width }]
}

set widths {}
set row_width 0
foreach unit $units {
  set width [expr { [llength $unit] * $memory_pitch + $channel_width }]
  lappend widths $width
  incr row_width $width
}
if { $row_width > [$core dx] } {
  utl::error FLW 912 "Memory row is [expr { double($row_width) / $dbu }] um, wider than the core"
}

set starts {}
if { $::env(MEMORY_ROW_SPAN) == 0 } {
  set x [$core xMin]
  foreach width $widths {
    lappend starts $x
    incr x $width
  }
} else {
  set reference_unit [lsearch -exact $units [list $reference_memory]]
  set span [expr { $::env(MEMORY_ROW_SPAN) * [$core dx] }]
  set west_end [expr { [$core xCenter] - $span / 2 }]
  set east_end [expr { [$core xCenter] + $span / 2 }]
  set reference_x [on_site_grid [expr { [$core xCenter] - $memory_width / 2 }]]
  set reference_width [lindex $widths $reference_unit]

  set west_width 0
  foreach width [lrange $widths 0 [expr { $reference_unit - 1 }]] {
    incr west_width $width
  }
  set east_width [expr { $row_width - $west_width - $reference_width }]
  set west_gap 0
  if { $reference_unit > 0 } {
    set west_gap [expr { int(floor(($reference_x - $west_end - $west_width) \
      / $reference_unit / $site_width)) * $site_width }]
  }
  set east_units [expr { [llength $units] - $reference_unit - 1 }]
  set east_gap 0
  if { $east_units > 0 } {
    set east_gap [expr { int(floor(($east_end - $reference_x - $reference_width - $east_width) \
      / $east_units / $site_width)) * $site_width }]
  }
  if { $west_gap < 0 || $east_gap < 0 } {
    utl::error FLW 913 "Memory row does not fit in [expr { $span / $dbu }] um with the reference memory centred"
  }

  set x [expr { $reference_x - $west_width - $reference_unit * $west_gap }]
  foreach width [lrange $widths 0 [expr { $reference_unit - 1 }]] {
    lappend starts $x
    incr x [expr { $width + $west_gap }]
  }
  lappend starts $reference_x
  set x [expr { $reference_x + $reference_width + $east_gap }]
  foreach width [lrange $widths [expr { $reference_unit + 1 }] end] {
    lappend starts $x
    incr x [expr { $width + $east_gap }]
  }
  puts [format "Memory row gaps: %.3f um west of the reference memory, %.3f um east" \
    [expr { double($west_gap) / $dbu }] [expr { double($east_gap) / $dbu }]]
}

set y [$core yMin]
set channels {}
foreach unit $units x $starts {
  set first [lindex $unit 0]
  place_macro -macro_name [$first getName] -orientation MY -exact \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  incr x $memory_pitch
  lappend channels [list $x [expr { $x + $channel_width }]]
  incr x $channel_width
  if { [llength $unit] == 2 } {
    set second [lindex $unit 1]
    place_macro -macro_name [$second getName] -orientation R0 -exact \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  }
}

foreach inst [concat [dict values $sample_memories] $reference_memory] {
  $inst setPlacementStatus FIRM
  puts [format "%-28s %-3s x %8.3f y %8.3f" [$inst getName] [$inst getOrient] \
    [expr { double([lindex [$inst getLocation] 0]) / $dbu }] \
    [expr { double([lindex [$inst getLocation] 1]) / $dbu }]]
}

# CHANNEL BLOCKAGES
# The channels hold the read registers and the hold buffers of the memory
# inputs. A partial blockage up to just above the memories keeps the placer
# from filling them, and their mouths, with lane logic.
set mouth [expr { $y + $memory_height + round(2.0 * $dbu) }]
foreach span $channels {
  lassign $span x0 x1
  set blockage [odb::dbBlockage_create $block $x0 $y $x1 $mouth]
  $blockage setMaxDensity $::env(MEMORY_CHANNEL_DENSITY)
}
