set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The chains were just restitched in the database, so the parasitics are
# estimated again before the buffers go in.
estimate_parasitics -placement

# Place for a buffer at a port, kept a micron inside the core.
proc port_location { bterm } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set x [expr { min(max($x, [$core xMin] + $dbu), [$core xMax] - 3 * $dbu) / double($dbu) }]
  set y [expr { min(max($y, [$core yMin] + $dbu), [$core yMax] - 2 * $dbu) / double($dbu) }]
  return [list $x $y]
}

# SCAN PORT BUFFERS
# Once the chains are stitched, a chain's last flop can drive its scan_out
# port and its own functional loads on one net, and a scan_in port can reach a
# flop without a buffer. Each such port gets a buffer of its own at the port:
# a scan_in port drives only the buffer's input, and a scan_out port is driven
# only by the buffer's output.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if { ![string match scan_in* $port] && ![string match scan_out* $port] } {
    continue
  }
  set is_input [expr { [$bterm getIoType] eq "INPUT" }]
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if { [llength $iterms] == 1 && [llength [$net getBTerms]] == 1 } {
    set iterm [lindex $iterms 0]
    if { [string match BUF* [[[$iterm getInst] getMaster] getName]]
         && ($is_input && [$iterm isInputSignal] || !$is_input && [$iterm isOutputSignal]) } {
      continue
    }
  }
  set base [string map {[ _ ] ""} $port]
  if { $is_input } {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4f_ASAP7_75t_L \
      -location [port_location $bterm] -buffer_name ${base}_port_buffer -net_name ${base}_port
  } else {
    insert_buffer -load_pins [get_ports $port] -buffer_cell BUFx4f_ASAP7_75t_L \
      -location [port_location $bterm] -buffer_name ${base}_port_buffer -net_name ${base}_port
  }
  incr port_buffers
}
puts "Scan port buffers: $port_buffers"

# SCAN ENABLE LEAVES
# A scan enable net with many SE loads spread over a lane misses the slew limit
# once routed, and repair before routing doesn't see it. Every net with more
# than SCAN_ENABLE_FANOUT SE loads, or with loads further apart than
# SCAN_ENABLE_SPAN, is split by location into groups within both, each behind
# a buffer at its centre.
proc split_by_location { loads size span } {
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set span_x [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set span_y [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $loads] == 1 || ([llength $loads] <= $size && max($span_x, $span_y) <= $span) } {
    return [list $loads]
  }
  set axis [expr { $span_x >= $span_y ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_by_location [lrange $sorted 0 [expr { $half - 1 }]] $size $span] \
    [split_by_location [lrange $sorted $half end] $size $span]]
}

set fanout $::env(SCAN_ENABLE_FANOUT)
set span [expr { round($::env(SCAN_ENABLE_SPAN) * $dbu) }]
set se_loads [dict create]
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    continue
  }
  set box [$inst getBBox]
  dict lappend se_loads [[$iterm getNet] getName] \
    [list [$box xMin] [$box yMin] "[$inst getName]/SE"]
}
if { [dict size $se_loads] == 0 } {
  utl::error FLW 940 "No net drives an SE pin"
}

set leaves 0
set split_nets 0
foreach name [lsort [dict keys $se_loads]] {
  set loads [dict get $se_loads $name]
  set groups [split_by_location $loads $fanout $span]
  if { [llength $groups] == 1 } {
    continue
  }
  set pins [dict create]
  foreach pin [get_pins -of_objects [get_nets $name]] {
    dict set pins [string map {\\ ""} [get_full_name $pin]] $pin
  }
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    set load_pins {}
    foreach load $group {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
      lappend load_pins [dict get $pins [string map {\\ ""} [lindex $load 2]]]
    }
    set x [expr { $sum_x / double([llength $group]) / $dbu }]
    set y [expr { $sum_y / double([llength $group]) / $dbu }]
    insert_buffer -net [get_nets $name] -load_pins $load_pins \
      -buffer_cell BUFx6f_ASAP7_75t_L -location [list $x $y] \
      -buffer_name scan_enable_leaf_$leaves -net_name scan_enable_leaf_$leaves
    incr leaves
  }
  incr split_nets
}
global_connect
puts "Scan enable nets split: $split_nets, leaf buffers: $leaves"
