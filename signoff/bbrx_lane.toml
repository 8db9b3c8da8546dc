# ---------------------------------------------------------------------------
# bbrx_lane.toml : sign-off configuration of the lane partition
# ---------------------------------------------------------------------------
include = "signoff/bbrx_lane.limits.toml"
design  = "designs/bbrx_lane.json"
patience = 3

[files]
synth = "build/flow/bbrx_lane/synth/bbrx_lane.v"
def   = "build/flow/bbrx_lane/orfs/results/ihp-sg13g2/bbrx_lane/eco/6_final.def"
gds   = "build/flow/bbrx_lane/orfs/results/ihp-sg13g2/bbrx_lane/eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ===========================================================================
# Port budgets of the lane, derived in the specification
# ===========================================================================

[[timing.port]]
name     = ["smp_*"]
modes    = ["func"]
input_ns = [7.4, 9.8125]           # one clk_rf period plus the top's 2.0 ns share

[[timing.port]]
name      = ["cfg_*", "pay_*"]
modes     = ["func"]
input_ns  = [0.3, 11.6]            # clk_lc shared between the top's and the lane's registers
output_ns = [0.0, 11.6]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [1.0, 6.25]            # held by case analysis, kept timed so no path is free
output_ns = [0.0, 6.25]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [1.0, 16.0]            # tester strobes on scan_clk
output_ns = [0.0, 16.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10.0

[[mode]]
name = "func"
sdc  = ["constraints/bbrx_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bbrx_lane.shift.sdc"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"

# ===========================================================================
# Netlist structure
# ===========================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes to another clock tree or clock gate branch (clk_lane, its gated branches, clk_lc)"

# ===========================================================================
# Lane bench at the ports
# ===========================================================================
# Resets at each sample phase, records behind a stalled pay_ready and a
# packet dropped for want of a payload buffer, for the mutants that the
# top-level bench cannot reach and the lane's own record rules (make lane-ports)

[[extra_bench]]
top      = "bbrx_lane_ports_tb"
files    = ["tests/lane_ports/bbrx_lane_ports_tb.sv"]
plusargs = ["+test=reset_phase", "+test=stall +seed=1", "+test=stall +seed=2", "+test=drop_early"]

# ===========================================================================
# Clock domain crossings
# ===========================================================================

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_rf_n", "rst_lc_n"]
reason = "asynchronous resets, released through the lane's own synchronizer in their own domain and taken into the other domain as a clear through a two-stage synchronizer"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_config.request", "u_config.acknowledge"]
gated_by = ["u_family_clear.stage2", "u_link_clear.stage2"]
reason   = "request and acknowledge of the configuration transfer, each synchronizer cleared by the other domain's reset through its clear synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_payload.full", "u_payload.taken"]
reason = "the payload buffers' full and taken ownership levels"

[[crossing]]
scheme = "qualified"
from   = ["u_config.hold_sync_lo", "u_config.hold_sync_hi", "u_config.hold_link"]
reason = "configuration words held on clk_lc and loaded on clk_lane when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_payload.header", "u_payload.status", "u_payload.timestamp"]
reason = "header, status and timestamp held beside a full buffer, read on clk_lc after its synchronized full level"

[[crossing]]
scheme = "synchroniser"
from   = ["u_record.early_request", "u_record.early_acknowledge", "u_record.time_gray"]
reason = "request and acknowledge of the held early record, and the Gray-coded sample count that times AGE"

[[crossing]]
scheme = "qualified"
from   = ["u_record.early_header", "u_record.early_timestamp", "u_record.early_trailer"]
reason = "early record words held on clk_lane, read on clk_lc when the synchronized request starts the record"

# ===========================================================================
# Goals
# ===========================================================================

[[goal]]
figure = "power_mw"
max    = 14.6                      # 25% under release 1.2's 19.46 mW, on the bench's workload run

[decks]
extra_rules = false               # as at a release, since each level is over 10,000 cells
