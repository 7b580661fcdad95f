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

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tref_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each entering a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.toggle"]
reason = "the time-reference toggle is one bit whose levels last a tref_clk period, sampled by a two-flop synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan cells are swapped in and the nine chains are stitched after placement"
