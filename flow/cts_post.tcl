set block [ord::get_db_block]

# MEMORY CLOCK PINS
# Each memory joins the leaf net that clocks the read-enable flop of its own
# wrapper, so it sees the arrival of the registers beside it.
foreach inst $::memory_clock_pins {
  regsub {\.u_macro$} [$inst getName] {} wrapper
  set flop [$block findInst "$wrapper.read_q"]
  if { $flop eq "NULL" } {
    utl::error FLW 940 "No read-enable flop $wrapper.read_q beside [$inst getName]"
  }
  set leaf [[$flop findITerm CLK] getNet]
  [$inst findITerm clk] connect $leaf
  puts "[$inst getName] clocked from [$leaf getName]"
}

# TIMING REPAIR
# The SDC is read again, from scratch, now that the tree exists, so that port
# budgets count from the mean clock arrival. SDC_FILE is no longer set in this
# stage, hence FLOW_SDC_FILE.
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
