# Lane level with any outcome of the 10 x R11 compare

# read both copies of the lane
read_slang --top mld_lane_level_miter rtl/mld_clock_gate.sv rtl/mld_lane.sv formal/cells.sv formal/lane_level.sv
hierarchy -top mld_lane_level_miter
proc
flatten
opt -fast
chformal -lower

# Drop the two lane clock gates. The proof covers one cycle from a free
# register state, so the gated clocks take no part.
select -assert-count 2 t:$dlatch
delete t:$dlatch

# prove the levels equal in one step
sat -seq 1 -prove-asserts -set-assumes -verify -show r11 -show free_multiple -show u_held.fold_re -show u_held.smod_1_q -show level_held -show level_free
