# omuran_prs: outline and floorplan variables (sourced after the netlist is linked)

# Placement rules
set tap_distance 25.0
set macro_halo_x 1.08
set macro_halo_y 0.54
set core_margin 0.54

# I shape: west head, east tail, a horizontal spine between two rows of four
# partitions (north row R0, south row MX), 10 um channels between columns
set head_w 30.0
set tail_w 30.0
set spine_h 82.0
set channel 10.0
lassign [master_size prs_engine] part_w part_h

# M7 straps of the grid (pdn.tcl): a VDD and VSS pair every pitch. Signal pins
# on M7 keep clear of them.
set m7_strap_width 0.544
set m7_strap_spacing 0.544
set m7_strap_pitch 10.8
set m7_strap_offset 2.0

# Die: width on a 0.432 um grid, height on 2.16 um, so that partitions sit on
# the same track grid as their own
set head_w [expr {ceil($head_w / 0.432) * 0.432}]
set tail_w [expr {ceil($tail_w / 0.432) * 0.432}]
set channel [expr {ceil($channel / 0.432) * 0.432}]
set spine_h [expr {ceil($spine_h / 2.16) * 2.16}]
set die_w [expr {$head_w + 4 * $part_w + 3 * $channel + $tail_w + 2 * $core_margin}]
set die_h [expr {2 * $part_h + $spine_h + 2 * $core_margin}]
puts [format "omuran_prs: partition %.3f x %.3f um, die %.3f x %.3f um" $part_w $part_h $die_w $die_h]
