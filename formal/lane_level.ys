# Lane level with any outcome of the 10 x R11 compare

# read both copies of the lane
read_slang --top mld_lane_level_miter rtl/mld_clock_gate.sv rtl/mld_lane.sv formal/cells.sv formal/lane_level.sv
hierarchy -top mld_lane_level_miter
proc
flatten
opt -fast
chformal -lower

# Drop the stage 1 datapath gates of both copies, the only gates left once
# the registers outside the levels' cone are gone. The proof covers one cycle
# from a free register state, so the gated clocks take no part.
select -assert-count 2 t:$dlatch
select -assert-count 2 w:u_*.g_data_gate?1?.u_gate.u_icg.enable_latch %ci1:+$dlatch[Q] t:$dlatch %i
delete t:$dlatch

# prove the levels equal in one step
sat -seq 1 -prove-asserts -set-assumes -verify -show r11 -show free_multiple -show u_held.fold_re -show u_held.smod_1_q -show level_held -show level_free
