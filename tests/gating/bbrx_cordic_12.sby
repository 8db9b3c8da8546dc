# ---------------------------------------------------------------------------
# bbrx_cordic_12.sby : miter of the gated unit and release 1.2
# ---------------------------------------------------------------------------
# The build adds the [files] section, with the release copy beside the
# current sources.

[options]
mode prove
depth 4
multiclock on

[engines]
smtbmc yices

[script]
read_slang -G WIDTH=12 --top bbrx_cordic_miter bbrx_clock_gate.sv clock_gate.v bbrx_cordic.sv bbrx_cordic_r12.sv bbrx_cordic_miter.sv
read_verilog -formal -DMITER=bbrx_cordic_miter gating_formal_top.v
hierarchy -top gating_formal_top
prep -top gating_formal_top
flatten
setundef -undriven -anyseq
