source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# NET NAMES
# A net that has the name of an instance can't be told from that instance's
# pins in a SPEF file, whose node names are NAME:INDEX. Such nets are renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] ne "NULL" } {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "Nets renamed: $renamed"

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
