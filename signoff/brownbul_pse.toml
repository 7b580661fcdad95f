include = "signoff/brownbul_pse.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/base/1_synth.v"
odb = "build/flow/base/6_final.odb"
gds = "build/flow/base/6_final.gds"

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]
