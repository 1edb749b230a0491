# SUPPLY NETS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 for the cells, and a mesh on M7, M8
# and M9 that brings the current down from the block pins on M9. M8 and M9
# carry no signals.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.32} -pitch {10.8} -offset {1.0}
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing {1.6} -pitch {10.8} -offset {2.0}
add_pdn_stripe -grid {core} -layer {M9} -width {1.6} -spacing {1.6} -pitch {10.8} -offset {2.0} \
  -extend_to_boundary

add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
# pdngen spaces V6 cuts at the LEF's 34 nm, and V8 cuts too closely for the
# layout rules, so both get a wider cut pitch.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114}

# MEMORY GRID
# The memories' supply stripes run east-west on M4. M5 straps over each
# memory pick them up and meet the core grid's M6 straps.
define_pdn_grid -name {memory} -voltage_domains {CORE} -macro \
  -cells {fakeram7_256x32} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid {memory} -layer {M5} -width {0.12} -spacing {0.216} -pitch {1.296} \
  -offset {0.5}
add_pdn_connect -grid {memory} -layers {M4 M5}
add_pdn_connect -grid {memory} -layers {M5 M6}
