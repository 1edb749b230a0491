# TERMINAL ORDER OF THE NETS
# Runs release-a and rebuild-l3c had equal placement, clock tree and global
# routing, and their global-route databases, written as DEF, differ only in
# the order in which the supply nets list the terminals of 16 cells
# (clock-gate enable drivers and repair buffers, ordered so by the clock tree
# stage; which command reorders them was not traced). The detailed router's
# track assignment and all that followed differed between the two, while each
# database routed again repeated its own track assignment.
# sort_net_terminals puts the terminals of the supply nets, and of every
# signal net that has no wiring yet, in order of instance and terminal name.
# A routed net is left alone, since its wiring refers to its terminals.
# Databases that differ only in that order then give the router one input.
# dbITerm connect puts a terminal at the head of the list, so the sorted
# terminals are connected last to first.
proc sort_net_terminals { } {
  set block [ord::get_db_block]
  set nets_sorted 0
  set terminals_moved 0
  foreach net [$block getNets] {
    set iterms [$net getITerms]
    if { [llength $iterms] < 2 } {
      continue
    }
    set type [$net getSigType]
    if { $type ne "POWER" && $type ne "GROUND" && [$net getWire] ne "NULL" } {
      continue
    }
    set keyed [lmap iterm $iterms {
      list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm
    }]
    set sorted [lsort -index 0 $keyed]
    if { $sorted eq $keyed } {
      continue
    }
    foreach pair $keyed {
      [lindex $pair 1] disconnect
    }
    foreach pair [lreverse $sorted] {
      [lindex $pair 1] connect $net
    }
    incr nets_sorted
    incr terminals_moved [llength $iterms]
  }
  puts "Net terminal order: $nets_sorted nets sorted, $terminals_moved terminals reconnected"
  return $nets_sorted
}
