source [file join [file dirname [file normalize [info script]]] .. .. scripts timing_session.tcl]

set views [session_setting VIEWS_DIR]
set check [session_setting VIEWS_CHECK]
set netlist [file join $views crimper_bpp.v]
set failed 0

proc verdict {view problems summary} {
  if {[llength $problems]} {
    foreach problem [lrange $problems 0 9] {
      puts "FAIL $view: $problem"
    }
    set ::failed 1
  } else {
    puts "PASS $view: $summary"
  }
}

# Runs a command and returns its status, result and printed messages.
proc quietly {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} result]
  set printed [sta::redirect_string_end]
  return [list $status $result $printed]
}

proc warnings {printed} {
  return [lsearch -all -inline -regexp [split $printed "\n"] {^(Warning|Error)}]
}

# The first cell_rise value of every rising-edge arc, in the model's time unit.
proc clock_to_output {model} {
  set stream [open $model]
  set text [read $stream]
  close $stream
  set values {}
  foreach {match value} [regexp -all -inline {timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*(?:index_1\("[^"]*"\);\s*)?values\("\s*([-0-9.eE]+)} $text] {
    lappend values $value
  }
  return $values
}

# NETLIST
# Linked against the platform's Liberty at the corner checked, or at SS.
set corner [expr {$check eq "netlist" ? "SS" : [string toupper $check]}]
read_corner_libraries $corner
set problems {}
lassign [quietly [list read_verilog [require_file $netlist]]] status result printed
if {$status} {
  lappend problems "read_verilog: $result"
}
lassign [quietly {link_design crimper_bpp}] status result printed
if {$status || !$result} {
  lappend problems "link_design: $result"
}
foreach line [warnings $printed] {
  lappend problems "link_design: $line"
}
if {[llength $problems]} {
  verdict $netlist $problems ""
  exit 1
}
set ports {}
foreach port [get_ports *] {
  set name [get_name $port]
  regsub {\[\d+\]$} $name {} base
  set width [expr {[dict exists $ports $base] ? [dict get $ports $base width] + 1 : 1}]
  dict set ports $base [list direction [get_property $port direction] width $width]
}

if {$check eq "netlist"} {
  set unmapped {}
  set cells [get_cells *]
  foreach cell $cells {
    if {[get_property $cell liberty_cell] eq ""} {
      lappend unmapped [get_name $cell]
    }
  }
  if {[llength $unmapped]} {
    lappend problems "[llength $unmapped] instances have no Liberty cell, such as [lindex $unmapped 0]"
  }
  verdict $netlist $problems "[llength $cells] instances and [llength [get_ports *]] ports link against the $corner Liberty"

  # SIGN-OFF CONSTRAINTS
  set constraints [file join $views crimper_bpp.sdc]
  set problems {}
  lassign [quietly [list read_sdc [require_file $constraints]]] status result printed
  if {$status} {
    lappend problems "read_sdc: $result"
  }
  foreach line [warnings $printed] {
    lappend problems "read_sdc: $line"
  }
  verdict $constraints $problems "reads on the netlist, [llength [all_clocks]] clocks"

  # CORNER ORDER
  # Each corner's model needs its own clock-to-output delays. Written with several
  # corners loaded, the fast model would carry the slow ones.
  set problems {}
  set order {}
  foreach model [glob -nocomplain [file join $views crimper_bpp_*.lib]] {
    regexp {crimper_bpp_(\w+)\.lib$} $model -> name
    set values [clock_to_output $model]
    if {![llength $values]} {
      lappend problems "$model has no clock-to-output arc"
      continue
    }
    dict set order $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set listing {}
  set previous ""
  set ordered 1
  foreach name {ff tt ss} {
    if {![dict exists $order $name]} continue
    set mean [dict get $order $name]
    lappend listing [format "%s %.1f" $name $mean]
    if {$previous ne "" && $mean <= $previous} {
      set ordered 0
    }
    set previous $mean
  }
  if {[llength $listing] < 2} {
    lappend problems "fewer than two corner models"
  } elseif {!$ordered} {
    lappend problems "mean clock-to-output is not fastest at FF and slowest at SS: [join $listing {, }] ps"
  }
  verdict "corner order" $problems "mean clock-to-output [join $listing {, }] ps"
  exit $failed
}

# PARASITICS
set parasitics [file join $views crimper_bpp_$check.spef]
set problems {}
if {![file exists $parasitics]} {
  lappend problems "missing (only a routed database gives one)"
} else {
  lassign [quietly [list read_spef $parasitics]] status result printed
  if {$status} {
    lappend problems "read_spef: $result"
  }
  foreach line [warnings $printed] {
    lappend problems "read_spef: $line"
  }
  if {![llength $problems]} {
    set unannotated [unannotated_loaded_drivers]
    if {[llength $unannotated]} {
      lappend problems "[llength $unannotated] loaded nets have no parasitics, such as [lindex $unannotated 0]"
    }
  }
}
verdict $parasitics $problems "every loaded net of the netlist is annotated"

# TIMING MODEL
# The model's pins are the netlist's ports, and each clock has arcs.
set model [file join $views crimper_bpp_$check.lib]
set problems {}
lassign [quietly [list read_liberty [require_file $model]]] status result printed
if {$status} {
  lappend problems "read_liberty: $result"
}
foreach line [warnings $printed] {
  lappend problems "read_liberty: $line"
}
set cell [get_lib_cells -quiet crimper_bpp_$check/crimper_bpp]
if {![llength $problems] && $cell eq ""} {
  lappend problems "no cell crimper_bpp in library crimper_bpp_$check"
}
if {![llength $problems]} {
  set pins {}
  foreach pin [get_lib_pins crimper_bpp_$check/crimper_bpp/*] {
    if {[$pin is_pwr_gnd] || [$pin is_bus_bit]} continue
    set name [get_name $pin]
    set width 1
    if {[$pin is_bus]} {
      set width 0
      set members [$pin member_iterator]
      while {[$members has_next]} {
        $members next
        incr width
      }
      $members finish
    }
    dict set pins $name [list direction [get_property $pin direction] width $width]
  }
  dict for {name port} $ports {
    if {![dict exists $pins $name]} {
      lappend problems "no pin $name"
    } elseif {[dict get $pins $name] ne $port} {
      lappend problems "pin $name is [dict get $pins $name], the netlist has $port"
    }
  }
  dict for {name pin} $pins {
    if {![dict exists $ports $name]} {
      lappend problems "pin $name is not a port of the netlist"
    }
  }
  set stream [open $model]
  set text [read $stream]
  close $stream
  foreach clock {core_clk fab_clk} {
    foreach type {setup_rising hold_rising rising_edge} {
      if {![regexp "related_pin : \"$clock\";\\s*timing_type : $type;" $text]} {
        lappend problems "no $type arc from $clock"
      }
    }
  }
}
set bits [tcl::mathop::+ {*}[lmap {name port} $ports {dict get $port width}]]
verdict $model $problems "$bits pins as the netlist's ports, setup, hold and clock-to-output arcs for both clocks"
exit $failed
