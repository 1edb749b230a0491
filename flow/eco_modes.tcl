# In shift the sign-off constraints hold scan_en at 1. OpenSTA then passes no
# clock edge through a clock gate whose test enable is held at 1, and leaves
# the registers behind the gates untimed: on the globally placed database of run
# hold-margin, 473 of the 9,948 scan inputs had a hold slack under
# constraints/shift.sdc, and all of them with this fix-up. The constant goes on
# the scan flops' SE pins instead of the port, so that each flop shifts through
# SI, and the gates' enables, which the constant holds open, are left out of
# timing by a false path from scan_en. Functional mode is read as written.
proc mode_timing_fixups { mode } {
  if { $mode eq "func" } {
    return
  }
  if { $mode ne "shift" } {
    error "unknown mode $mode"
  }
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lappend flops [get_pins "[$inst getName]/SE"]
    }
  }
  if { [llength $flops] == 0 } {
    error "shift mode: no scan flop"
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $flops
  set_false_path -from [get_ports scan_en]
  puts "shift mode: scan_en held at 1 on [llength $flops] scan flop SE pins, clock gates' enables not timed"
}
