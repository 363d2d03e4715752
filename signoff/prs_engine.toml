# prs_engine, the engine partition: one hardened block used eight times.
include = "signoff/prs_engine.limits.toml"
design = "designs/prs_engine.json"
patience = 4

[files]
synth = "build/prs_engine/1_synth.v"
odb = "build/prs_engine/6_final.odb"
gds = "build/prs_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prs_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prs_engine_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
