# ---------------------------------------------------------------------------
# bbrx_decode_gate.sby : decode gate held open against the gate
# ---------------------------------------------------------------------------
# Every register starts at 0, as the sign-off's own mutant proofs start,
# and the reset is asserted in the first step. Both tasks are bounded to
# 40 steps, 20 clock cycles. Task broken reads a gate that misses the
# detection, which must end in a counterexample. The build adds [files].

[tasks]
bounded
broken

[options]
mode bmc
depth 40
multiclock on

[engines]
smtbmc yices

[script]
bounded: read_slang --top bbrx_decode_gate_miter bbrx_clock_gate.sv clock_gate.v bbrx_cordic.sv bbrx_dpsk_demod.sv bbrx_whitening.sv bbrx_hec.sv bbrx_fec13.sv bbrx_fec23.sv bbrx_crc16.sv bbrx_packet_decoder.sv bbrx_decode_gate_miter.sv
broken: read_slang -D BROKEN_ENABLE --top bbrx_decode_gate_miter bbrx_clock_gate.sv clock_gate.v bbrx_cordic.sv bbrx_dpsk_demod.sv bbrx_whitening.sv bbrx_hec.sv bbrx_fec13.sv bbrx_fec23.sv bbrx_crc16.sv bbrx_packet_decoder.sv bbrx_decode_gate_miter.sv
read_verilog -formal -DMITER=bbrx_decode_gate_miter gating_formal_top.v
hierarchy -top gating_formal_top
prep -top gating_formal_top
flatten
setundef -undriven -anyseq
setundef -zero -init
