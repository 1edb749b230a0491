read_db $::env(CHECK_ODB)

# Units get their own highlight colour, so the picture shows where the placer
# put each of them.
proc save_placement_image { } {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Shape Types/Special Routing/*" visible false

  # Instance names keep escaped brackets, so "??" stands for "\[" and "\]".
  set groups {
    {g_lane??0??.*} {g_lane??1??.*} {g_lane??2??.*} {g_lane??3??.*}
    {u_reduce.*} {u_newton.*} {u_capture.* g_sample*} {u_packet.* u_fifo* u_fabric* u_report.* u_flush.*}
  }
  set colour 0
  foreach patterns $groups {
    foreach pattern $patterns {
      catch { select -type Inst -name $pattern -highlight $colour }
    }
    incr colour
  }
  gui::clear_selections

  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr { $height / 1200.0 }] $::env(IMAGE_FILE)
}

gui::show save_placement_image false
