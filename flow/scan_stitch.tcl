set block [ord::get_db_block]

set ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [string map {\\ ""} [$bterm getName]] $bterm
}

# CLOCK OF EACH FLOP
# Traced from the clock pin through buffers, inverters and clock gates to a
# port.
array set ::scan_clock_of_net {}
proc scan_clock_source { net } {
  if { [info exists ::scan_clock_of_net($net)] } {
    return $::scan_clock_of_net($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set source [string map {\\ ""} [$bterm getName]]
    }
  }
  if { $source eq "" } {
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if { [string match ICG* $cell] } {
        set input [$inst findITerm CLK]
      } elseif { [regexp {^(BUF|INV|CKINV|HB)} $cell] } {
        set input [$inst findITerm A]
      } else {
        break
      }
      if { [$input getNet] ne "NULL" } {
        set source [scan_clock_source [$input getNet]]
      }
    }
  }
  set ::scan_clock_of_net($net) $source
  return $source
}

set fabric_clock $::env(SCAN_FABRIC_CLOCK)
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { [[$inst findITerm SI] getNet] ne "NULL" } {
    utl::error FLW 930 "[$inst getName] already has a scan input"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock ""
  if { $clock_net ne "NULL" } {
    set clock [scan_clock_source $clock_net]
  }
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  if { $clock eq $fabric_clock } {
    lappend fabric_flops $entry
  } elseif { $clock ne "" } {
    lappend core_flops $entry
  } else {
    utl::error FLW 931 "No clock port found for [$inst getName]"
  }
}

# ORDER
# Core flops are cut into strips of equal count from west to east, one chain a
# strip. A chain runs north through the west half of its strip and back south
# through the east half, so both of its ports can sit on the south edge.
proc scan_snake { flops } {
  set flops [lsort -integer -index 1 $flops]
  set half [expr { [llength $flops] / 2 }]
  set west [lsort -integer -index 2 [lrange $flops 0 [expr { $half - 1 }]]]
  set east [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
  set order {}
  foreach entry [concat $west $east] {
    lappend order [lindex $entry 0]
  }
  return $order
}

# A chain must not end on the first stage of a synchronizer, whose output would
# then reach a port.
proc scan_fix_end { order } {
  set last [expr { [llength $order] - 1 }]
  for { set index $last } { $index > 0 } { incr index -1 } {
    if { ![regexp {meta_q} [[lindex $order $index] getName]] } {
      break
    }
  }
  if { $index != $last } {
    set inst [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $inst
  }
  return $order
}

set core_chains [expr { $::env(SCAN_CHAINS) - $::env(SCAN_FABRIC_CHAINS) }]
set chains {}
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set first [expr { $chain * $count / $core_chains }]
  set next [expr { ($chain + 1) * $count / $core_chains }]
  lappend chains [scan_fix_end [scan_snake [lrange $core_flops $first [expr { $next - 1 }]]]]
}
set count [llength $fabric_flops]
set fabric_flops [lsort -integer -index 1 $fabric_flops]
for { set chain 0 } { $chain < $::env(SCAN_FABRIC_CHAINS) } { incr chain } {
  set first [expr { $chain * $count / $::env(SCAN_FABRIC_CHAINS) }]
  set next [expr { ($chain + 1) * $count / $::env(SCAN_FABRIC_CHAINS) }]
  lappend chains [scan_fix_end [scan_snake [lrange $fabric_flops $first [expr { $next - 1 }]]]]
}

# STITCHING
proc scan_output_net { inst { pin QN } } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# A port keeps the buffer that buffer_ports gave it. The chain then enters
# after the input buffer and leaves through the output buffer.
proc scan_input_net { bterm } {
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
    return $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      return [scan_output_net $inst Y]
    }
  }
  return $net
}

# The scan outputs are tied low in the netlist. The old drivers are returned,
# to be removed if nothing else uses them.
proc scan_drive_port { bterm net } {
  set old [$bterm getNet]
  if { $old eq "NULL" } {
    $bterm connect $net
    return {}
  }
  foreach iterm [$old getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      set input [$inst findITerm A]
      set tie_net [$input getNet]
      $input disconnect
      $input connect $net
      return [scan_net_drivers $tie_net]
    }
  }
  $bterm disconnect
  $bterm connect $net
  return [scan_net_drivers $old]
}

proc scan_net_drivers { net } {
  set drivers {}
  if { $net ne "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers [$iterm getInst]
      }
    }
  }
  return $drivers
}

set ties {}
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# generated by flow/scan_stitch.tcl; shift order from scan_in, each stage inverts"
puts $chain_file "# chain clock scan_in scan_out length, then one flop a line"
for { set chain 0 } { $chain < [llength $chains] } { incr chain } {
  set order [lindex $chains $chain]
  set clock [expr { $chain < $core_chains ? "core_clk" : $fabric_clock }]
  set scan_in [dict get $ports "scan_in\[$chain\]"]
  set scan_out [dict get $ports "scan_out\[$chain\]"]

  set net [scan_input_net $scan_in]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [scan_output_net $inst]
  }
  lappend ties {*}[scan_drive_port $scan_out $net]

  puts $chain_file "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
  foreach inst $order {
    puts $chain_file [string map {\\ ""} [$inst getName]]
  }
}
close $chain_file

foreach inst [lsort -unique $ties] {
  set loads 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set net [$iterm getNet]
      incr loads [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] - 1 }]
    }
  }
  if { $loads == 0 } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$iterm isOutputSignal] } {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        break
      }
    }
  }
}

set lengths {}
foreach order $chains {
  lappend lengths [llength $order]
}
puts "Scan chains: [llength $chains], lengths $lengths"

# Buffers from timing-driven placement and port buffering are not on the
# supply nets yet.
global_connect

# TIMING WITH THE SCAN NETLIST
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_3_place_gp_scan.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack \
  -fields {slew cap fanout} -format full_clock_expanded >> $report
puts [exec head -4 $report]
