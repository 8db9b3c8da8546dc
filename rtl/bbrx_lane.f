// ---------------------------------------------------------------------------
// bbrx_lane.f : source list of the lane partition
// ---------------------------------------------------------------------------
// Read with -F, so paths count from this folder.

// wrappers
bbrx_sync.sv
bbrx_reset_sync.sv
bbrx_reset_clear.sv
bbrx_clock_gate.sv
bbrx_sram_history.sv
bbrx_sram_payload.sv

// receive pipeline
bbrx_channel_coefficients.sv
bbrx_channel_filter.sv
bbrx_lane_gain.sv
bbrx_cordic.sv
bbrx_gfsk_discriminator.sv
bbrx_access_correlator.sv
bbrx_sample_history.sv
bbrx_dpsk_demod.sv
bbrx_whitening.sv
bbrx_hec.sv
bbrx_fec13.sv
bbrx_fec23.sv
bbrx_crc16.sv
bbrx_packet_decoder.sv
bbrx_payload_buffer.sv
bbrx_pay_output.sv
bbrx_record_output.sv
bbrx_lane_config.sv
bbrx_lane_front.sv
bbrx_lane_back.sv

// lane
bbrx_lane.sv
