# Hold slack of the endpoints that hold repair touched, in one corner, at one
# point of the flow. Run by scripts/hold_margin.py, one session per point and
# corner. Settings:
#   HOLD_POINT   cts     the clock tree database, wires estimated from placement
#                        as the clock tree stage estimates them (clock wires on
#                        M5); then again with every hold buffer removed
#                routed  the routed database, parasitics extracted here with
#                        the platform's extraction rules
#   TIMING_ODB, TIMING_CORNER (SS or FF), TIMING_SDC (the flow's SDC, with
#   scan_en free, as hold repair reads it)
#   HOLD_OUT     the table that this session writes
# Lines of the table:
#   endpoint POINT CORNER PIN CLASS SLACK_PS BUFFERS
#   removed  POINT CORNER PIN SLACK_PS            (cts only: no hold buffer left)
#   summary  KEY VALUE
# The session fails if it finds no hold buffer or no endpoint, or if a slack
# or a path can't be read.

source [file join [file dirname [info script]] timing_session.tcl]

set point [session_setting HOLD_POINT]
if { $point ni {cts routed} } {
  error "HOLD_POINT must be cts or routed, not $point"
}
set out_path [session_setting HOLD_OUT]
set corner [session_setting TIMING_CORNER]
set database [require_file [session_setting TIMING_ODB]]
set constraints [require_file [session_setting TIMING_SDC]]

read_db $database
set platform [read_corner_libraries $corner]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
source [file join $platform setRC.tcl]
# The clock tree stage estimates the clock wires on M5 (flow/cts_pre.tcl).
set_wire_rc -clock -layer M5

if { $point eq "cts" } {
  estimate_parasitics -placement
  set source "estimated from placement, clock wires on M5"
} else {
  # The kit has one RC deck, as for the views (flow/views/extract.tcl).
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [require_file [file join $platform rcx_patterns.rules]]
  set spef [file rootname $out_path].spef
  write_spef $spef
  read_spef $spef
  set unannotated [unannotated_loaded_drivers]
  if { $unannotated ne "" } {
    error "[llength $unannotated] loaded nets have no parasitics after extraction, such as [lindex $unannotated 0]"
  }
  set source "extracted"
}
puts "point $point corner $corner database $database parasitics $source"

proc is_hold_buffer { inst } {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc sta_pin { iterm } {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if { [llength $pin] != 1 } {
    error "no single timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

proc slack_ps { pin } {
  set slack [get_property $pin slack_min]
  if { ![string is double -strict $slack] } {
    error "no hold slack at [get_full_name $pin]: '$slack'"
  }
  # The SDC is in ps, and properties come in the SDC's units.
  return $slack
}

# Endpoints behind the hold buffers: the timing endpoints in the fan-out of
# the last buffer of each chain, with the number of hold buffers on the way.
set hold_buffers {}
foreach inst [$block getInsts] {
  if { [is_hold_buffer $inst] } {
    lappend hold_buffers $inst
  }
}
if { [llength $hold_buffers] == 0 } {
  error "no hold buffer (hold*) in $database"
}
proc chain_depth { inst } {
  set depth 1
  while { 1 } {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![is_hold_buffer $driver] || $depth > 50 } {
      return $depth
    }
    set inst $driver
    incr depth
  }
}
# Timing endpoints reached from a net: input pins of registers and memories,
# and output ports, traced through combinational cells.
proc is_register { inst } {
  return [expr { [[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL" }]
}
proc fanout_endpoints { net } {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_register $inst] } {
        lappend found [get_full_name [sta_pin $iterm]]
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

set endpoints [dict create]
foreach inst $hold_buffers {
  set net [[$inst findITerm Y] getNet]
  set last 1
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [is_hold_buffer [$iterm getInst]] } {
      set last 0
    }
  }
  if { !$last } {
    continue
  }
  set depth [chain_depth $inst]
  foreach name [fanout_endpoints $net] {
    if { ![dict exists $endpoints $name] || [dict get $endpoints $name] < $depth } {
      dict set endpoints $name $depth
    }
  }
}
if { [dict size $endpoints] == 0 } {
  error "no endpoint behind [llength $hold_buffers] hold buffers"
}
puts "hold buffers [llength $hold_buffers], endpoints behind them [dict size $endpoints]"

# Class of an endpoint, from its worst hold path:
#   scan_group  a scan input whose launching flop is on the same clock net
#   scan_across a scan input launched from a flop on another clock net
#   functional  register to register, other than scan inputs
#   memory      launched by a memory or captured at one
#   port        from an input port or to an output port
proc clock_net_of { inst } {
  set clock [$inst findITerm CLK]
  if { $clock eq "NULL" } {
    set clock [$inst findITerm clk]
  }
  if { $clock eq "NULL" || [$clock getNet] eq "NULL" } {
    return ""
  }
  return [[$clock getNet] getName]
}

proc endpoint_object { name } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 1 } {
    return $pin
  }
  set port [get_ports -quiet $name]
  if { [llength $port] == 1 } {
    return $port
  }
  error "endpoint $name is neither one pin nor one port"
}

proc classify { name } {
  set block [ord::get_db_block]
  set pin [endpoint_object $name]
  if { [llength [get_ports -quiet $name]] } {
    return port
  }
  set path [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1 -sort_by_slack] 0]
  if { $path eq "" } {
    error "no hold path to $name"
  }
  set start [get_property $path startpoint]
  if { [llength [get_ports -quiet [get_full_name $start]]] } {
    return port
  }
  set capture [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set launch [sta::sta_to_db_inst [get_cells -of_objects $start]]
  if { $capture eq "NULL" || $launch eq "NULL" } {
    error "no instance for $name or [get_full_name $start]"
  }
  if { [[$capture getMaster] isBlock] || [[$launch getMaster] isBlock] } {
    return memory
  }
  if { [get_property $pin lib_pin_name] eq "SI" } {
    return [expr { [clock_net_of $capture] eq [clock_net_of $launch] ? "scan_group" : "scan_across" }]
  }
  return functional
}

set out [open $out_path w]
puts $out "summary point $point"
puts $out "summary corner $corner"
puts $out "summary database $database"
puts $out "summary parasitics $source"
puts $out "summary hold_buffers [llength $hold_buffers]"
puts $out "summary endpoints [dict size $endpoints]"
set area 0.0
foreach inst $hold_buffers {
  set master [$inst getMaster]
  set area [expr { $area + [$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2 }]
}
puts $out [format "summary hold_buffer_area %.3f" $area]
foreach name [lsort [dict keys $endpoints]] {
  set pin [endpoint_object $name]
  puts $out [format "endpoint %s %s %s %s %.2f %d" $point $corner $name [classify $name] \
    [slack_ps $pin] [dict get $endpoints $name]]
}

if { $point eq "cts" } {
  # The same endpoints with no hold buffer: every chain taken out, the wires
  # estimated again.
  set names [lmap inst $hold_buffers { $inst getName }]
  set before [llength [$block getInsts]]
  remove_buffers {*}$names
  set removed [expr { $before - [llength [$block getInsts]] }]
  if { $removed != [llength $names] } {
    error "remove_buffers took $removed cells, not the [llength $names] hold buffers"
  }
  estimate_parasitics -placement
  foreach name [lsort [dict keys $endpoints]] {
    puts $out [format "removed %s %s %s %.2f" $point $corner $name [slack_ps [endpoint_object $name]]]
  }
  puts $out "summary removed $removed"
}
close $out
puts "RESULT $point $corner written $out_path"
