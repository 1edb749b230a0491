kind = "block"
kit = "asap7"
cells = 106000                      # twice the 53,000-cell estimate

[timing]
max_delay_ns = 0.8                  # FIFO pointers, FIFO words and reset inputs

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

# PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = "chan_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "rpt_ready"
modes = ["func"]
input_ns = [0.0, 0.550]             # complement of the 450 ps report output budget

[[timing.port]]
name = "rpt_*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# PORTS IN SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw = { fakeram7_256x32 = 1.5 }

# THROUGHPUT
[[goal]]
figure = "bench_lanes"
min = 3
max = 4

[[goal]]
figure = "report_cycle_bound"       # ceil(8 / lanes) x 1024 + 350, for 3 or 4 lanes
value = "1024 * (2 + max(0, min(1, 4 - bench_lanes))) + 350"

[[goal]]
figure = "report_cycle_margin"
value = "report_cycle_bound - bench_report_cycles"
min = 0

# OUTLINE
# Fixed at RTL freeze: 11,668 um2 of cells at scan size and 3,160 um2 of memories at 54%
# give a core of 27,459 um2; at 1.2:1 on the row and site grid, with a 2.16 um margin,
# the block is at most 186.948 x 155.790 um.
[[goal]]
figure = "die_area_um2"
max = 29125
