# prs_engine: outline and floorplan variables (sourced after the netlist is linked)

# Placement rules
set tap_distance 25.0
set macro_halo_x 1.08
set macro_halo_y 0.54
set core_margin 0.54

# Macro sizes from the kit
lassign [master_size fakeram_256x64] bank_w bank_h
lassign [master_size fakeram7_64x256] store_w store_h

# Arrangement (north copy): banks in two facing pairs along the north edge,
# header SRAMs below them at the west and east edges, pins facing inward
set bank_channel 10.0
set store_gap 8.0
set south_strip 12.0
set middle_min 20.0

# Core area: standard cells of the scan netlist at 54%, plus macros with halos
set utilization 0.54
set aspect [expr {124.0 / 108.0}]
set cell_area [scan_netlist_area]
set macro_area 0.0
foreach {master count} {fakeram_256x64 4 fakeram7_64x256 2} {
  lassign [master_size $master] w h
  set macro_area [expr {$macro_area + $count * ($w + 2 * $macro_halo_x) * ($h + 2 * $macro_halo_y)}]
}
set core_area [expr {$cell_area / $utilization + $macro_area}]
set core_w [expr {sqrt($core_area * $aspect)}]
set core_h [expr {$core_area / $core_w}]

# Die: height on 2.16 um (row pairs, M4 tracks), width on a 0.432 um grid
# (sites, M3 and M5 tracks), so that mirrored copies keep pins on track. The
# width follows from the area at the rounded height, so that the utilization
# stays at its target; neither is smaller than the macro arrangement needs.
set core_w_min [expr {4 * $bank_w + 2 * $bank_channel + $middle_min}]
set core_h_min [expr {$bank_h + $store_gap + $store_h + $south_strip}]
set die_h [expr {max(round(($core_h + 2 * $core_margin) / 2.16),
  ceil(($core_h_min + 2 * $core_margin) / 2.16 - 1e-6)) * 2.16}]
set core_w [expr {$core_area / ($die_h - 2 * $core_margin)}]
set die_w [expr {max(round(($core_w + 2 * $core_margin) / 0.432),
  ceil(($core_w_min + 2 * $core_margin) / 0.432 - 1e-6)) * 0.432}]
puts [format "prs_engine: cell area %.1f um2, macros %.1f um2, die by the sizing rule %.3f x %.3f um" \
  $cell_area $macro_area $die_w $die_h]

# The outline was fixed at RTL freeze from the rule above, so the die keeps
# that size; RTL changes since then move the utilization instead, which the
# floorplan check holds within a point of 54%.
set die_w 144.720
set die_h 127.440
