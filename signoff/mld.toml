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
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the plain flops at the floorplan, and the chains are stitched after global placement. The RTL only declares the scan ports and ties scan_out low."

# Static IR drop at the typical corner on the workload, fed at the bumps of the included file
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.8

[[retimed]]
registers = ["g_lane[*].u_lane.slots[*]"]
reason = "Synthesis leaves no register named g_lane[0].u_lane.slots[7] or [14] or g_lane[1].u_lane.slots[6] or [14], having merged or removed them, so the next states of the lanes' exists_q and keep_q, which they feed, rest on the random runs."
