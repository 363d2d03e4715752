# prs_engine: clock tree and post-tree repair variables

# Leaf clusters: small and tight, so that a BUFx12f leaf keeps the clock-pin
# slew near 40 ps at SS
set cts_cluster_size 16
set cts_cluster_diameter 24
set cts_buffer_distance 60
set sram_clock_pin clk
# The SRAMs hang one stage above the nearest register leaf: their inputs need
# 50 ps of hold, and the earlier clock also helps their read paths
set sram_clock_levels_up 1
# Which net of that stage: 0 takes the parent of the nearest register's leaf,
# 1 the net whose driver stands nearest to the SRAM pin; and a clock buffer of
# its own beside each SRAM pin, or none. Run 8, built with 0 and none, gave the
# even header SRAM's clock pin 237.6 ps of slew at SS, over the 227 ps to which
# its model is characterised. Run 12, with 1 and BUFx6f, gave every SRAM clock
# pin 43.0 to 45.2 ps at SS.
set sram_clock_by_driver 1
set sram_clock_buffer BUFx6f_ASAP7_75t_L

# Clock gates of at most small_gate_sinks registers hang on the register tree
# like the SRAMs, gate_levels_up stages above a leaf (pairs: up to so many
# registers, so many stages); larger gates stay with the tree builder.
# Hardened partitions get a trunk of their own.
set small_gate_sinks 0
set gate_levels_up {}
set partition_masters {}
set trunk_buffer BUFx16f_ASAP7_75t_L
set delay_buffer BUFx16f_ASAP7_75t_L
set balance_tolerance 10

# Repair margins (ps): setup keeps the stage margin of the specification's
# margin table; hold keeps room for the 4 to 6 ps that flat timing adds
set cts_setup_margin 15
set cts_hold_margin 5
set hold_buffer_percent 30
set repair_max_utilization 75

# Balancing after the tree builder (clock_balance.tcl): subtrees earlier than
# the target quantile of the sinks' SS arrivals get delay chains of
# balance_buffer, balance_stage ps a stage assumed. The SRAMs stay one stage
# early on purpose and are left out.
set balance_stage 32
set balance_quantile 0.995
set balance_buffer BUFx2_ASAP7_75t_R
set balance_exclude fakeram*
set balance_passes 3
set remove_builder_delays 0
