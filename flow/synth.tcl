source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

set top $::env(DESIGN_NAME)
set reports $::env(REPORTS_DIR)

set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# UNIT HIERARCHY
# Every instance at the top is a unit. Units stay separate modules through
# mapping so that cells can be counted by unit, and are flattened at the end.
set units {}
foreach module [split [string trim [tee -q -s result.string select -list-mod $top/* %M]] "\n"] {
  if { $module eq $top || [rtlil::has_attr -mod $module blackbox] } {
    continue
  }
  if { [rtlil::has_attr -mod $module whitebox] } {
    continue
  }
  lappend units $module
  rtlil::set_attr -mod -bool $module keep_hierarchy 1
}
puts "Units kept through mapping: [llength $units]"

# COARSE SYNTHESIS
synth -top $top -flatten -run :fine {*}$::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $top -run fine: {*}$::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

chformal -remove
delete t:\$print
opt -purge

# CLOCK GATES
# Banks of CLOCK_GATE_MIN_BITS or more flops on one enable share an ICG. Its SE
# pin is tied low here and moved to the scan enable port after flattening.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_BITS)
setattr -set inferred_clock_gate 1 t:$::env(CLOCK_GATE_CELL) {c:$*} %i

# REGISTER NAMES
# Each flop takes the name of the register bit that it holds.
splitnets
yosys rename -wire -move-to-cell {t:$_*DFF*}

# MAPPING
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$dont_use_args
opt

setundef -zero

set abc_script $::env(SCRIPTS_DIR)/abc_speed.script
if { $::env(ABC_AREA) } {
  set abc_script $::env(SCRIPTS_DIR)/abc_area.script
}
set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
abc -script $abc_script {*}$lib_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

opt_clean -purge

# CELLS BY UNIT
tee -q -o $reports/synth_units.json stat -json -top $top {*}$lib_args
tee -o $reports/synth_units.txt stat -top $top {*}$lib_args
exec -- $::env(PYTHON_EXE) $::env(FLOW_DIR)/unit_table.py \
  $reports/synth_units.json $top > $reports/synth_units.rst
puts [exec cat $reports/synth_units.rst]

# FLATTEN
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# SCAN ENABLE OF INFERRED CLOCK GATES
yosys cd $top
set gates [split [string trim [tee -q -s result.string select -list a:inferred_clock_gate]] "\n"]
foreach gate $gates {
  set name [string range $gate [expr { [string first / $gate] + 1 }] end]
  connect -port $name SE $::env(SCAN_ENABLE_PORT)
}
yosys cd
puts "Inferred clock gates: [llength $gates], SE on $::env(SCAN_ENABLE_PORT)"

splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
