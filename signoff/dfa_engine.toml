# PYROPE-DFA walker engine: sign-off configuration of the flat block
include = "signoff/dfa_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dfa_engine/1_synth.v"
odb = "build/dfa_engine/6_final.odb"
gds = "build/dfa_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros: our own models, because the kit's fakeram ORs writes and its fakeregfile has other ports
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in before placement and the chains are stitched after it, so scan_out is tied low in the RTL"
