proc session_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc require_file {path} {
  if {![file isfile $path]} {
    error "no such file: $path"
  }
  return $path
}

# Every threshold flavour at the corner, because the flow mixes them, and the memory's single view.
proc read_corner_libraries {corner} {
  set platform [file join [session_setting FLOW_HOME] platforms asap7]
  set libraries [file join $platform lib NLDM]
  foreach flavour {R L SL} {
    foreach family {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                    OA_%sVT_%s_nldm_211120.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz
                    SEQ_%sVT_%s_nldm_220123.lib} {
      read_liberty [require_file [file join $libraries asap7sc7p5t_[format $family $flavour $corner]]]
    }
  }
  read_liberty [require_file [file join $libraries fakeram7_256x32.lib]]
  return $platform
}

# Drivers without parasitics whose nets have loads; outputs that drive nothing are left out.
proc unannotated_loaded_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listing [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $listing]} {
    error "unreadable parasitic annotation report"
  }
  set loaded {}
  foreach line [lrange [split $listing "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      if {![llength [get_ports -quiet $name]]} {
        error "unknown driver $name in the parasitic annotation report"
      }
      lappend loaded $name
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    }
  }
  return $loaded
}

proc open_corner {} {
  set corner [session_setting TIMING_CORNER]
  if {$corner ni {SS TT FF}} {
    error "TIMING_CORNER must be SS, TT or FF, not $corner"
  }
  set database [require_file [session_setting TIMING_ODB]]
  set constraints [require_file [session_setting TIMING_SDC constraints/func.sdc]]
  set parasitics ""
  if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
    set parasitics [require_file $::env(TIMING_SPEF)]
  }

  read_db $database
  set platform [read_corner_libraries $corner]

  # Before the tree is built a clock port drives every sink directly, and clocks stay ideal.
  set ::clock_tree_built 1
  foreach port {core_clk fab_clk} {
    set terminal [[ord::get_db_block] findBTerm $port]
    if {$terminal eq "NULL"} continue
    if {[llength [[$terminal getNet] getITerms]] > 64} {
      set ::clock_tree_built 0
    }
  }

  # Constraints as sign-off reads them.
  read_sdc $constraints
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }

  # Parasitics after the SDC, so that its port loads are annotated too.
  if {$parasitics ne ""} {
    read_spef $parasitics
    set unannotated [unannotated_loaded_drivers]
    if {$unannotated ne ""} {
      error "[llength $unannotated] loaded nets have no parasitics in $parasitics, such as [lindex $unannotated 0]"
    }
    set source "extracted ($parasitics)"
  } else {
    foreach instance [[ord::get_db_block] getInsts] {
      if {![$instance isPlaced]} {
        error "[$instance getName] is not placed, so wires can't be estimated"
      }
    }
    source [file join $platform setRC.tcl]
    estimate_parasitics -placement
    set source "estimated from placement"
  }
  puts "corner $corner"
  puts "database $database"
  puts "constraints $constraints"
  puts "parasitics $source"
  puts "clocks [expr {$::clock_tree_built ? {propagated} : {ideal, no tree yet}}]"
  return $corner
}
