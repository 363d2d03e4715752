# omuran_prs, the shared top with its eight engine partitions.
include = "signoff/omuran_prs.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/omuran_prs/1_synth.v"
odb = "build/omuran_prs/6_final.odb"
gds = "build/omuran_prs/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/omuran_prs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/omuran_prs_shift.sdc"]

[[macro]]
name = "prs_engine"
lef = "build/prs_engine/views/prs_engine.lef"
gds = "build/prs_engine/6_final.gds"
lib = { slow = "build/prs_engine/views/prs_engine_SS.lib", typical = "build/prs_engine/views/prs_engine_TT.lib", fast = "build/prs_engine/views/prs_engine_FF.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# The reset pin is asynchronous and meets only the two-flop synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin into the prs_sync synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan shift the synchronizer's flops are chain members and the reset pin is held"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
