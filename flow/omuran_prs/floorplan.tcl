# omuran_prs floorplan: partitions, channel blockages and pins
set block_db [ord::get_db_block]

# Partitions u_eng0..u_eng3 north (R0, pins south), u_eng4..u_eng7 south (MX,
# pins north), columns west to east, all facing the spine
set parts [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [macros_of prs_engine]]
if {[llength $parts] != 8} {
  error "omuran_prs: expected 8 prs_engine, found [llength $parts]"
}
set x0 [expr {$core_margin + $head_w}]
set south_y $core_margin
set north_y [expr {$die_h - $core_margin - $part_h}]
for {set col 0} {$col < 4} {incr col} {
  set x [expr {$x0 + $col * ($part_w + $channel)}]
  put_macro [lindex $parts $col] $x $north_y R0
  put_macro [lindex $parts [expr {$col + 4}]] $x $south_y MX
}

# Channels between columns: no top logic (no rows, and hard placement blockages)
for {set col 0} {$col < 3} {incr col} {
  set cx0 [expr {$x0 + ($col + 1) * $part_w + $col * $channel}]
  set cx1 [expr {$cx0 + $channel}]
  foreach {cy0 cy1} [list $south_y [expr {$south_y + $part_h}] $north_y [expr {$north_y + $part_h}]] {
    cut_rows_in $cx0 $cy0 $cx1 $cy1
    odb::dbBlockage_create $block_db [dbu $cx0] [dbu $cy0] [dbu $cx1] [dbu $cy1]
  }
}

# Pins: header link and scan inputs west, vector link and scan outputs east
set mid_y [expr {$die_h / 2.0}]
place_pin_groups left 1.0 [expr {$die_h - 1.0}] {
  hdr     {hdr_*}
}
place_pin_groups left [expr {$mid_y - 20.0}] [expr {$mid_y + 20.0}] {
  control {clk rst_n scan_en scan_in*}
}
place_pin_groups right 1.0 [expr {$die_h - 1.0}] {
  vec     {vec_*}
  scan    {scan_out*}
  other   {*}
}
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks
