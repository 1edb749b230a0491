# Timing of the ECO database after its reroute, in one mode and one corner:
# TIMING_ODB (7_eco.odb), TIMING_SPEF (its parasitics, extracted afresh),
# TIMING_SDC (constraints/func.sdc or constraints/shift.sdc) and TIMING_CORNER
# (SS or FF). Prints one line
#   ECO_CHECK MODE CORNER setup WNS hold WNS missing N
# with the slacks in ps and N the endpoints with negative setup or hold slack,
# and exits with an error if N is not 0. The ECO target runs it for both modes
# at SS and FF (flow/flow.mk).

source [file join [file dirname [file dirname [file normalize [info script]]]] scripts timing_session.tcl]
source [file join [file dirname [file normalize [info script]]] eco_modes.tcl]

set mode [file rootname [file tail [session_setting TIMING_SDC]]]
set ::env(TIMING_SDC) [mode_constraints [session_setting TIMING_SDC] [session_setting ECO_CHECK_DIR]]
set corner [open_corner]

proc side_figures { side } {
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
              -slack_max 0.0]
  set missing 0
  foreach end $ends {
    if { [get_property $end slack] < 0 } {
      incr missing
    }
  }
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
                        -sort_by_slack] 0]
  if { $worst eq "" } {
    error "no $side path in mode [session_setting TIMING_SDC]"
  }
  return [list [get_property $worst slack] $missing]
}

lassign [side_figures max] setup setup_missing
lassign [side_figures min] hold hold_missing
set missing [expr { $setup_missing + $hold_missing }]
puts [format "ECO_CHECK %s %s setup %.1f hold %.1f missing %d" $mode $corner $setup $hold $missing]
if { $missing != 0 } {
  report_checks -path_delay min_max -group_path_count 5 -format full_clock_expanded
  error "ECO check: $missing endpoints miss in mode $mode at $corner"
}
