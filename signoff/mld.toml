# Demapper macro sign-off

include = ["signoff/mld.limits.toml", "signoff/mld.bumps.toml"]
design = "design.json"
patience = 4

# Both clocks come from one source at 2:1 with rising edges aligned, and every path between them is timed.
related_clocks = [["cfg_clk", "clk"]]

[files]
synth = "build/mld/synth/mld.v"
odb = "build/mld/final/mld.odb"
gds = "build/mld/final/mld.gds"

[[mode]]
name = "func"
sdc = ["constraints/mld_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mld_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the plain flops at the floorplan, and the chains are stitched after global placement. The RTL only declares the scan ports and ties scan_out low."

# Static IR drop at the typical corner on the workload, fed at the bumps of the included file
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.8

[[retimed]]
registers = ["g_lane[0].u_lane.slots[7]", "g_lane[0].u_lane.slots[14]", "g_lane[1].u_lane.slots[6]", "g_lane[1].u_lane.slots[14]"]
reason = "These four bits of the lanes' slot descriptors are constant 1, and synthesis replaces their registers with the constant: lane 0's bit 7 is the slot-0 flag of its first slot, and lane 0's bit 14 and lane 1's bits 6 and 14 are the exists bits of slots 4, 1 and 5, whose positions (0, 1), (1, 0) and (1, 1) lie inside the QPSK raster. The proof pairs the other descriptor bits that synthesis removes or merges by itself: the slot-0 flags that are constant 0, and lane 0's bits 16 to 18, equal to bits 8 to 10. The next states of lane 0's and lane 1's exists_q and keep_q, which these four feed, rest on the random runs."

# Hand-off views, written by make views from the final layout
[[rebuilt]]
committed = "views/mld.lef"
built = "build/mld/views/mld.lef"

[[rebuilt]]
committed = "views/mld.pins"
built = "build/mld/views/mld.pins"

[[rebuilt]]
committed = "views/mld_SS.lib"
built = "build/mld/views/mld_SS.lib"

[[rebuilt]]
committed = "views/mld_TT.lib"
built = "build/mld/views/mld_TT.lib"

[[rebuilt]]
committed = "views/mld_FF.lib"
built = "build/mld/views/mld_FF.lib"

[[rebuilt]]
committed = "views/mld_func.sdc"
built = "build/mld/views/mld_func.sdc"

[[rebuilt]]
committed = "views/mld_shift.sdc"
built = "build/mld/views/mld_shift.sdc"

# Clock-enable bench: traffic at the limits of the QR's and the lanes' load enables (input spacing,
# drains, set switching, pruning, output stalls, core resets), from the gating_* cases of
# model/gen_cases.py, with every beat checked against the reference model
[[extra_bench]]
top = "mld_gating_tb"
files = ["tests/mld_gating_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=gating_spacing +seed=1", "+case=gating_configs +seed=2", "+case=gating_stalls +seed=3",
            "+case=gating_reset +seed=4", "+case=gating_radius +seed=5"]
