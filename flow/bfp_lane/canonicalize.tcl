# H3 parity trees as fixed XOR cells

# We map each hash bit here with the pairing of the RTL's reduction, so that the rtl check can
# prove it node by node. ABC would rebalance the trees, and a rebalanced parity of 21 to 41 key
# bits is beyond the check's SAT budget. Equal pairs are shared between hash bits, which keeps
# the cell count where ABC had it.
techmap bfp_lane_h3*
opt_expr bfp_lane_h3*
opt_merge bfp_lane_h3*
opt_clean bfp_lane_h3*
techmap -map [file join [file dirname [info script]] h3_xor.v] bfp_lane_h3*

select -assert-min 1 bfp_lane_h3*/t:XOR2x2_ASAP7_75t_L
select -assert-none bfp_lane_h3*/t:\$*
