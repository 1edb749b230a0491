# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fab_clk -period 2000 [get_ports fab_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold 10 [get_clocks fab_clk]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory has only a typical view, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# CORE CLOCK PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# channelizer
set channel_inputs [get_ports {chan_valid chan_data*}]
set_input_delay {*}$core -max 400 $channel_inputs
set_input_delay {*}$core -min 0 $channel_inputs

# report
set report_outputs [get_ports {rpt_valid rpt_last rpt_data*}]
set_output_delay {*}$core -max 450 $report_outputs
set_output_delay {*}$core -min 0 $report_outputs
set_input_delay {*}$core -max 550 [get_ports rpt_ready]
set_input_delay {*}$core -min 0 [get_ports rpt_ready]

# scan chains 0 to 14
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 400 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 450 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# test controls
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max 400 $test_controls
set_input_delay {*}$core -min 0 $test_controls
# scan_mode is 0 in func and 1 in shift and never changes within a mode (both sign-off
# SDCs hold it by case analysis), so its paths to the clock-gate enables and reset
# multiplexers are not timed here. scan_en stays timed so that shift paths get repair.
set_false_path -from [get_ports scan_mode]

# FABRIC CLOCK PORTS
set fabric [at_mean_arrival fab_clk]

# fabric streams
set fabric_inputs [get_ports {fab_in_valid fab_in_last fab_in_data* fab_out_ready}]
set_input_delay {*}$fabric -max 1100 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set fabric_outputs [get_ports {fab_in_ready fab_out_valid fab_out_last fab_out_data*}]
set_output_delay {*}$fabric -max 1100 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# scan chain 15
set_input_delay {*}$fabric -max 400 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 450 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# RESETS
set resets [get_ports {core_rst_n fab_rst_n}]

# Both resets are asserted asynchronously, so they are bounded rather than timed to a clock.
set_max_delay 800 -ignore_clock_latency -from $resets
# Release reaches the logic through two synchronizer stages, so the ports need no hold check.
set_false_path -hold -from $resets

# CROSSINGS FROM FABRIC TO CORE
set core_synchronizers [get_cells {u_fifo_in.u_wr_ptr_sync.meta_q* u_fifo_out.u_rd_ptr_sync.meta_q* u_flush.u_core_sync.meta_q*}]
set fabric_words [get_cells u_fifo_in.mem_q*]

# Gray pointers and flush handshake into two-stage synchronizers, bounded so that a
# pointer's bits stay within one core period of each other.
# The bound starts at registers only: the test inputs, timed against core_clk here, reach
# the synchronizers through the reset bypass, and in both sign-off modes they are constant.
set_max_delay 800 -ignore_clock_latency -from [all_registers -clock fab_clk] -to $core_synchronizers
# A synchronizer's first stage has no hold requirement against the other clock.
set_false_path -hold -from [all_registers -clock fab_clk] -to $core_synchronizers
# FIFO words are read only behind the synchronized write pointer, so they must settle
# before that pointer does.
set_max_delay 800 -ignore_clock_latency -from $fabric_words -to [get_clocks core_clk]
# FIFO words stay unchanged while they are read, so they need no hold check.
set_false_path -hold -from $fabric_words -to [get_clocks core_clk]

# CROSSINGS FROM CORE TO FABRIC
set fabric_synchronizers [get_cells {u_fifo_in.u_rd_ptr_sync.meta_q* u_fifo_out.u_wr_ptr_sync.meta_q* u_flush.u_fab_sync.meta_q*}]
set core_words [get_cells u_fifo_out.mem_q*]

# Gray pointers, flush handshake and the core reset state into two-stage synchronizers,
# bounded so that a pointer's bits stay within one core period of each other.
# The bound starts at registers only, as above.
set_max_delay 800 -ignore_clock_latency -from [all_registers -clock core_clk] -to $fabric_synchronizers
# A synchronizer's first stage has no hold requirement against the other clock.
set_false_path -hold -from [all_registers -clock core_clk] -to $fabric_synchronizers
# FIFO words are read only behind the synchronized write pointer, so they must settle
# before that pointer does.
set_max_delay 800 -ignore_clock_latency -from $core_words -to [get_clocks fab_clk]
# FIFO words stay unchanged while they are read, so they need no hold check.
set_false_path -hold -from $core_words -to [get_clocks fab_clk]
