# TERMINAL ORDER OF THE NETS
# The detailed router's result depends on the order in which each net lists
# its instance terminals. The tools do not keep that order from one run to
# the next: global_connect joins new cells to the supply nets in an order
# that changes between runs of the same inputs (run release-a against
# rebuild-l3c: every placement, clock tree and global routing result equal,
# but the supply nets listed 17 cells of the clock tree stage in another
# order), and the router then took another path from track assignment on.
# sort_net_terminals puts the terminals of the supply nets, and of every
# signal net that has no wiring yet, in order of instance and terminal name.
# A routed net is left alone, since its wiring refers to its terminals.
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
