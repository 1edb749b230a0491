set views $::env(VIEWS_DIR)

read_db $::env(VIEWS_ODB)

# ABSTRACT
# Every layer that the block uses is blocked whole, except the pins.
write_abstract_lef -bloat_occupied_layers [file join $views crimper_bpp.lef]

# NETLIST
# Taps, fill and decap have no signal pin and stay out of the netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file join $views crimper_bpp.v]
