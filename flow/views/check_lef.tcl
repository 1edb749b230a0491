set views $::env(VIEWS_DIR)
set abstract [file join $views crimper_bpp.lef]

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

read_lef $abstract
set master [[ord::get_db] findMaster crimper_bpp]
if {$master eq "NULL"} {
  puts "FAIL $abstract: no macro crimper_bpp"
  exit 1
}

set problems {}

# OUTLINE
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend problems "size [$master getWidth] x [$master getHeight] differs from the die"
}

# PINS
# Every block terminal is a pin with its direction and use. Signal pins keep
# their layer, and each supply pin must reach M9.
set layers {}
foreach terminal [$block getBTerms] {
  set name [$terminal getName]
  set pin [$master findMTerm $name]
  if {$pin eq "NULL"} {
    lappend problems "no pin $name"
    continue
  }
  if {[$pin getIoType] ne [$terminal getIoType] || [$pin getSigType] ne [$terminal getSigType]} {
    lappend problems "$name is [$pin getIoType] [$pin getSigType], the block has [$terminal getIoType] [$terminal getSigType]"
  }
  set pin_layers {}
  foreach shape [$pin getMPins] {
    foreach box [$shape getGeometry] {
      lappend pin_layers [[$box getTechLayer] getName]
    }
  }
  set terminal_layers {}
  foreach shape [$terminal getBPins] {
    foreach box [$shape getBoxes] {
      lappend terminal_layers [[$box getTechLayer] getName]
    }
  }
  if {[$terminal getSigType] in {POWER GROUND}} {
    if {"M9" ni $pin_layers} {
      lappend problems "supply pin $name has no shape on M9"
    }
    dict lappend layers supply $name
  } elseif {[lsort -unique $pin_layers] ne [lsort -unique $terminal_layers]} {
    lappend problems "$name is on [lsort -unique $pin_layers], the block has it on [lsort -unique $terminal_layers]"
  }
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  lappend problems "[llength [$master getMTerms]] pins for [llength [$block getBTerms]] block terminals"
}
if {![dict exists $layers supply] || [llength [dict get $layers supply]] < 2} {
  lappend problems "fewer than two supply pins"
}

if {[llength $problems]} {
  foreach problem [lrange $problems 0 9] {
    puts "FAIL $abstract: $problem"
  }
  exit 1
}
puts [format "PASS %s: %d pins, %.3f x %.3f um, supply %s on M9" $abstract [llength [$master getMTerms]] \
  [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [join [dict get $layers supply] {, }]]
