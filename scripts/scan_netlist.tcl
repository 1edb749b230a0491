read_db $::env(SCAN_ODB)

# PHYSICAL-ONLY CELLS
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isFiller] || [string match "CORE_WELLTAP" [$master getType]]
         || [string match "ENDCAP*" [$master getType]] || [string match "CORE_SPACER" [$master getType]]
         || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
