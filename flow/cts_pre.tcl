set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK WIRES
# The platform's clock wire estimate is 51 ohm/um. The tree is routed on M4 to
# M7 and is estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS
# The tree builder would give the memories a macro tree of their own, clocked
# well ahead of the registers around them. Their clock pins are taken off the
# net here and get leaf buffers of their own once the tree is built
# (cts_post.tcl).
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if { [$clock_pin getNet] ne "NULL" } {
    lappend ::memory_clock_pins $inst
    $clock_pin disconnect
  }
}
puts "Memory clock pins detached: [llength $::memory_clock_pins]"

proc is_gate { inst } {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc gate_depth { inst } {
  set depth 0
  set driver [net_driver [[$inst findITerm CLK] getNet]]
  while { $driver ne "NULL" && [is_gate $driver] } {
    incr depth
    set driver [net_driver [[$driver findITerm CLK] getNet]]
  }
  return $depth
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Halves a list of {x y iterm} across its longer side until each part has at
# most limit sinks within span.
proc split_sinks { sinks limit span } {
  set xs [lsort -integer [lmap sink $sinks { lindex $sink 0 }]]
  set ys [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
  set width [expr { [lindex $xs end] - [lindex $xs 0] }]
  set height [expr { [lindex $ys end] - [lindex $ys 0] }]
  if { [llength $sinks] <= 1 || ([llength $sinks] <= $limit && max($width, $height) <= $span) } {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr { $width >= $height ? 0 : 1 }] $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_sinks [lrange $sorted 0 [expr { $half - 1 }]] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]]
}

proc place_at_centroid { inst sinks } {
  set x 0
  set y 0
  foreach sink $sinks {
    incr x [lindex $sink 0]
    incr y [lindex $sink 1]
  }
  set master [$inst getMaster]
  $inst setLocation [expr { $x / [llength $sinks] - [$master getWidth] / 2 }] \
    [expr { $y / [llength $sinks] - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
}
set ::cts_group_span [expr { round($::env(CTS_GROUP_SPAN) * [$block getDbUnitsPerMicron]) }]

# NESTED CLOCK GATES
# Every clock-gate pin counts as a sink of the tree, so a gate behind another
# gate would put two gate delays between the outer gate's pin and the inner
# gate's registers. Each inner gate takes its parent's clock instead, and its
# enable is ANDed with the parent's. Both gates latch their enables in the same
# low phase and share the scan enable, so the gated clock is unchanged. Gates
# are taken outermost first, so that a parent's enable is already the full
# product.
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set inner {}
foreach inst [$block getInsts] {
  if { [is_gate $inst] && [gate_depth $inst] > 0 } {
    lappend inner [list [gate_depth $inst] $inst]
  }
}
foreach entry [lsort -integer -index 0 $inner] {
  set inst [lindex $entry 1]
  set parent [net_driver [[$inst findITerm CLK] getNet]]
  set product [odb::dbInst_create $block $and_master "[$inst getName]_enable"]
  set net [odb::dbNet_create $block "[$inst getName]_enable_net"]
  [$product findITerm A] connect [[$parent findITerm ENA] getNet]
  [$product findITerm B] connect [[$inst findITerm ENA] getNet]
  [$product findITerm Y] connect $net
  [$inst findITerm ENA] disconnect
  [$inst findITerm ENA] connect $net
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect [[$parent findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  $product setLocation $x $y
  $product setPlacementStatus PLACED
}
puts "Inner clock gates moved to the outer clock: [llength $inner]"

# CLOCK GATE CLONES
# For the same reason a gate must sit at the level of the leaf buffers, with
# no tree of its own below it. Each gate is cloned until every copy drives at
# most CTS_GATE_FANOUT sinks within CTS_GROUP_SPAN, grouped by location, and
# the tree builder sees the copies as its sinks.
set gate_master [$db findMaster $::env(CTS_GATE_CELL)]
set gates {}
foreach inst [$block getInsts] {
  if { [is_gate $inst] } {
    lappend gates $inst
  }
}
set clones 0
set shared_enables {}
foreach inst $gates {
  $inst swapMaster $gate_master
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks [concat [centre [$iterm getInst]] $iterm]
    }
  }
  if { [llength $sinks] == 0 } {
    continue
  }
  set groups [split_sinks $sinks $::env(CTS_GATE_FANOUT) $::cts_group_span]
  place_at_centroid $inst [lindex $groups 0]
  set copies [list $inst]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block $gate_master "[$inst getName]_clone$index"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
    place_at_centroid $clone $group
    lappend copies $clone
    incr clones
  }
  if { [llength $copies] > $::env(CTS_ENABLE_FANOUT) } {
    lappend shared_enables $copies
  }
}
puts "Clock gates: [llength $gates], clones added: $clones"

# CLOCK GATE ENABLES
# The copies of a gate share its enable net, which now spans all of the gate's
# registers. repair_design buffers such a net as a chain whose links can run
# across the whole lane, and the reset paths into the enables cross them. The
# enable pins are grouped by location instead, each group behind a buffer at
# its centre, level by level with twice the span, until one buffer beside the
# enable's driver takes the last level.
proc buffer_enable_pins { name pins } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ENABLE_CELL)] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    set iterm [lindex $pin 2]
    if { [$iterm getNet] ne "NULL" } {
      $iterm disconnect
    }
    $iterm connect $net
  }
  return $buffer
}

set enable_buffers 0
foreach copies $shared_enables {
  set net [[[lindex $copies 0] findITerm ENA] getNet]
  set driver [net_driver $net]
  set name "[[lindex $copies 0] getName]_enable_buffer"
  set pins [lmap copy $copies { concat [centre $copy] [$copy findITerm ENA] }]
  set span [expr { round($::env(CTS_ENABLE_SPAN) * [$block getDbUnitsPerMicron]) }]
  while { [llength $pins] > $::env(CTS_ENABLE_FANOUT) } {
    set next {}
    foreach group [split_sinks $pins $::env(CTS_ENABLE_FANOUT) $span] {
      if { [llength $group] == 1 } {
        lappend next [lindex $group 0]
        continue
      }
      set buffer [buffer_enable_pins $name$enable_buffers $group]
      place_at_centroid $buffer $group
      lappend next [concat [centre $buffer] [$buffer findITerm A]]
      incr enable_buffers
    }
    set pins $next
    set span [expr { 2 * $span }]
  }
  set buffer [buffer_enable_pins $name$enable_buffers $pins]
  [$buffer findITerm A] connect $net
  if { $driver eq "NULL" } {
    place_at_centroid $buffer $pins
  } else {
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
  }
  incr enable_buffers
}
global_connect
puts "Clock gate enables shared by more than $::env(CTS_ENABLE_FANOUT) copies: [llength $shared_enables],\
  buffers added: $enable_buffers"

# The copies share their original's scan enable net, which now has many more
# loads, so the design is repaired before the tree is built. The flow applies
# its dont-use list only after this hook, so it is applied here first.
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
