set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIZED AREA
# Flops are counted at the size of the scan twin that replaces them after the
# floorplan, so the utilization holds for the scan netlist.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] } {
    set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    set area [expr { double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu }]
    incr flops
  }
  set cell_area [expr { $cell_area + $area }]
}

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set utilization [expr { $::env(FLOORPLAN_UTILIZATION) / 100.0 }]
set margin $::env(FLOORPLAN_MARGIN)

# OUTLINE
# The ratio applies to the die, which integration receives. The core height
# comes from the core area at that ratio, in whole rows, and the core width is
# the die width less the margin, in whole sites.
if { [env_var_exists_and_non_empty CORE_AREA] } {
  lassign $::env(CORE_AREA) x0 y0 x1 y1
  set width [expr { $x1 - $x0 }]
  set height [expr { $y1 - $y0 }]
  puts [format "Outline fixed in the configuration: core %.3f x %.3f um" $width $height]
} else {
  set core_area [expr { ($cell_area + $macro_area) / $utilization }]
  set height [expr { sqrt($core_area / $::env(FLOORPLAN_ASPECT)) }]
  set height [expr { ceil($height / $row_height) * $row_height }]
  set die_width [expr { $::env(FLOORPLAN_ASPECT) * ($height + 2 * $margin) }]
  set width [expr { round(($die_width - 2 * $margin) / $site_width) * $site_width }]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr { $margin + $width }] [expr { $margin + $height }]]
  set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
    [expr { 2 * $margin + $width }] [expr { 2 * $margin + $height }]]
}

set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "standard cells      %10.1f um2 (%d flops at scan size)" $cell_area $flops]
puts $report [format "macros              %10.1f um2" $macro_area]
puts $report [format "core                %10.3f x %.3f um" $width $height]
puts $report [format "utilization         %10.1f %%" \
  [expr { 100.0 * ($cell_area + $macro_area) / ($width * $height) }]]
puts $report "CORE_AREA = $::env(CORE_AREA)"
puts $report "DIE_AREA  = $::env(DIE_AREA)"
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
puts $report [format "die                 %10.3f x %.3f um, %.4f:1, %.1f um2" \
  [expr { $die_x1 - $die_x0 }] [expr { $die_y1 - $die_y0 }] \
  [expr { ($die_x1 - $die_x0) / ($die_y1 - $die_y0) }] \
  [expr { ($die_x1 - $die_x0) * ($die_y1 - $die_y0) }]]
close $report
puts [exec cat $::env(REPORTS_DIR)/outline.txt]
