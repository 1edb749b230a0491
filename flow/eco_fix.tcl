source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set step_start [clock seconds]
proc step_done { name } {
  puts "ECO step $name: [expr { [clock seconds] - $::step_start }] s"
  set ::step_start [clock seconds]
}

# SCAN ENABLE SLEW
# A scan enable net whose SE loads spread over a wide area can miss the slew
# limit at the fast corner once routed. Every net that drives SE pins and
# reaches 85% of the limit at either corner is split by location into groups
# of at most 24 loads, each behind a buffer at its centre. The margin covers
# the difference between the flow's extraction and the sign-off one. The
# flow's SPEF is read, because extracting in this session reorders the
# database's wires and the router then takes every net as broken.
source $::env(PROJECT_DIR)/scripts/timing_session.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set unannotated [unannotated_loaded_drivers]
set slew_limit [sta::max_slew_check_limit]
if { ![string is double -strict $slew_limit] || $slew_limit <= 0 } {
  error "no slew limit: $slew_limit"
}
set slew_bound [expr { 0.85 * $slew_limit }]
puts "Slew limit $slew_limit, split bound $slew_bound"

set se_nets {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
    dict set se_nets [[$iterm getNet] getName] 1
  }
}
puts "Scan enable nets: [dict size $se_nets]"
if { [dict size $se_nets] == 0 } {
  error "no net drives an SE pin"
}
foreach driver $unannotated {
  set net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
  if { [llength $net] && [dict exists $se_nets [get_full_name $net]] } {
    error "scan enable net [get_full_name $net] has no parasitics in 6_final.spef"
  }
}

proc split_by_location { loads size } {
  if { [llength $loads] <= $size } {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set span_x [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set span_y [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $span_x >= $span_y ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_by_location [lrange $sorted 0 [expr { $half - 1 }]] $size] \
    [split_by_location [lrange $sorted $half end] $size]]
}

set split_nets {}
foreach se_name [lsort [dict keys $se_nets]] {
  set worst 0.0
  set inputs 0
  foreach iterm [[$block findNet $se_name] getITerms] {
    incr inputs [$iterm isInputSignal]
  }
  set pins [get_pins -of_objects [get_nets -quiet $se_name] -filter "direction == input"]
  if { [llength $pins] != $inputs } {
    error "net $se_name: [llength $pins] input pins in timing, $inputs in the database"
  }
  foreach pin $pins {
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  if { $worst > $slew_bound } {
    lappend split_nets $se_name $worst
  }
}
puts "Scan enable nets over the bound: [expr { [llength $split_nets] / 2 }]"
step_done scan_enable_slew

# SCAN PORTS WITHOUT A BUFFER
# Every scan port net that reaches logic needs a buffer of its own at the
# port: a scan_in port drives only a buffer's input, and a scan_out port is
# driven only by a buffer's output. A scan_in port whose net is driven by a
# buffer's output as well has that buffer the wrong way round, and the
# buffer's two pins are swapped.
set bare_ports {}
set reversed_buffers {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if { ![string match scan_in* $port] && ![string match scan_out* $port] } {
    continue
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if { [llength $iterms] == 1 && [llength [$net getBTerms]] == 1 } {
    set iterm [lindex $iterms 0]
    set buffer [$iterm getInst]
    if { [string match BUF* [[$buffer getMaster] getName]] } {
      set is_input [expr { [$bterm getIoType] eq "INPUT" }]
      if { $is_input && [$iterm isInputSignal] || !$is_input && [$iterm isOutputSignal] } {
        continue
      }
      if { $is_input } {
        lappend reversed_buffers $buffer
        continue
      }
    }
  }
  lappend bare_ports $bterm
}
puts "Scan port buffers the wrong way round: [llength $reversed_buffers]"
puts "Scan ports without a buffer: [llength $bare_ports]"

# V1 CORNERS AT CELL PINS
# flow/v1_corners.py lists the router's VIA12 cuts that stand diagonally
# closer than 23 nm to a V1 cut inside a cell (the cell cut first). The router
# takes a pin's own cut as its net's and holds only the LEF's 18 nm to it. Each
# such net is routed again with V1 blocked 5 nm around the pin cuts of every
# pin on it (see ROUTING), which keeps new cuts more than 23 nm from their
# corners, and the blockages are removed once routed. Blocking only the named
# cut is not enough: in run rebuild-l3c the rerouted net put a new via as close
# to the cut of another clock gate on the same net.

# The V1 boxes of an instance pin's own geometry, placed, in database units.
proc pin_cut_boxes { inst mterm } {
  set master [$inst getMaster]
  set location [$inst getLocation]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  if { $orient ni {R0 MX MY R180} } {
    error "V1 corner: [$inst getName] has orientation $orient"
  }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      if { [[$geometry getTechLayer] getName] ne "V1" } {
        continue
      }
      set x1 [$geometry xMin]
      set x2 [$geometry xMax]
      set y1 [$geometry yMin]
      set y2 [$geometry yMax]
      if { $orient in {MY R180} } {
        lassign [list [expr { $width - $x2 }] [expr { $width - $x1 }]] x1 x2
      }
      if { $orient in {MX R180} } {
        lassign [list [expr { $height - $y2 }] [expr { $height - $y1 }]] y1 y2
      }
      lappend boxes [list [expr { [lindex $location 0] + $x1 }] [expr { [lindex $location 1] + $y1 }] \
        [expr { [lindex $location 0] + $x2 }] [expr { [lindex $location 1] + $y2 }]]
    }
  }
  return $boxes
}

proc pin_cut_iterm { inst box } {
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [lsearch -exact [pin_cut_boxes $inst $mterm] $box] >= 0 } {
      return [$inst findITerm [$mterm getName]]
    }
  }
  return ""
}

if { ![info exists ::env(ECO_V1_SPOTS)] } {
  error "ECO_V1_SPOTS is not set"
}
set stream [open $::env(ECO_V1_SPOTS)]
set spot_lines [split [string trim [read $stream]] "\n"]
close $stream
set v1_layer [[ord::get_db_tech] findLayer V1]
set v1_nets {}
foreach line $spot_lines {
  if { $line eq "" } {
    continue
  }
  if { [llength $line] != 9 } {
    error "V1 corner: unparsed line '$line'"
  }
  set box {}
  foreach value [lrange $line 0 3] {
    lappend box [expr { round($value * $dbu) }]
  }
  lassign $box x1 y1 x2 y2
  set iterm ""
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    if { [$bbox xMin] <= $x1 && [$bbox xMax] >= $x2 && [$bbox yMin] <= $y1 && [$bbox yMax] >= $y2 } {
      set iterm [pin_cut_iterm $inst $box]
      if { $iterm ne "" } {
        break
      }
    }
  }
  if { $iterm eq "" || [$iterm getNet] eq "NULL" } {
    error "V1 corner: no connected pin has the cut [lrange $line 0 3]"
  }
  lappend v1_nets [[$iterm getNet] getName]
  puts "V1 corner at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: net [[$iterm getNet] getName], [lindex $line 8] nm"
}
set v1_nets [lsort -unique $v1_nets]
puts "V1 corner nets: [llength $v1_nets]"

# PINS WITHOUT ACCESS
# A reroute can stop with DRT-1231 on a pin of a net that it did not touch.
# The ECO target then runs this script again with those pins in
# ECO_EXTRA_PINS, and their nets are routed again as well.
set extra_nets {}
if { [info exists ::env(ECO_EXTRA_PINS)] } {
  # The router prints instance names with escaped brackets, as they stand in
  # the database (u_fifo_out.mem_q\[6\]\[25\]/SE). The words are split on
  # white space, not read as a Tcl list, which would drop the backslashes.
  foreach pin [regexp -all -inline {\S+} $::env(ECO_EXTRA_PINS)] {
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set term_name [string range $pin [expr {$slash + 1}] end]
    set plain [string map {\\ ""} $inst_name]
    set iterm NULL
    foreach name [list $inst_name $plain [string map {[ \\[ ] \\]} $plain]] {
      set inst [$block findInst $name]
      if { $slash > 0 && $inst ne "NULL" } {
        set iterm [$inst findITerm $term_name]
        break
      }
    }
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      error "ECO_EXTRA_PINS: no connected pin $pin"
    }
    lappend extra_nets [[$iterm getNet] getName]
  }
}
puts "Nets of pins without access: [lsort -unique $extra_nets]"

# HOLD MISSES AFTER ROUTING
# The clock tree stage repairs hold only to the margin that the run record
# hold-margin measured (HOLD_SLACK_MARGIN). What still misses on the routed
# database's parasitics (6_final.spef, read for each corner) is repaired here to
# ECO_HOLD_MARGIN, under the functional constraints with both corners loaded.
# These time the scan inputs too, with the same clock tree. The constraints are
# read once: the sign-off SDC's port delays refer to register clock pins, and
# OpenSTA can't replace such a delay, so a second mode can't follow in this
# session. Shift is checked in a session of its own after the reroute
# (flow/eco_check.tcl).
if { ![info exists ::env(ECO_HOLD_MARGIN)] || ![string is double -strict $::env(ECO_HOLD_MARGIN)] } {
  error "ECO_HOLD_MARGIN is not set to a number"
}
set ::eco_hold_margin $::env(ECO_HOLD_MARGIN)
sta::clear_sta
# Without this the port budgets count from the bare clock, not from the tree.
set ::clock_tree_built 1
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
set_propagated_clock [all_clocks]
# Again after the SDC, so that its port loads are annotated too.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set unannotated [unannotated_loaded_drivers]
if { $unannotated ne "" } {
  error "[llength $unannotated] loaded nets have no parasitics in $spef, such as [lindex $unannotated 0]"
}

# Endpoints whose hold slack lies below the margin, at any corner.
proc hold_shortfalls { margin } {
  set count 0
  set worst ""
  foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                 -slack_max $margin] {
    set slack [get_property $end slack]
    if { $slack < $margin } {
      incr count
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
    }
  }
  return [list $count $worst]
}

lassign [hold_shortfalls $::eco_hold_margin] hold_count worst
puts "Hold after routing: $hold_count endpoints below $::eco_hold_margin ps, worst $worst"
step_done hold_misses

# NOTHING TO FIX
# The routed database is written out unchanged, with no new routing.
if { [llength $split_nets] == 0 && [llength $bare_ports] == 0 && [llength $reversed_buffers] == 0
     && [llength $v1_nets] == 0 && $hold_count == 0 } {
  puts "ECO: nothing to fix, 6_final written as 7_eco"
  orfs_write_db $::env(RESULTS_DIR)/7_eco.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/7_eco.sdc
  write_verilog $::env(RESULTS_DIR)/7_eco.v -remove_cells [find_physical_only_masters]
  write_def $::env(RESULTS_DIR)/7_eco.def
  step_done outputs
  exit
}

# INCREMENTAL ROUTING SETUP
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers
global_route -start_incremental
set touched_nets [concat $v1_nets $extra_nets]
set new_cells {}
proc buffer_inst { buffer } {
  if { [catch { get_full_name $buffer } name] } {
    set name [$buffer getName]
  }
  return [[ord::get_db_block] findInst $name]
}

# HOLD REPAIR
# Only buffers are added, and setup keeps the flow's margin of 0. A cell that
# repair adds or changes is legalized and its nets are routed again.
set hold_added 0
if { $hold_count } {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -hold -hold_margin $::eco_hold_margin -setup_margin 0 \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp \
    -skip_vt_swap -skip_crit_vt_swap -verbose
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] } {
      lappend new_cells $inst
      incr hold_added
      puts "Hold repair added $name ([[$inst getMaster] getName])"
    } elseif { [dict get $masters $name] ne [[$inst getMaster] getName] } {
      lappend new_cells $inst
      puts "Hold repair resized $name to [[$inst getMaster] getName]"
    }
  }
  if { [dict size $masters] + $hold_added != [llength [$block getInsts]] } {
    error "hold repair removed cells"
  }
  lassign [hold_shortfalls $::eco_hold_margin] count worst
  puts "Hold repair: $hold_added cells added, $count endpoints still below $::eco_hold_margin ps, worst $worst"
}
step_done hold_repair

# SCAN PORT BUFFERS
foreach buffer $reversed_buffers {
  set input [$buffer findITerm A]
  set output [$buffer findITerm Y]
  set port_net [$output getNet]
  set load_net [$input getNet]
  $input disconnect
  $output disconnect
  $input connect $port_net
  $output connect $load_net
  lappend touched_nets [$port_net getName] [$load_net getName]
  puts "Port buffer [$buffer getName] turned round (nets [$port_net getName], [$load_net getName])"
}

foreach bterm $bare_ports {
  set port [$bterm getName]
  set net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set x [expr { min(max($x, [$core xMin] + $dbu), [$core xMax] - 3 * $dbu) / double($dbu) }]
  set y [expr { min(max($y, [$core yMin] + $dbu), [$core yMax] - 2 * $dbu) / double($dbu) }]
  set base [string map {[ _ ] ""} $port]
  lappend touched_nets [$net getName]
  # An input port drives the buffer, an output port is its load.
  if { [$bterm getIoType] eq "INPUT" } {
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4f_ASAP7_75t_L \
      -location [list $x $y] -buffer_name ${base}_port_buffer -net_name ${base}_port]
  } else {
    set buffer [insert_buffer -load_pins [get_ports $port] -buffer_cell BUFx4f_ASAP7_75t_L \
      -location [list $x $y] -buffer_name ${base}_port_buffer -net_name ${base}_port]
  }
  lappend new_cells [buffer_inst $buffer]
  puts "Port buffer [[buffer_inst $buffer] getName] on $port (net [$net getName])"
}
step_done port_buffers

# SCAN ENABLE SPLIT
set split_count 0
foreach {se_name worst} $split_nets {
  set se_net [$block findNet $se_name]
  set se_loads {}
  set se_pins {}
  foreach iterm [$se_net getITerms] {
    if { [$iterm isInputSignal] } {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend se_loads [list [$box xMin] [$box yMin] $name]
    }
  }
  foreach pin [get_pins -of_objects [get_nets $se_name]] {
    dict set se_pins [string map {\\ ""} [get_full_name $pin]] $pin
  }
  set groups [split_by_location $se_loads 24]
  puts "Scan enable net $se_name: worst slew [format %.1f $worst], [llength $se_loads] loads in [llength $groups] groups"
  lappend touched_nets $se_name
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach load $group {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
      lappend pins [dict get $se_pins [string map {\\ ""} [lindex $load 2]]]
    }
    set x [expr { $sum_x / double([llength $group]) / $dbu }]
    set y [expr { $sum_y / double([llength $group]) / $dbu }]
    set buffer [insert_buffer -net [get_nets $se_name] -load_pins $pins \
      -buffer_cell BUFx6f_ASAP7_75t_SL -location [list $x $y] \
      -buffer_name scan_enable_split_$split_count -net_name scan_enable_split_$split_count]
    lappend new_cells [buffer_inst $buffer]
    puts "Scan enable buffer [[buffer_inst $buffer] getName]: [llength $group] loads at $x $y"
    incr split_count
  }
}
puts "Scan enable buffers: $split_count"
step_done scan_enable_split

# LEGALIZATION
# Only the new buffers may move. Every other cell keeps its place and its
# original status.
set status {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $new_cells $inst] < 0 } {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $status $name] } {
    $inst setPlacementStatus [dict get $status $name]
  }
}
check_placement -verbose
global_connect
step_done legalization

# ROUTING
foreach cell $new_cells {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      lappend touched_nets [$net getName]
    }
  }
}
# Every pin cut on a rerouted net is blocked on V1, 5 nm around.
set grow [expr { round(0.005 * $dbu) }]
set v1_blocks {}
foreach name [lsort -unique $touched_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    foreach box [pin_cut_boxes [$iterm getInst] [$iterm getMTerm]] {
      lassign $box x1 y1 x2 y2
      lappend v1_blocks [odb::dbObstruction_create $block $v1_layer \
        [expr { $x1 - $grow }] [expr { $y1 - $grow }] [expr { $x2 + $grow }] [expr { $y2 + $grow }]]
    }
  }
}
puts "V1 blocked around [llength $v1_blocks] pin cuts of the rerouted nets"
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "Nets rerouted: [lsort -unique $touched_nets]"
global_route -end_incremental
step_done global_route

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
# As in the routing stage, the nets list their terminals in a fixed order.
source $::env(FLOW_DIR)/net_order.tcl
sort_net_terminals
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1 {*}$route_args
step_done detailed_route

foreach obstruction $v1_blocks {
  odb::dbObstruction_destroy $obstruction
}

check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
step_done fill

# OUTPUTS
orfs_write_db $::env(RESULTS_DIR)/7_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/7_eco.sdc
write_verilog $::env(RESULTS_DIR)/7_eco.v -remove_cells [find_physical_only_masters]
write_def $::env(RESULTS_DIR)/7_eco.def
step_done outputs
