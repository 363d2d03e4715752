# omuran_prs: placement variables
set place_density 0.62
set cell_pad 0
# Longest wire without a buffer (um). At 150 um (run 7) spine nets of 136 to
# 146 um, driven by a BUFx5 and routed on the lower layers of the channel,
# read 9.6 kOhm and 55 fF once extracted: 707 ps of slew at sign-off
set max_wire_length 80
# Timing repair at placement: endpoints to repair (%), buffers it may add (% of
# instances), utilization of the core it may reach (%)
set repair_tns_percent 100
set repair_buffer_percent 5
set repair_max_utilization 75

# Chains 32..39 hold the top's registers: inputs west, outputs east
set scan_layout west_east
set scan_in_ports {}
set scan_out_ports {}
for {set i 32} {$i < 40} {incr i} {
  lappend scan_in_ports "scan_in\[$i\]"
  lappend scan_out_ports "scan_out\[$i\]"
}

# Chains 4p..4p+3 pass through u_eng<p> (partitions in name order)
set parts [lsort -dictionary [lmap inst [macros_of prs_engine] {$inst getName}]]
set scan_links {}
for {set p 0} {$p < 8} {incr p} {
  set pins [list scan_en scan_en]
  for {set j 0} {$j < 4} {incr j} {
    set k [expr {4 * $p + $j}]
    lappend pins "scan_in\[$j\]" "scan_in\[$k\]" "scan_out\[$j\]" "scan_out\[$k\]"
  }
  lappend scan_links [lindex $parts $p] $pins
}

# Partition input registers at the pin rows. Each partition's header inputs
# (hb_*) come from registers of its column unit (u_column<c>) through one
# inverter. Left to the placer, the third column's registers stood 40 to 120 um
# west of their partitions' pins, in front of the second column, with the
# reorder's cluster in front of their own pins; their 512 nets then ran along
# the spine's edges into the pin rows, and a global route of that placement
# without congestion iterations overflowed by 2,805 of its 3,452 units at
# those two pin rows (run 18's first placement; runs 13 and 14t had the same
# spot). Before global placement, each such register is placed in the rows in
# front of its pin, in pin order, at about half density, and held there.
set anchor_pin_pattern hb_*
# Rows used in front of a pin row, and the distance kept from the partition's edge (um)
set anchor_rows 20
set anchor_halo 1.0

# The register that drives a partition input through at most three inverters
# or buffers, each net on the way with one load; "" if there is none
proc anchor_source {iterm} {
  set net [$iterm getNet]
  for {set hop 0} {$hop < 4} {incr hop} {
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master] || [string match DFFH* $master]} {
      return $driver
    }
    if {![string match INVx* $master] && ![string match BUFx* $master]} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Free intervals (dbu) of a row between x0 and x1, around placed instances
proc anchor_free_intervals {row x0 x1} {
  set box [$row getBBox]
  set ry [$box yMin]
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set ib [$inst getBBox]
    if {[$ib yMin] <= $ry && [$ib yMax] > $ry && [$ib xMax] > $x0 && [$ib xMin] < $x1} {
      lappend taken [list [$ib xMin] [$ib xMax]]
    }
  }
  set free {}
  set x $x0
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span a b
    if {$a > $x} {
      lappend free [list $x $a]
    }
    set x [expr {max($x, $b)}]
  }
  if {$x < $x1} {
    lappend free [list $x $x1]
  }
  return $free
}

proc anchor_partition_inputs {} {
  global anchor_pin_pattern anchor_rows anchor_halo
  set block [ord::get_db_block]
  set site_w 54
  set placed 0
  foreach part [macros_of prs_engine] {
    set pbox [$part getBBox]
    set faces_down [expr {[$part getOrient] eq "R0"}]
    # registers by pin x
    set sources {}
    foreach iterm [$part getITerms] {
      if {![string match $anchor_pin_pattern [[$iterm getMTerm] getName]]} {
        continue
      }
      set reg [anchor_source $iterm]
      if {$reg eq "" || [$reg isPlaced]} {
        continue
      }
      lassign [$iterm getAvgXY] ok px py
      lappend sources [list $px $reg]
    }
    if {[llength $sources] == 0} {
      continue
    }
    set sources [lsort -integer -index 0 $sources]
    # rows in front of the pin row, nearest first
    set edge [expr {$faces_down ? [$pbox yMin] : [$pbox yMax]}]
    set rows {}
    foreach row [$block getRows] {
      set rb [$row getBBox]
      set gap [expr {$faces_down ? $edge - [$rb yMax] : [$rb yMin] - $edge}]
      if {$gap >= [dbu $anchor_halo] && $gap < [dbu [expr {$anchor_halo + 0.27 * $anchor_rows}]]} {
        lappend rows [list $gap $row]
      }
    }
    set rows [lmap r [lsort -integer -index 0 $rows] {lindex $r 1}]
    set n_rows [llength $rows]
    set x0 [lindex $sources 0 0]
    set x1 [lindex $sources end 0]
    set cols [expr {int(ceil([llength $sources] / double($n_rows)))}]
    set pitch [expr {$cols > 1 ? ($x1 - $x0) / double($cols - 1) : 0}]
    # column-major: the k-th register by pin x goes to column k / rows, row k % rows
    set k 0
    set fails 0
    foreach source $sources {
      set reg [lindex $source 1]
      set width [[$reg getMaster] getWidth]
      set col [expr {$k / $n_rows}]
      set row [lindex $rows [expr {$k % $n_rows}]]
      incr k
      set rb [$row getBBox]
      set want [expr {int($x0 + $col * $pitch - $width / 2)}]
      set want [expr {[$rb xMin] + (($want - [$rb xMin]) / $site_w) * $site_w}]
      set spot ""
      foreach span [anchor_free_intervals $row [expr {$want - [dbu 3.0]}] [expr {$want + $width + [dbu 3.0]}]] {
        lassign $span a b
        set a [expr {[$rb xMin] + (($a - [$rb xMin] + $site_w - 1) / $site_w) * $site_w}]
        set x [expr {max($a, min($want, $b - $width))}]
        if {$x >= $a && $x + $width <= $b && $x >= [$rb xMin] && $x + $width <= [$rb xMax]} {
          if {$spot eq "" || abs($x - $want) < abs($spot - $want)} {
            set spot $x
          }
        }
      }
      if {$spot eq ""} {
        incr fails
        continue
      }
      $reg setOrient [$row getOrient]
      $reg setLocation $spot [$rb yMin]
      $reg setPlacementStatus FIRM
      incr placed
    }
    puts [format "omuran_prs: %s: %d input registers held in %d rows in front of its pins (%d without a spot)" \
      [$part getName] [expr {[llength $sources] - $fails}] $n_rows $fails]
  }
  return $placed
}

# Only a database whose cells are not yet placed (the placement stage's start)
# gets its registers held; later stages that read these settings find them
# placed and leave them
anchor_partition_inputs
