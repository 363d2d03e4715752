# Omuran-PRS top level (omuran_prs): the specification's limits.
# Clock, uncertainty and port budgets: requirements, Targets. Layers: requirements, Floorplan.
# Static IR drop: 2% per rail for the pool, of which the top holds 1.4% and each partition 0.6%.
kind = "block"
kit = "asap7"

# Ceiling: twice the top's planned size of about 15,000 instances.
cells = 30000

# Core clock, functional mode: 1.0 GHz, setup uncertainty 30 ps, hold 8 ps.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift: 100 MHz, in the shift mode only.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Header link (west edge): 450 ps outside the block, inputs and the ready output alike.
[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Vector link (east edge): 500 ps outside the block; the match-action pipeline sits farther away.
[[timing.port]]
name = "vec_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[limits]
ir_drop_pct = 1.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# One header per cycle for headers of up to five parse states, without bank conflicts:
# headers accepted per 1,000 cycles in the steady state of the bench's workload run.
[[goal]]
figure = "bench_hdr_per_kcycle"
min = 1000

# Outline fixed at RTL freeze: 671.544 x 338.040 um, about 2:1, from the partition's
# measured size at 54% utilization and the plan's head, spine, tail and channels.
[[goal]]
figure = "die_area_um2"
max = 227009
