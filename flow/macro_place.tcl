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
# The row starts at the west edge of the core, flush with its south edge. Its
# units are spread evenly over MEMORY_ROW_SPAN of the core width, or stand back
# to back if that is 0. x is kept on the site grid.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set memory_width [[$reference_memory getMaster] getWidth]
set memory_height [[$reference_memory getMaster] getHeight]
set channel_width [expr { int(ceil($channel * $dbu / $site_width)) * $site_width }]
proc on_site_grid { x } {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set origin [[$block getCoreArea] xMin]
  return [expr { $origin + int(ceil(double($x - $origin) / $site_width)) * $site_width }]
}

set row_width 0
foreach unit $units {
  incr row_width [expr { [llength $unit] * ($memory_width + $site_width) + $channel_width }]
}
if { $row_width > [$core dx] } {
  utl::error FLW 912 "Memory row is [expr { double($row_width) / $dbu }] um, wider than the core"
}

set gap 0
if { $::env(MEMORY_ROW_SPAN) > 0 && [llength $units] > 1 } {
  set span [expr { $::env(MEMORY_ROW_SPAN) * [$core dx] }]
  set gap [expr { int(($span - $row_width) / ([llength $units] - 1) / $site_width) * $site_width }]
  set gap [expr { max($gap, 0) }]
}

set x [$core xMin]
set y [$core yMin]
set channels {}
foreach unit $units {
  if { $x > [$core xMin] } {
    incr x $gap
  }
  set first [lindex $unit 0]
  place_macro -macro_name [$first getName] -orientation MY -exact \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  incr x $memory_width
  set x [on_site_grid $x]
  lappend channels [list $x [expr { $x + $channel_width }]]
  incr x $channel_width
  if { [llength $unit] == 2 } {
    set second [lindex $unit 1]
    place_macro -macro_name [$second getName] -orientation R0 -exact \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    incr x $memory_width
    set x [on_site_grid $x]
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
