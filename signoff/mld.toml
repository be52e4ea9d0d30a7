# Demapper macro sign-off

include = "signoff/mld.limits.toml"
design = "design.json"
patience = 4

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
