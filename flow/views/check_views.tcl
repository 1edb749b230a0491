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

# The clock that times a port.
proc port_clock {name} {
  if {[string match fab_* $name] || $name in {scan_in[15] scan_out[15]}} {
    return fab_clk
  }
  return core_clk
}

# The arcs that the model must have at a port, as {related_pin timing_type}.
# Scan controls are constant in either mode, and each reset is bounded by its
# maximum delay alone, which the model gives as a setup arc.
proc expected_arcs {name direction} {
  set clock [port_clock $name]
  if {$name in {core_clk fab_clk}} {
    return [list [list "" min_clock_tree_path] [list "" max_clock_tree_path]]
  }
  if {$name in {scan_en scan_mode}} {
    return {}
  }
  if {$name in {core_rst_n fab_rst_n}} {
    return [list [list $clock setup_rising]]
  }
  if {$direction eq "output"} {
    return [list [list $clock rising_edge]]
  }
  return [list [list $clock setup_rising] [list $clock hold_rising]]
}

# {pin {{related_pin timing_type} ...}} for every pin of a model.
proc model_arcs {text} {
  set arcs {}
  foreach chunk [lrange [split [regsub -all {\n\s*(?:pg_)?pin\("} $text "\x01"] "\x01"] 1 end] {
    set name [string range $chunk 0 [expr {[string first "\"" $chunk] - 1}]]
    set found {}
    foreach timing [lrange [split [regsub -all {timing\(\) \{} $chunk "\x02"] "\x02"] 1 end] {
      set related ""
      regexp {related_pin : "([^"]+)";} $timing -> related
      if {![regexp {timing_type : (\w+);} $timing -> type]} {
        set type combinational
      }
      lappend found [list $related $type]
    }
    dict set arcs $name $found
  }
  return $arcs
}

# NETLIST
# Linked against the platform's Liberty at the corner checked, or at SS. The
# constraints are checked on the database in OpenROAD, as sign-off reads them:
# the arrival helper leaves the memories out only there.
set corner SS
if {[regexp {^(\w+)_(ss|tt|ff)$} $check -> mode name]} {
  set corner [string toupper $name]
}
set problems {}
if {[string match sdc_* $check]} {
  read_db [require_file [session_setting VIEWS_ODB]]
  read_corner_libraries $corner
} else {
  read_corner_libraries $corner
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
}
if {[llength $problems]} {
  verdict $netlist $problems ""
  exit 1
}
set ports {}
set bits {}
foreach port [get_ports *] {
  set name [get_name $port]
  regsub {\[\d+\]$} $name {} base
  set width [expr {[dict exists $ports $base] ? [dict get $ports $base width] + 1 : 1}]
  dict set ports $base [list direction [get_property $port direction] width $width]
  dict set bits $name [get_property $port direction]
}
set modes [session_setting VIEWS_MODES "func shift"]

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

  # HAND-OFF CONSTRAINTS ON THE NETLIST
  foreach mode $modes {
    set constraints [file join $views crimper_bpp_$mode.sdc]
    set problems {}
    lassign [quietly [list read_sdc [require_file $constraints]]] status result printed
    if {$status} {
      lappend problems "read_sdc on the netlist: $result"
    }
    foreach line [warnings $printed] {
      lappend problems "read_sdc on the netlist: $line"
    }
    verdict $constraints $problems "reads on the netlist without a warning"
  }

  # CORNER ORDER
  # Each corner's model needs its own clock-to-output delays. Written with several
  # corners loaded, the fast model would carry the slow ones.
  foreach mode $modes {
    set problems {}
    set listing {}
    set previous ""
    set ordered 1
    foreach name {ff tt ss} {
      set model [file join $views crimper_bpp_${mode}_$name.lib]
      if {![file exists $model]} {
        lappend problems "no model $model"
        continue
      }
      set values [clock_to_output $model]
      if {![llength $values]} {
        lappend problems "$model has no clock-to-output arc"
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lappend listing [format "%s %.1f" $name $mean]
      if {$previous ne "" && $mean <= $previous} {
        set ordered 0
      }
      set previous $mean
    }
    if {!$ordered} {
      lappend problems "mean clock-to-output is not fastest at FF and slowest at SS: [join $listing {, }] ps"
    }
    verdict "corner order, $mode" $problems "mean clock-to-output [join $listing {, }] ps"
  }
  exit $failed
}

if {[regexp {^sdc_(\w+)$} $check -> mode]} {
  # HAND-OFF CONSTRAINTS
  # Self-contained, with each port delay a number, read without a warning, and
  # made from this database: its stated SS arrivals must be the ones measured here.
  set constraints [file join $views crimper_bpp_$mode.sdc]
  set problems {}
  set stream [open [require_file $constraints]]
  set text [read $stream]
  close $stream
  set lines [split $text "\n"]
  if {![string match "# Generated by *" [lindex $lines 0]]} {
    lappend problems "the first line does not say that the file is generated"
  }
  set stated {}
  foreach line $lines {
    if {[regexp {^# Mean (\w+) arrival at the registers: SS ([-0-9.]+) ps} $line -> clock arrival]} {
      dict set stated $clock $arrival
    }
    set code [lindex [split $line "#"] 0]
    if {[regexp {\msource\M|at_mean_arrival|mean_clock_arrival|-reference_pin|\{\*\}|/opt/|/work/|/var/} $code]} {
      lappend problems "not self-contained: [string trim $line]"
    }
    if {[regexp {^\s*set_(input|output)_delay\M} $code] && ![regexp {\s-clock \w+ -(max|min) -?\d+\.\d\s} $code]} {
      lappend problems "port delay without a clock and a number: [string trim $line]"
    }
  }
  if {![dict size $stated]} {
    lappend problems "no mean clock arrival stated"
  }

  # Every port delay is recorded as it is read.
  set delayed {}
  set bounded 0
  foreach command {set_input_delay set_output_delay} {
    rename $command original_$command
    proc $command {args} [string map [list COMMAND $command] {
      foreach port [get_ports -quiet [lindex $args end]] {
        foreach side {-max -min} {
          if {$side in $args} {
            dict set ::delayed COMMAND [get_name $port] $side 1
          }
        }
      }
      uplevel 1 [list original_COMMAND {*}$args]
    }]
  }
  lassign [quietly [list read_sdc $constraints]] status result printed
  if {$status} {
    lappend problems "read_sdc: $result"
  }
  foreach line [warnings $printed] {
    lappend problems "read_sdc: $line"
  }

  # PARASITICS
  # Read after the constraints, so that their port loads are annotated too.
  # The TT and FF files are copies of this one, compared in the files check.
  set parasitics [file join $views crimper_bpp_ss.spef]
  set annotation {}
  lassign [quietly [list read_spef [require_file $parasitics]]] status result printed
  if {$status} {
    lappend annotation "read_spef: $result"
  }
  foreach line [warnings $printed] {
    lappend annotation "read_spef: $line"
  }
  if {![llength $annotation]} {
    set unannotated [unannotated_loaded_drivers]
    if {[llength $unannotated]} {
      lappend annotation "[llength $unannotated] loaded nets have no parasitics, such as [lindex $unannotated 0]"
    }
  }
  verdict $parasitics $annotation "every loaded net of the netlist is annotated"

  if {![llength $problems] && ![llength $annotation]} {
    set block [ord::get_db_block]
    foreach {name direction} $bits {
      if {[[$block findBTerm $name] getSigType] in {POWER GROUND}} continue
      set command [expr {$direction eq "output" ? "set_output_delay" : "set_input_delay"}]
      set free [expr {$name in {core_clk fab_clk core_rst_n fab_rst_n scan_en scan_mode}}]
      foreach side {-max -min} {
        if {!$free && ![dict exists $delayed $command $name $side]} {
          lappend problems "$name has no $command $side"
        }
      }
    }
    source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1
    dict for {clock arrival} $stated {
      set measured [mean_clock_arrival $clock]
      if {abs($measured - $arrival) > 0.06} {
        lappend problems [format "states a mean %s arrival of %s ps at SS, this database gives %.2f ps" $clock $arrival $measured]
      }
    }

    # OpenSTA passes no clock through a clock gate whose SE is held at 1, which
    # leaves every gated register unclocked in shift. For this check only, scan_en
    # is held at the scan flops instead, as for the shift models.
    # The clock gates' SE pins then need a delay at scan_en.
    if {$mode eq "shift"} {
      unset_case_analysis [get_ports scan_en]
      set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
      set_input_delay 0 -clock core_clk [get_ports scan_en]
      set_input_delay 0 -clock fab_clk -add_delay [get_ports scan_en]
    }
    # OpenSTA lists an endpoint that only a maximum delay from an unclocked port
    # reaches (a reset through its bypass in shift) as unconstrained. Such an
    # endpoint passes if that bound times a path to it.
    lassign [quietly {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}] status result printed
    if {$status} {
      lappend problems "check_setup: $result"
    }
    set listing {}
    foreach line [split [string trim $printed] "\n"] {
      set line [string trim $line]
      if {$line eq "" || [regexp {^Warning: There (are \d+ unconstrained endpoints|is 1 unconstrained endpoint)\.$} $line]} continue
      set pin [get_pins -quiet $line]
      if {[llength $pin] == 1 && [llength [find_timing_paths -to $pin -path_delay max]]} {
        incr bounded
        continue
      }
      lappend listing $line
    }
    foreach line [lrange $listing 0 3] {
      lappend problems "check_setup: $line"
    }
  }
  set delays [expr {[dict exists $delayed set_input_delay] ? [dict size [dict get $delayed set_input_delay]] : 0}]
  set outputs [expr {[dict exists $delayed set_output_delay] ? [dict size [dict get $delayed set_output_delay]] : 0}]
  verdict $constraints $problems [format "self-contained, %d input and %d output delays, %s, reads cleanly, every endpoint constrained (%d by a maximum delay alone)" \
    $delays $outputs [join [lmap {clock arrival} $stated {format "%s %s ps" $clock $arrival}] ", "] $bounded]
  exit $failed
}

# TIMING MODELS
# Each model's pins are the netlist's ports, and each port has the arcs that it
# needs in every mode: setup and hold at inputs, clock-to-output at outputs and
# the insertion delay at clocks.
if {![regexp {^(\w+)_(ss|tt|ff)$} $check -> mode name]} {
  error "unknown check $check"
}
# One model a session: OpenSTA compares a cell with the one of the same name
# in a library read before it, and the two modes' arcs differ.
foreach mode [list $mode] {
  set library crimper_bpp_$check
  set model [file join $views $library.lib]
  set problems {}
  lassign [quietly [list read_liberty [require_file $model]]] status result printed
  if {$status} {
    lappend problems "read_liberty: $result"
  }
  foreach line [warnings $printed] {
    lappend problems "read_liberty: $line"
  }
  set cell [get_lib_cells -quiet $library/crimper_bpp]
  if {![llength $problems] && $cell eq ""} {
    lappend problems "no cell crimper_bpp in library $library"
  }
  if {![llength $problems]} {
    set pins {}
    foreach pin [get_lib_pins $library/crimper_bpp/*] {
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
    set arcs [model_arcs [read $stream]]
    close $stream
    set count 0
    foreach {name direction} $bits {
      if {![dict exists $arcs $name]} {
        lappend problems "no pin $name"
        continue
      }
      foreach arc [expected_arcs $name $direction] {
        if {$arc ni [dict get $arcs $name]} {
          lappend problems "$name has no [lindex $arc 1] arc[expr {[lindex $arc 0] ne {} ? " from [lindex $arc 0]" : {}}]"
        } else {
          incr count
        }
      }
    }
  }
  verdict $model $problems "[dict size $bits] pins as the netlist's ports, $count arcs that the ports need"
}
exit $failed
