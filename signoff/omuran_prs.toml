# omuran_prs, the shared top with its eight engine partitions.
include = ["signoff/omuran_prs.limits.toml", "signoff/omuran_prs_power.toml"]
design = "design.json"
patience = 6

# Timing views and abstract of the routed partition (make views-prs_engine),
# which the top is laid out on. CI points both at the views of its globally
# placed partition with -D.
[vars]
part_views = "build/prs_engine/views"
part_lef_views = "build/prs_engine/views"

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

# Scan pins (constraints/omuran_prs_ports.sdc): the tester drives and samples
# them at the package, with 10% of the period outside, in both modes.
[[timing.port]]
name = "scan_*"
input_pct = [0, 10]
output_pct = [0, 10]

# Shift mode: the links keep their functional shares of the period.
[[timing.port]]
name = "hdr_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "vec_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Every port: driven as by a BUFx4 and loaded with 10 fF, as the SDC sets.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "prs_engine"
lef = "$part_lef_views/prs_engine.lef"
gds = "build/prs_engine/6_final.gds"
lib = { slow = "$part_views/prs_engine_SS.lib", typical = "$part_views/prs_engine_TT.lib", fast = "$part_views/prs_engine_FF.lib" }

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

# Bit 1 of each partition's cr_thread is tied low inside the partition (its
# egress frees at most one thread a cycle), so the partition's timing view
# gives that output no clock and the search takes it for an asynchronous
# source. Nothing crosses there.
[[crossing]]
scheme = "static"
from = ["u_eng*.cr_thread[1]"]
reason = "a constant 0 from each partition: the upper bit of a count of freed threads that never exceeds 1"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
