# In shift the sign-off constraints hold scan_en at 1. OpenSTA then passes no
# clock edge through a clock gate whose test enable is held at 1, and leaves
# the registers behind the gates untimed: on the globally placed database of run
# hold-margin, 473 of the 9,948 scan inputs had a hold slack under
# constraints/shift.sdc, and all of them with this fix-up. The constant goes on
# the scan flops' SE pins instead of the port, so that each flop shifts through
# SI, and the gates' enables, which the constant holds open, are left out of
# timing by a false path from scan_en. It must act before the port delays are
# set, since these count from the mean clock arrival over the registers that
# the clock reaches (run record hold-a), so it replaces the port's constant in
# a run-time copy of the constraints.
proc shift_case_at_flops { } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lappend pins [get_pins "[$inst getName]/SE"]
    }
  }
  if { [llength $pins] == 0 } {
    error "shift mode: no scan flop"
  }
  set_case_analysis 1 $pins
  set_false_path -from [get_ports scan_en]
  puts "shift mode: scan_en held at 1 on [llength $pins] scan flop SE pins, clock gates' enables not timed"
}

# The constraints to read for a mode: functional as written, shift as a copy in
# folder with the fix-up in place of the port's constant.
proc mode_constraints { sdc folder } {
  set mode [file rootname [file tail $sdc]]
  if { $mode eq "func" } {
    return $sdc
  }
  if { $mode ne "shift" } {
    error "unknown mode $mode"
  }
  set stream [open $sdc]
  set lines [split [read $stream] "\n"]
  close $stream
  set constant "set_case_analysis 1 \[get_ports scan_en\]"
  set found [lsearch -all -exact $lines $constant]
  if { [llength $found] != 1 } {
    error "shift mode: $sdc holds '$constant' [llength $found] times, not once"
  }
  set copy [file join $folder shift_case_at_flops.sdc]
  set stream [open $copy w]
  puts -nonewline $stream [join [lreplace $lines $found $found ::shift_case_at_flops] "\n"]
  close $stream
  return $copy
}
