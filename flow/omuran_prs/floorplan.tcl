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

# Scan pins of partition p (chains 4p to 4p+3) on the die edge beside it: the
# north edge above the north row, the south edge below the south row, on M7
# over the channel west of the partition (the head, for the first column), so
# that their routes come down the channel and never cross a partition. Each
# goes to the next free track one track clear of the M7 straps (a pair takes
# 2 * width + spacing).
set core_x0 [um [[$block_db getCoreArea] xMin]]
set used_x {}
set m7 [[ord::get_db_tech] findLayer M7]
set m7_pitch [um [$m7 getPitch]]
set m7_w [um [$m7 getWidth]]
set strap_span [expr {2 * $m7_strap_width + $m7_strap_spacing}]
foreach inst $parts {
  regexp {(\d+)$} [$inst getName] -> p
  set y [expr {[$inst getOrient] eq "R0" ? $die_h : 0.0}]
  set gap [expr {$p % 4 == 0 ? $head_w : $channel}]
  set x [format %.3f [expr {round(([um [[$inst getBBox] xMin]] - $gap / 2.0) / $m7_pitch - 4) * $m7_pitch}]]
  foreach kind {scan_in scan_out} {
    for {set j 0} {$j < 4} {incr j} {
      while {[dict exists $used_x "$y $x"] || fmod($x - $core_x0 - $m7_strap_offset + $m7_pitch,
             $m7_strap_pitch) < $strap_span + 2 * $m7_pitch} {
        set x [format %.3f [expr {$x + $m7_pitch}]]
      }
      dict set used_x "$y $x" 1
      set name "$kind\[[expr {4 * $p + $j}]\]"
      place_pin -pin_name $name -layer M7 -location [list $x $y] -pin_size [list $m7_w 0.128] \
        -force_to_die_boundary
      dict set pins_taken $name 1
    }
  }
}

# Clock: the north edge over the channel between the second and third
# columns, on M7, so that the trunk starts on the die's vertical centre line.
# From the west edge (run 6) the trunk to the far column took 314 ps before
# any balancing.
set clock_x0 [expr {$x0 + 2 * $part_w + $channel}]
set x [format %.3f [expr {round(($clock_x0 + $channel / 2.0 - $core_x0) / $m7_pitch) * $m7_pitch + $core_x0}]]
while {[dict exists $used_x "$die_h $x"] || fmod($x - $core_x0 - $m7_strap_offset + $m7_pitch,
       $m7_strap_pitch) < $strap_span + 2 * $m7_pitch} {
  set x [format %.3f [expr {$x + $m7_pitch}]]
}
dict set used_x "$die_h $x" 1
place_pin -pin_name clk -layer M7 -location [list $x $die_h] -pin_size [list $m7_w 0.128] \
  -force_to_die_boundary
dict set pins_taken clk 1

# Pins: header link west, vector link east. The top's own chains (32 to 39),
# reset and scan enable face the spine, between the two rows.
set spine_y0 [um [[[lindex $parts 4] getBBox] yMax]]
set spine_y1 [um [[[lindex $parts 0] getBBox] yMin]]
place_pin_groups left 1.0 [expr {$die_h - 1.0}] {
  hdr     {hdr_*}
}
place_pin_groups left [expr {$spine_y0 + 1.0}] [expr {$spine_y1 - 1.0}] {
  control {rst_n scan_en}
  scan    {scan_in*}
}
place_pin_groups right 1.0 [expr {$die_h - 1.0}] {
  vec     {vec_*}
}
place_pin_groups right [expr {$spine_y0 + 1.0}] [expr {$spine_y1 - 1.0}] {
  scan    {scan_out*}
  other   {*}
}
# The link pins fill their edges: packed at two tracks near the head and tail
# logic (run 5), 1,090 header pins took 70 um of the west edge and overflowed
# global routing there
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 0.54

# The RTL ties the top's scan outputs low, each through a buffer from one
# constant net that other logic reads too. Remove those buffers now: buffer
# removal at placement would merge the constant net into the first port's net,
# which then keeps the port's name after the chain takes the port over, and the
# netlist would drive that port twice.
set freed {}
foreach bterm [$block_db getBTerms] {
  if {![string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "OUTPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set tied 0
    if {[$input getNet] ne "NULL"} {
      foreach source [[$input getNet] getITerms] {
        if {[$source getIoType] eq "OUTPUT" && [string match TIE* [[[$source getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {$tied} {
      lappend freed [$bterm getName]
      odb::dbInst_destroy $inst
      break
    }
  }
}
puts "omuran_prs: [llength $freed] scan output(s) freed of their tie buffers: $freed"
