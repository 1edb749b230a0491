# TIMING GROUP ORDER
# write_timing_model lists the timing() groups of one pin in an order that
# changed between two sessions on the same database: in run release-e the
# shift-mode models put core_rst_n's setup arcs against fab_clk and core_clk
# the other way round from release-d, with the same values. A model that is
# compared with its committed copy must not depend on that, so the timing()
# groups of every group are put in order of their text, where they stood;
# nothing else moves.
#
# The Liberty text is read as lines: a line that ends with "{" opens a group
# and a line that is "}" closes it, as write_timing_model writes them. Text
# whose groups do not balance is an error.

# Returns the text with the timing() groups of each group in order.
proc order_timing_groups { text } {
  set lines [split $text "\n"]
  set position 0
  set items [read_group_items $lines position 0]
  if { $position != [llength $lines] } {
    error "liberty_order: a group closes at line $position that was not opened"
  }
  return [join [render_items $items] "\n"]
}

# Reads lines from $position_var on, to the closing line of the group that
# is open (depth > 0) or to the end (depth 0). Returns a list of items, each
# {line TEXT} or {group OPENING ITEMS CLOSING}.
proc read_group_items { lines position_var depth } {
  upvar 1 $position_var position
  set items {}
  while { $position < [llength $lines] } {
    set line [lindex $lines $position]
    if { [string trim $line] eq "\}" } {
      if { $depth == 0 } {
        return $items
      }
      incr position
      return [list $items $line]
    }
    incr position
    if { [string index [string trimright $line] end] eq "\{" } {
      lassign [read_group_items $lines position [expr { $depth + 1 }]] children closing
      if { $closing eq "" } {
        error "liberty_order: the group opened by '[string trim $line]' is not closed"
      }
      lappend items [list group $line [order_children $children] $closing]
    } else {
      lappend items [list line $line]
    }
  }
  if { $depth > 0 } {
    return [list $items ""]
  }
  return $items
}

# The timing() groups among the items, in order of their text, in the places
# where timing() groups stood.
proc order_children { items } {
  set places {}
  set texts {}
  set index 0
  foreach item $items {
    if { [lindex $item 0] eq "group" && [regexp {^\s*timing\s*\(\s*\)\s*\{\s*$} [lindex $item 1]] } {
      lappend places $index
      lappend texts [list [join [render_items [list $item]] "\n"] $item]
    }
    incr index
  }
  set sorted [lsort -index 0 $texts]
  foreach place $places entry $sorted {
    lset items $place [lindex $entry 1]
  }
  return $items
}

proc render_items { items } {
  set out {}
  foreach item $items {
    if { [lindex $item 0] eq "line" } {
      lappend out [lindex $item 1]
    } else {
      lassign $item kind opening children closing
      lappend out $opening {*}[render_items $children] $closing
    }
  }
  return $out
}
