# ---------------------------------------------------------------------------
# bbrx_top.toml : sign-off configuration of the top level
# ---------------------------------------------------------------------------
include  = "signoff/bbrx_top.limits.toml"
design   = "designs/bbrx_top.json"
patience = 4

[files]
synth = "build/flow/bbrx_top/synth/bbrx_top.v"
def   = "build/flow/bbrx_top/orfs/results/ihp-sg13g2/bbrx_top/eco/6_final.def"
gds   = "build/flow/bbrx_top/orfs/results/ihp-sg13g2/bbrx_top/eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "bbrx_lane"
lef  = "build/flow/bbrx_lane/views/bbrx_lane.lef"
gds  = "build/flow/bbrx_lane/orfs/results/ihp-sg13g2/bbrx_lane/eco/6_final.gds"
lib  = { slow = "build/flow/bbrx_lane/views/bbrx_lane_slow.lib", typical = "build/flow/bbrx_lane/views/bbrx_lane_typ.lib", fast = "build/flow/bbrx_lane/views/bbrx_lane_fast.lib" }

# ===========================================================================
# Extra bench
# ===========================================================================
# Two lanes on one context must deliver the same records, which catches a
# fault in one lane instance that the model's ranges let through.

[[extra_bench]]
top      = "bbrx_lane_pairs_tb"
files    = ["tb/bbrx_tb_radio.sv", "tb/bbrx_tb_lc_source.sv", "tests/lane_pairs/bbrx_lane_pairs_tb.sv"]
plusargs = ["+case=edr_pairs +seed=1", "+case=reset_pairs +seed=2", "+case=gfsk_pairs +seed=3"]

# ===========================================================================
# Port budgets that the specification sets beside the locked ones
# ===========================================================================

[[timing.port]]
name     = ["adc_strobe"]
modes    = ["func"]
input_ns = [1.0, 2.7]              # the radio's strobe flop by the ADC pins, clk_rf

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [1.0, 3.1]             # held by case analysis, kept timed so no path is free
output_ns = [0.0, 3.1]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [1.0, 16.0]            # tester strobes on scan_clk
output_ns = [0.0, 16.0]

[[mode]]
name = "func"
sdc  = ["constraints/bbrx_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bbrx_top.shift.sdc"]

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
reason = "lockup latches where a scan chain passes to another clock tree or clock gate branch (clk_rf, the clk_adc gate's branch, clk_lc)"

# ===========================================================================
# Clock domain crossings
# ===========================================================================

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_rf_n", "rst_lc_n"]
to     = ["u_clock_reset.*"]
reason = "asynchronous resets, released through the top's synchronizer in their own domain and taken into the other domain as a clear through a two-stage synchronizer"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rst_rf_n", "rst_lc_n"]
to     = ["u_lane*.rst_rf_n", "u_lane*.rst_lc_n"]
reason = "each lane takes both raw resets and synchronizes them itself, which the lane's own sign-off checks"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_config_decode.gen_lane[*].u_rf_source.request", "u_config_decode.gen_lane[*].u_rf_sink.acknowledge", "u_config_decode.u_front_end_source.request", "u_config_decode.u_front_end_sink.acknowledge"]
gated_by = ["u_clock_reset.u_family_clear.stage2", "u_clock_reset.u_link_clear.stage2"]
reason   = "request and acknowledge of the commit and front-end transfers into the clk_rf family, each synchronizer cleared by the other domain's reset through its clear synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_config_decode.gen_lane[*].u_rf_source.held_data", "u_config_decode.u_front_end_source.held_data"]
reason = "words held on clk_lc and loaded on clk_rf when the synchronized request arrives"

# ===========================================================================
# Goals
# ===========================================================================

[[goal]]
figure = "power_mw"
max    = 85.0                      # 20% under release 1.2's 106.79 mW, the four lanes counted with their own run's figure

[decks]
extra_rules = false               # as at a release, since each level is over 10,000 cells

# ===========================================================================
# Coverage
# ===========================================================================

[[coverage.exclude]]
module = "bbrx_sincos_rom"
reason = "a generated quarter-wave table, one constant per entry, held to its generator by the channelizer's unit tests; the bench reaches the entries its tuning words use"
