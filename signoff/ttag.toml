include = "signoff/ttag.limits.toml"
design = "design.json"

[files]
synth = "build/ttag/synth/ttag.v"
odb = "build/ttag/final/ttag.odb"
gds = "build/ttag/final/ttag.gds"

[[mode]]
name = "func"
sdc = ["constraints/ttag_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ttag_shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x128"
