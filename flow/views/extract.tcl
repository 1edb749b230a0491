source [file join [file dirname [file normalize [info script]]] .. .. scripts timing_session.tcl]

set views [session_setting VIEWS_DIR]
set parasitics [file join $views crimper_bpp_ss.spef]

read_db [require_file [session_setting VIEWS_ODB]]
set platform [file join [session_setting FLOW_HOME] platforms asap7]

# ROUTING
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "[session_setting VIEWS_ODB] has no signal wires, so there is nothing to extract"
}

# EXTRACTION
# The kit has one RC deck, so this file serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [require_file [file join $platform rcx_patterns.rules]]
write_spef $parasitics
