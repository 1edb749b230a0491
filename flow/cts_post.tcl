set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLOCK PORT BUFFERS
# The port's driver is a BUFx2, too weak for the wire to the root buffer, so
# a strong buffer goes right at each clock pin.
set core [$block getCoreArea]
foreach port {core_clk fab_clk} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set x [expr { min(max($x, [$core xMin] + $dbu), [$core xMax] - 3 * $dbu) / double($dbu) }]
  set y [expr { min(max($y, [$core yMin] + $dbu), [$core yMax] - 2 * $dbu) / double($dbu) }]
  insert_buffer -net [get_nets $port] -buffer_cell BUFx16f_ASAP7_75t_L -location [list $x $y] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port
}

# Port that a clock net comes from through buffers only, or "" behind a gate.
proc clock_source { net } {
  while { 1 } {
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      set bterms [$net getBTerms]
      return [expr { [llength $bterms] ? [[lindex $bterms 0] getName] : "" }]
    }
    if { ![string match BUFx* [[$driver getMaster] getName]] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

# UNGATED SINKS
# The tree builder gives the ungated registers a tree of their own, balanced
# against the gates by a chain of delay buffers and with long leaf wires. They
# are regrouped here by location, each group under a leaf buffer that hangs on
# the gates' tree beside the nearest gate, so that they see the arrival of the
# gated registers. Each memory clock pin gets a leaf buffer of its own.
set ::core_gates {}
set free_sinks {}
foreach inst [$block getInsts] {
  if { [is_gate $inst] } {
    if { [clock_source [[$inst findITerm CLK] getNet]] eq "core_clk" } {
      lappend ::core_gates [concat [centre $inst] $inst]
    }
    continue
  }
  set clock [$inst findITerm CLK]
  if { $clock ne "NULL" && [$clock getNet] ne "NULL" && [clock_source [$clock getNet]] eq "core_clk" } {
    lappend free_sinks [concat [centre $inst] $clock]
  }
}

proc nearest_gate_clock { x y } {
  set best ""
  foreach gate $::core_gates {
    set distance [expr { abs([lindex $gate 0] - $x) + abs([lindex $gate 1] - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best [lindex $gate 2]
      set best_distance $distance
    }
  }
  return [[$best findITerm CLK] getNet]
}

set groups [split_sinks $free_sinks $::env(CTS_GATE_FANOUT) $::cts_group_span]
foreach inst $::memory_clock_pins {
  set box [[$inst findITerm clk] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  lappend groups [list [list $x $y [$inst findITerm clk]]]
}
set leaf_master [$db findMaster $::env(CTS_LEAF_CELL)]
set index 0
foreach group $groups {
  set leaf [odb::dbInst_create $block $leaf_master "clock_leaf_$index"]
  set net [odb::dbNet_create $block "clock_leaf_net_$index"]
  $net setSigType CLOCK
  [$leaf findITerm Y] connect $net
  foreach sink $group {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $net
  }
  place_at_centroid $leaf $group
  [$leaf findITerm A] connect [nearest_gate_clock {*}[centre $leaf]]
  incr index
}
puts "Ungated sinks regrouped: [llength $free_sinks] registers and\
  [llength $::memory_clock_pins] memories under $index leaf buffers"

# The register tree that fed them is left without loads.
set removed 0
set found 1
while { $found } {
  set found 0
  foreach inst [$block getInsts] {
    if { ![regexp {^(clkbuf|delaybuf)_} [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if { $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
}
global_connect
puts "Unloaded tree buffers removed: $removed"

# SKEW TRIM
# Leaf groups whose first sink arrives more than CTS_TRIM_WINDOW ahead of the
# latest sink get buffers in front of their leaf cell, as many as their own
# latest sink allows. A gate's clock pin is a sink of its own.
proc clock_arrival { iterm } {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path eq "NULL" || $path eq "" } {
    return ""
  }
  return [expr { [$path arrival] * 1e12 }]
}

proc leaf_groups { } {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [is_gate $inst] } {
      set input [$inst findITerm CLK]
      set output [$inst findITerm GCLK]
    } elseif { [string match clock_leaf_* [$inst getName]] } {
      set input [$inst findITerm A]
      set output [$inst findITerm Y]
    } else {
      continue
    }
    if { [clock_source [$input getNet]] ne "core_clk" } {
      continue
    }
    set arrivals {}
    foreach iterm [[$output getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend arrivals [clock_arrival $iterm]
      }
    }
    set arrivals [lsort -real $arrivals]
    set early [lindex $arrivals 0]
    if { [is_gate $inst] } {
      set early [clock_arrival $input]
    }
    lappend groups [list $input $early [lindex $arrivals end]]
  }
  return $groups
}

set_propagated_clock [all_clocks]
set trim_master [$db findMaster $::env(CTS_TRIM_CELL)]
set trim_step $::env(CTS_TRIM_STEP)
set trims 0
for { set round 0 } { $round < 3 } { incr round } {
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  set groups [leaf_groups]
  set latest [tcl::mathfunc::max {*}[lmap group $groups { lindex $group 2 }]]
  set earliest [tcl::mathfunc::min {*}[lmap group $groups { lindex $group 1 }]]
  set floor [expr { $latest - $::env(CTS_TRIM_WINDOW) }]
  puts [format "Skew trim %d: sinks from %.1f to %.1f ps at the slow corner" $round $earliest $latest]
  set added 0
  foreach group $groups {
    lassign $group input early late
    if { $early >= $floor } {
      continue
    }
    set count [expr { min(int(ceil(($floor - $early) / $trim_step)), int(floor(($latest - $late) / $trim_step))) }]
    for { set step 0 } { $step < $count } { incr step } {
      set buffer [odb::dbInst_create $block $trim_master "clock_trim_$trims"]
      set net [odb::dbNet_create $block "clock_trim_net_$trims"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$input getNet]
      [$buffer findITerm Y] connect $net
      $input disconnect
      $input connect $net
      lassign [centre [$input getInst]] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr trims
      incr added
    }
  }
  if { $added == 0 } {
    break
  }
}
global_connect
puts "Skew trim buffers: $trims"

# SCAN PORTS AND SCAN ENABLE
source $::env(FLOW_DIR)/scan_buffers.tcl

# TIMING REPAIR
# The SDC is read again, from scratch, now that the tree exists, so that port
# budgets count from the mean clock arrival. SDC_FILE is no longer set in this
# stage, hence FLOW_SDC_FILE.
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
