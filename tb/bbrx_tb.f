// ---------------------------------------------------------------------------
// bbrx_tb.f : design and testbench sources of the top-level bench
// ---------------------------------------------------------------------------
// Paths count from the repository root, where every run starts.

-F rtl/bbrx_top.f

tb/bbrx_tb_radio.sv
tb/bbrx_tb_lc_source.sv
tb/bbrx_tb_monitor.sv
tb/bbrx_tb_checks.sv
tb/bbrx_tb_agc_ref.sv
tb/bbrx_tb.sv
