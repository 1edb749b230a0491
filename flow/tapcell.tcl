tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# CHANNEL ROWS
# tapcell leaves short rows beside the memories without taps. Every row
# segment gets a tap at each end here, so no cell is far from one.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set taps_by_y [dict create]
foreach inst [$block getInsts] {
  if { [$inst getMaster] eq $tap_master } {
    lassign [$inst getLocation] x y
    dict lappend taps_by_y $y $x
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if { [dict exists $taps_by_y [$box yMin]] } {
    foreach x [dict get $taps_by_y [$box yMin]] {
      if { $x >= [$box xMin] && $x < [$box xMax] } {
        set covered 1
        break
      }
    }
  }
  if { $covered } {
    continue
  }
  foreach x [list [$box xMin] [expr { [$box xMax] - $tap_width }]] {
    set tap [odb::dbInst_create $block $tap_master "TAP_CHANNEL_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus LOCKED
    incr added
  }
}
puts "Taps added in rows without one: $added"
