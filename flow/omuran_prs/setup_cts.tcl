# omuran_prs: clock tree and post-tree repair variables

# Leaf clusters as in the partition
set cts_cluster_size 16
set cts_cluster_diameter 24
set cts_buffer_distance 80
set sram_clock_pin clk
set sram_clock_levels_up 1

# The tree is built by clock_tree.tcl (this folder): the tree builder's leaf
# buffers for the registers, grouped into taps; small clock gates (at most
# small_gate_sinks registers) sized to small_gate_master and grouped into the
# taps with the leaves; large gates keep the builder's tree behind them;
# H-trees of trunk_buffer with repeaters from the port to the partitions, the
# taps and the large gates.
set small_gate_sinks 16
# ICGx3 (run 7) gave 86.7 ps of clock slew at 18 registers of the reorder
set small_gate_master ICGx5_ASAP7_75t_R
set partition_masters prs_engine
set trunk_buffer BUFx16f_ASAP7_75t_L
set delay_buffer BUFx16f_ASAP7_75t_L
set balance_tolerance 10
# Repeater spacing on every trunk branch and feed (um), and the parts that
# one trunk buffer drives. At 90 um (run 6) the trunk to the far columns took
# two repeaters of about 40 ps each; a stage of 150 um costs about the same.
set trunk_repeater_um 150
set trunk_fanout 4
# Side of the squares that group the register tree's leaf buffers into taps (um)
set tap_bin_um 50

# Repair margins (ps)
set cts_setup_margin 15
set cts_hold_margin 5
set hold_buffer_percent 40
set repair_max_utilization 75

# Balancing after the tree (clock_balance.tcl), over the top's registers and
# the partitions (pin arrival plus the view's latest clock tree path). The
# builder's own delay buffers go first: they delayed the top's registers by
# 330 ps to meet its macro tree (run 5).
set balance_stage 32
set balance_quantile 0.995
set balance_buffer BUFx2_ASAP7_75t_R
set balance_exclude fakeram*
set balance_passes 3
set remove_builder_delays 1
