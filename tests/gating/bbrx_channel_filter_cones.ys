# ---------------------------------------------------------------------------
# bbrx_channel_filter_cones.ys : same sums between stages in both filters
# ---------------------------------------------------------------------------
# Each signal of one name in both filters is compared with the registers
# taken as shared inputs, so that equal arithmetic meets equal inputs.

read_slang --top bbrx_channel_filter_r12 bbrx_channel_coefficients.sv bbrx_channel_filter_r12.sv
read_slang --top bbrx_channel_filter bbrx_channel_coefficients.sv bbrx_clock_gate.sv clock_gate.v bbrx_channel_filter.sv
setattr -mod -unset top
proc
flatten
memory
async2sync
opt_clean

equiv_make bbrx_channel_filter_r12 bbrx_channel_filter equiv
hierarchy -top equiv
equiv_simple

# Products, adder tree, rounding and saturation, bit by bit
select -set sums w:level w:g_level?*?.node w:rounded w:saturated %u %u %u %ci1 t:$equiv %i
select -assert-count 6064 @sums
equiv_status -assert @sums
