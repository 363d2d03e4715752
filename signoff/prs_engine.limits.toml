# Omuran-PRS engine partition (prs_engine): the specification's limits.
# Clock and uncertainty: requirements, Targets. Layers: requirements, Floorplan.
# Static IR drop: 2% per rail for the pool, of which each partition holds 0.6% and the top 1.4%.
# Port budgets of the partition are set by the implementation, from the top's timing.
kind = "block"
kit = "asap7"

# Ceiling: twice the partition's planned size of about 26,000 instances.
cells = 52000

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

[limits]
ir_drop_pct = 0.6

# Signals and supply on M1 to M6; the top owns M7 to M9 above the partition.
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power is the specification's estimate, not a characterised figure.
[power.macro_mw]
fakeram_256x64 = 2.5
fakeram7_64x256 = 4.0
