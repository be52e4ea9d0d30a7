# Radius test of the lane against its mutant

# read the lane and the miter
read_slang --top mld_within_radius_miter rtl/mld_clock_gate.sv rtl/mld_lane.sv formal/cells.sv formal/within_radius.sv
hierarchy -top mld_within_radius_miter
proc
flatten
opt -fast
chformal -lower

# Drop the lane's eleven clock gates. The proof covers one cycle from a free
# register state, so the gated clocks take no part.
select -assert-count 11 t:$dlatch
select -assert-count 11 w:u_lane.*u_icg.enable_latch %ci1:+$dlatch[Q] t:$dlatch %i
delete t:$dlatch

# prove the radius tests in one step
sat -seq 1 -prove-asserts -set-assumes -verify -show radius -show u_lane.partial_q -show u_lane.partial_sat -show within_lane -show within_mutant
