# CLOCK WIRES
# The platform's clock wire estimate is 51 ohm/um. The tree is routed on M5
# and above, so it is estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS
# The tree builder would give the memories a macro tree of their own, clocked
# well ahead of the registers around them. Their clock pins are taken off the
# net here and hung on the register tree once it is built (cts_post.tcl).
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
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
