source [file join [file dirname [file normalize [info script]]] timing_session.tcl]

set insertion_cap_ps 350.0
set skew_cap_ps 80.0

# Rising-edge arrival of the clock at a sink, in ps, or "" where the clock does not reach it upright.
proc sink_arrival {pin clock_name side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  set tag [$path tag]
  if {[string first "(clock ideal)" $tag] >= 0} {
    error "$clock_name is ideal at [get_full_name $pin]"
  }
  if {![regexp "\\s[string map {[ \\[ ] \\]} $clock_name] \\^ \\(clock prop\\)" $tag]} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

proc carries_clock {pin clock_name} {
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq $clock_name} {
      return 1
    }
  }
  return 0
}

proc measure {} {
  set corner [open_corner]
  if {!$::clock_tree_built} {
    error "the database has no clock tree"
  }
  set clock_name [session_setting TIMING_CLOCK core_clk]
  if {[llength [get_clocks -quiet $clock_name]] != 1} {
    error "no clock $clock_name in the constraints"
  }
  report_worst_slack -max

  # SINKS
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [$pin instance] liberty_cell]
    lappend sinks $pin [expr {[get_property $cell is_memory] ? "memory" : "register"}]
  }
  foreach instance [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    lappend sinks [get_pins -of_objects $instance -filter "lib_pin_name == CLK"] "gate"
  }

  # ARRIVALS
  set late {}
  set early {}
  set upright 0
  set inverted {}
  dict set count register 0
  dict set count memory 0
  dict set count gate 0
  foreach {pin kind} $sinks {
    if {![carries_clock $pin $clock_name]} continue
    set arrival [sink_arrival $pin $clock_name max]
    if {$arrival eq ""} {
      lappend inverted [get_full_name $pin]
      continue
    }
    lappend late [list $arrival [get_full_name $pin] $kind]
    lappend early [list [sink_arrival $pin $clock_name min] [get_full_name $pin] $kind]
    dict incr count $kind
  }
  if {[llength $inverted]} {
    error "$clock_name reaches [llength $inverted] sinks inverted or not at all, such as [lindex $inverted 0]"
  }
  if {![llength $late]} {
    error "$clock_name reaches no sink"
  }
  if {[dict get $count register] == 0} {
    error "$clock_name reaches no register"
  }

  # FIGURES
  set late [lsort -real -index 0 $late]
  set early [lsort -real -index 0 $early]
  lassign [lindex $late 0] first_ps first_pin first_kind
  lassign [lindex $late end] last_ps last_pin last_kind
  set insertion $last_ps
  set skew [expr {$last_ps - $first_ps}]
  dict for {kind number} $count {
    puts [format "sinks_%s %d" $kind $number]
  }
  foreach kind {register memory gate} {
    set times {}
    foreach sink $late {
      if {[lindex $sink 2] eq $kind} { lappend times [lindex $sink 0] }
    }
    if {[llength $times]} {
      puts [format "late_%s_ps min %.1f max %.1f" $kind [lindex $times 0] [lindex $times end]]
    }
  }
  puts [format "earliest_sink %.1f %s (%s)" $first_ps $first_pin $first_kind]
  puts [format "latest_sink %.1f %s (%s)" $last_ps $last_pin $last_kind]
  puts [format "early_min_ps %.1f" [lindex $early 0 0]]
  puts [format "insertion_ps %.1f (cap %.0f)" $insertion $::insertion_cap_ps]
  puts [format "skew_ps %.1f (cap %.0f)" $skew $::skew_cap_ps]
  if {$insertion <= $::insertion_cap_ps && $skew <= $::skew_cap_ps} {
    puts "RESULT $corner PASS"
  } else {
    puts "RESULT $corner FAIL"
  }
}

if {[catch measure message]} {
  puts "RESULT ERROR $message"
  exit 1
}
