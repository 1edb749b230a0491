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
  insert_buffer -net [get_nets $port] -buffer_cell $::env(CTS_PORT_CELL) -location [list $x $y] \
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
# the gates' tree beside a nearby gate, so that they see the arrival of the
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

# The tree builder balanced its leaf nets without these buffers. Each one
# therefore goes on the clock net, among the gates within CTS_GROUP_SPAN of the
# nearest, that has the fewest loads, so that no leaf net of the tree takes
# several of them.
proc leaf_clock_net { x y } {
  set candidates {}
  foreach gate $::core_gates {
    lappend candidates [list [expr { abs([lindex $gate 0] - $x) + abs([lindex $gate 1] - $y) }] [lindex $gate 2]]
  }
  set candidates [lsort -integer -index 0 $candidates]
  set reach [expr { [lindex $candidates 0 0] + $::cts_group_span }]
  set best ""
  foreach candidate $candidates {
    if { [lindex $candidate 0] > $reach } {
      break
    }
    set net [[[lindex $candidate 1] findITerm CLK] getNet]
    set loads [llength [$net getITerms]]
    if { $best eq "" || $loads < $best_loads } {
      set best $net
      set best_loads $loads
    }
  }
  return $best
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
  [$leaf findITerm A] connect [leaf_clock_net {*}[centre $leaf]]
  incr index
}
puts "Ungated sinks regrouped: [llength $free_sinks] registers and\
  [llength $::memory_clock_pins] memories under $index leaf buffers"

# The register tree that fed them is left with only the builder's dummy loads
# (clkload), which would keep it on the root. A tree buffer whose net has no
# other load goes, with its dummies.
set removed 0
set found 1
while { $found } {
  set found 0
  set buffers {}
  foreach inst [$block getInsts] {
    if { [regexp {^(clkbuf|delaybuf)_} [$inst getName]] } {
      lappend buffers $inst
    }
  }
  foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    if { $net eq "NULL" || [llength [$net getBTerms]] } {
      continue
    }
    set dummies {}
    set loaded 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      if { [string match clkload* [[$iterm getInst] getName]] } {
        lappend dummies [$iterm getInst]
      } else {
        set loaded 1
      }
    }
    if { !$loaded } {
      foreach dummy $dummies {
        odb::dbInst_destroy $dummy
      }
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

# TIMING REPAIR
# The SDC is read again, from scratch, now that the tree exists, so that port
# budgets count from the mean clock arrival. SDC_FILE is no longer set in this
# stage, hence FLOW_SDC_FILE.
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCAN ORDER
# The chains were stitched by location at global placement, before the gates
# were cloned, so neighbours in a chain often hung on different leaves, and a
# link from an early leaf to a late one took several hold buffers. Each chain
# keeps its flops and its ports but now runs leaf group by leaf group, in the
# order of the placement stitch. Of the next few groups it takes the one that
# costs least in wire plus a penalty for every ps that its first flop is
# clocked after the flop it follows.
set ::scan_window 4        ;# groups looked ahead
set ::scan_rise_cost 1.0   ;# um of wire per ps of later arrival

# Input pins and output ports on a net.
proc net_sinks { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      incr count
    }
  }
  return $count
}

proc is_scan_flop { inst } {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Scan input pins on a net, looking through buffers that repair added.
proc scan_inputs { net { depth 0 } } {
  set inputs {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI" } {
      lappend inputs $iterm
    } elseif { $depth < 3 && [string match BUF* [[$inst getMaster] getName]] } {
      lappend inputs {*}[scan_inputs [[$inst findITerm Y] getNet] [expr { $depth + 1 }]]
    }
  }
  return $inputs
}

proc scan_order { flops } {
  set half [expr { [llength $flops] / 2 }]
  set groups [dict create]
  set index 0
  foreach inst $flops {
    set clock [$inst findITerm CLK]
    set arrival [clock_arrival $clock]
    if { $arrival eq "" } {
      set arrival 0.0
    }
    set key [list [[$clock getNet] getName] [expr { $index < $half }]]
    dict lappend groups $key [concat [centre $inst] $arrival $index $inst]
    incr index
  }
  set remaining {}
  dict for {key members} $groups {
    set position [tcl::mathop::+ {*}[lmap member $members { lindex $member 3 }]]
    lappend remaining [list [expr { double($position) / [llength $members] }] $members]
  }
  set remaining [lsort -real -index 0 $remaining]

  set order {}
  set last ""
  while { [llength $remaining] } {
    set best 0
    if { $last ne "" } {
      set best_cost ""
      for { set choice 0 } { $choice < min($::scan_window, [llength $remaining]) } { incr choice } {
        set first [lindex $remaining $choice 1 0]
        set wire [expr { (abs([lindex $first 0] - [lindex $last 0]) + abs([lindex $first 1] - [lindex $last 1])) \
          / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
        set cost [expr { $wire + $::scan_rise_cost * max(0.0, [lindex $first 2] - [lindex $last 2]) }]
        if { $best_cost eq "" || $cost < $best_cost } {
          set best $choice
          set best_cost $cost
        }
      }
    }
    set members [lindex $remaining $best 1]
    set remaining [lreplace $remaining $best $best]
    foreach member $members {
      lappend order [lindex $member 4]
    }
    set last [lindex $members end]
  }

  # A chain must not end on the first stage of a synchronizer.
  for { set index [expr { [llength $order] - 1 }] } { $index > 0 } { incr index -1 } {
    if { ![regexp {meta_q} [[lindex $order $index] getName]] } {
      break
    }
  }
  set inst [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $inst]]
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# generated by flow/cts_post.tcl; shift order from scan_in, each stage inverts"
puts $chain_file "# chain clock scan_in scan_out length, then one flop a line"
set lengths {}
for { set chain 0 } { $chain < $::env(SCAN_CHAINS) } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # Tail: the pin that takes the last flop's output towards scan_out. Repair can
  # hang functional loads on the port's net behind a buffer of the old last
  # flop, so the tail moves back through a buffer only while the net it drives
  # serves the tail alone, and those loads stay with the old flop.
  set tail $scan_out
  set shared 0
  set net [$scan_out getNet]
  while { [set driver [net_driver $net]] ne "NULL" && ![is_scan_flop $driver] } {
    if { [net_sinks $net] != 1 } {
      set shared 1
    }
    set input [$driver findITerm A]
    if { !$shared } {
      set tail $input
    }
    set net [$input getNet]
  }
  if { $driver eq "NULL" } {
    utl::error FLW 940 "scan_out\[$chain\] is not driven by a scan flop"
  }
  set last_flop $driver

  # Trace from scan_in.
  set inputs [scan_inputs [$scan_in getNet]]
  if { [llength $inputs] != 1 } {
    utl::error FLW 941 "scan_in\[$chain\] reaches [llength $inputs] scan inputs"
  }
  set head [[lindex $inputs 0] getNet]
  set flops {}
  set links {}
  while { 1 } {
    set inst [[lindex $inputs 0] getInst]
    lappend flops $inst
    lappend links [[lindex $inputs 0] getNet]
    if { $inst eq $last_flop } {
      break
    }
    set inputs [scan_inputs [[$inst findITerm QN] getNet]]
    if { [llength $inputs] != 1 || [llength $flops] > 100000 } {
      utl::error FLW 942 "chain $chain forks or breaks after [$inst getName]"
    }
  }

  set order [scan_order $flops]
  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  set net $head
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  if { [$tail getNet] ne $net } {
    # A port net left with functional loads alone keeps no port's name.
    set old [$tail getNet]
    $tail disconnect
    if { $tail eq $scan_out && [$old getName] eq [$scan_out getName] } {
      $old rename "scan_out_${chain}_loads"
    }
    $tail connect $net
  }

  # Buffers that repair put on old links are left without loads.
  foreach net $links {
    while { $net ne $head && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      set driver [net_driver $net]
      if { $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
        break
      }
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $input
    }
  }

  set clock [expr { $chain < $::env(SCAN_CHAINS) - $::env(SCAN_FABRIC_CHAINS) ? "core_clk" : $::env(SCAN_FABRIC_CLOCK) }]
  puts $chain_file "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
  foreach inst $order {
    puts $chain_file [string map {\\ ""} [$inst getName]]
  }
  lappend lengths [llength $order]
}
close $chain_file
puts "Scan chains ordered by leaf group: lengths $lengths"

# SCAN PORTS AND SCAN ENABLE
source $::env(FLOW_DIR)/scan_buffers.tcl

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
