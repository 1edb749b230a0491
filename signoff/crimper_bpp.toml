include = "signoff/crimper_bpp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/crimper_bpp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/crimper_bpp/base/7_eco.odb"
gds = "build/flow/results/asap7/crimper_bpp/base/7_eco.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x32"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each domain's reset is asserted asynchronously and released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronizers so that the tester controls the resets, and it holds them inactive while shifting"

[[crossing]]
scheme = "synchroniser"
# Synthesis names each write pointer register after the synchronizer input that it drives.
from = ["u_fifo_in.u_wr_ptr_sync.d", "u_fifo_in.rd_ptr_gray_q", "u_fifo_out.u_wr_ptr_sync.d", "u_fifo_out.rd_ptr_gray_q"]
reason = "Gray-coded FIFO pointers, each through a two-stage synchronizer in the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_flush.req_q", "u_flush.hold_q", "u_flush.ack_q", "u_flush.need_q", "u_rst_core.sync_q"]
reason = "flush handshake and the core reset state, each through a two-stage synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_in.mem_q", "u_fifo_out.mem_q"]
reason = "FIFO words are read only at addresses that the synchronized write pointer has passed, so they are stable when read"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after synthesis"

# COVERAGE
[[coverage.exclude]]
module = "bpp_cdc_flush"
text = ["default: begin"]
reason = "state_q takes only the five codes of its enum (reset to SETTLE, loaded only from state_next), so no input reaches codes 5 to 7"

[[coverage.exclude]]
module = "bpp_packet"
text = ["default: begin"]
reason = "the parser state takes only the six codes of its enum, so no input reaches codes 6 and 7"

# REGISTER NAMES
[[retimed]]
registers = ["g_lane*.u_lane.correlation_high_q", "g_lane*.u_lane.correlation_low_q", "g_lane*.u_lane.correlation_carry_q"]
reason = "synthesis packs each lane's eight correlation registers into two vectors of four, so the netlist's index pairs do not follow the RTL's array index"

# HAND-OFF VIEWS
# The committed views (make views-commit) equal the ones that make views
# has just written from the signed-off database.
[[rebuilt]]
committed = "views/crimper_bpp.lef"
built = "build/views/crimper_bpp.lef"

[[rebuilt]]
committed = "views/crimper_bpp_*.lib"
built = "build/views/crimper_bpp_*.lib"

[[rebuilt]]
committed = "views/crimper_bpp_*.sdc"
built = "build/views/crimper_bpp_*.sdc"
