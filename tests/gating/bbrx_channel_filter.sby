# ---------------------------------------------------------------------------
# bbrx_channel_filter.sby : miter of the gated unit and release 1.2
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
read_slang --top bbrx_channel_filter_miter bbrx_channel_coefficients.sv bbrx_clock_gate.sv clock_gate.v bbrx_channel_filter.sv bbrx_channel_filter_r12.sv bbrx_channel_filter_miter.sv
read_verilog -formal -DMITER=bbrx_channel_filter_miter gating_formal_top.v
hierarchy -top gating_formal_top
prep -top gating_formal_top
flatten
setundef -undriven -anyseq

# The arithmetic between the stages is cut, and the miter assumes that
# equal stage contents give equal sums in both copies.
cutpoint w:u_miter.u_*.g_level?2?.node w:u_miter.u_*.g_level?4?.node w:u_miter.u_*.saturated
select -assert-count 6 w:u_miter.u_*.g_level?2?.node w:u_miter.u_*.g_level?4?.node w:u_miter.u_*.saturated
