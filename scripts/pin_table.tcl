# Pin table of the top for the integration notes: the outline, the partitions,
# the placement blockages, the pins by interface group (edge, layer, span along
# the edge, pitch) and the supply straps on M7 to M9, as reStructuredText
# tables. The integration notes' tables are this script's output.
#
# Run from the repository root:
#   ODB=build/omuran_prs/2_floorplan.odb openroad -no_splash -exit scripts/pin_table.tcl
# ODB is a database of the top from its floorplan stage or later (default the
# one above). OUT (optional) is the file for the tables, else they go to
# standard output. PINS (optional) is a file for one line per pin: name,
# direction, edge, layer, centre x and y (um).
#
# Spans are pin centres along the edge, in um from the die's south-west
# corner: x on the north and south edges, y on the west and east edges. The
# pitch is the most frequent step between neighbouring pins of a row on one
# layer; wider steps are counted in the note. Scan pins are split into rows
# wherever two neighbours on an edge lie more than scan_gap_um apart.

set scan_gap_um 5.0

set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/omuran_prs/2_floorplan.odb"}]
if {![file exists $odb_file]} {
  error "pin_table: no database $odb_file (set ODB)"
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc fmt {value} {
  return [format %.3f $value]
}

# reStructuredText simple table: a header row and rows of cells; a last
# column that is empty in every row is left out
proc rst_table {header rows} {
  if {[llength $rows] > 0 && [llength [lsearch -all -inline -not -exact [lmap row $rows {lindex $row end}] ""]] == 0} {
    set header [lrange $header 0 end-1]
    set rows [lmap row $rows {lrange $row 0 end-1}]
  }
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set i 0
    foreach cell $row {
      lset widths $i [expr {max([lindex $widths $i], [string length $cell])}]
      incr i
    }
  }
  set rule [join [lmap w $widths {string repeat = $w}] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] [list __rule__] $rows] {
    if {$row eq "__rule__"} {
      lappend lines $rule
      continue
    }
    set cells {}
    set i 0
    foreach cell $row {
      lappend cells [format "%-*s" [lindex $widths $i] $cell]
      incr i
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  return [join $lines "\n"]
}

# Most frequent step of a sorted list of coordinates (um), with the count and
# largest of the steps wider than it
proc steps_of {coords} {
  set counts {}
  set steps {}
  foreach a [lrange $coords 0 end-1] b [lrange $coords 1 end] {
    set step [fmt [expr {$b - $a}]]
    lappend steps $step
    dict incr counts $step
  }
  if {[llength $steps] == 0} {
    return [list "one pin" 0 0]
  }
  set pitch [lindex [lsort -real -decreasing -stride 2 -index 1 $counts] 0]
  set wider 0
  set widest 0
  foreach step $steps {
    if {$step > $pitch + 0.0005} {
      incr wider
      set widest [expr {max($widest, $step)}]
    }
  }
  return [list $pitch $wider $widest]
}

# Index ranges of bus pins, e.g. scan_in[0:3], scan_out[0:3]
proc name_ranges {names} {
  set buses {}
  set singles {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus index]} {
      dict lappend buses $bus $index
    } else {
      lappend singles $name
    }
  }
  set parts $singles
  foreach bus [lsort [dict keys $buses]] {
    set indices [lsort -integer [dict get $buses $bus]]
    set ranges {}
    set first [lindex $indices 0]
    set last $first
    foreach index [lrange $indices 1 end] {
      if {$index == $last + 1} {
        set last $index
        continue
      }
      lappend ranges [expr {$first == $last ? $first : "$first:$last"}]
      set first $index
      set last $index
    }
    lappend ranges [expr {$first == $last ? $first : "$first:$last"}]
    lappend parts "$bus\[[join $ranges ,]\]"
  }
  return [join [lmap part $parts {string cat "``" $part "``"}] ", "]
}

set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set core [$block getCoreArea]

# Interface group of a pin
proc group_of {name} {
  foreach {pattern group} {hdr_* hdr_* vec_* vec_* clk clk rst_n rst_n scan_en scan_en
                           scan_in* scan scan_out* scan VDD VDD VSS VSS} {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return other
}

# Every pin shape: group, name, direction, edge, layer, centre, shape
set shapes {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set cx [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
      set cy [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      set w [um [expr {[$box xMax] - [$box xMin]}]]
      set h [um [expr {[$box yMax] - [$box yMin]}]]
      if {[$box xMin] == $die_x0} {
        set edge west
        set along $cy
        set shape "[fmt $h] x [fmt $w]"
      } elseif {[$box xMax] == $die_x1} {
        set edge east
        set along $cy
        set shape "[fmt $h] x [fmt $w]"
      } elseif {[$box yMin] == $die_y0} {
        set edge south
        set along $cx
        set shape "[fmt $w] x [fmt $h]"
      } elseif {[$box yMax] == $die_y1} {
        set edge north
        set along $cx
        set shape "[fmt $w] x [fmt $h]"
      } else {
        set edge inside
        set along [expr {$w < $h ? $cx : $cy}]
        set shape "[fmt $w] x [fmt $h]"
      }
      lappend shapes [list [group_of $name] $name [$bterm getIoType] $edge $layer $along $shape $cx $cy]
    }
  }
}

# Rows: pins of one group on one edge and layer; scan pins further split at
# gaps wider than scan_gap_um along their edge (one row per partition's
# chains)
set rows {}
foreach group {hdr_* vec_* clk rst_n scan_en scan VDD VSS other} {
  set keyed {}
  foreach shape $shapes {
    lassign $shape g name dir edge layer along
    if {$g eq $group} {
      dict lappend keyed "$edge $layer" $shape
    }
  }
  foreach key [lsort [dict keys $keyed]] {
    set members [lsort -real -index 5 [dict get $keyed $key]]
    set runs {}
    if {$group eq "scan"} {
      set run {}
      set last ""
      foreach shape $members {
        set along [lindex $shape 5]
        if {$last ne "" && $along - $last > $scan_gap_um} {
          lappend runs $run
          set run {}
        }
        lappend run $shape
        set last $along
      }
      lappend runs $run
    } else {
      set runs [list $members]
    }
    foreach run $runs {
      lappend rows [list $group $run]
    }
  }
}

set pin_rows {}
foreach row $rows {
  lassign $row group run
  set names [lsort -unique [lmap shape $run {lindex $shape 1}]]
  set coords [lmap shape $run {lindex $shape 5}]
  lassign [lindex $run 0] g name dir edge layer
  set shape_set [lsort -unique [lmap s $run {lindex $s 6}]]
  lassign [steps_of $coords] pitch wider widest
  set note ""
  if {$wider > 0} {
    set note "$wider wider step[expr {$wider > 1 ? "s" : ""}], largest [fmt $widest]"
  }
  if {[llength $shape_set] > 1} {
    set note [string trim "$note; shapes vary" "; "]
  }
  set label [expr {$group in {hdr_* vec_*} ? "``$group``" : [name_ranges $names]}]
  if {$group in {VDD VSS}} {
    set label "``$group`` (straps)"
  }
  set span [expr {[llength $coords] > 1 ? "[fmt [lindex $coords 0]] to [fmt [lindex $coords end]]" :
                  [fmt [lindex $coords 0]]}]
  lappend pin_rows [list $label [llength $run] $edge $layer $span $pitch [lindex $shape_set 0] $note]
}

# Supply straps on M7 to M9: per net and layer, the direction, width, first
# centre, pitch, count and extent
set strap_rows {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach layer_name {M7 M8 M9} {
    set centres {}
    set widths {}
    set lo 1e30
    set hi -1e30
    set direction ""
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        set w [expr {[$box xMax] - [$box xMin]}]
        set h [expr {[$box yMax] - [$box yMin]}]
        if {$w < $h} {
          set direction vertical
          lappend centres [fmt [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]]
          lappend widths [fmt [um $w]]
          set lo [expr {min($lo, [um [$box yMin]])}]
          set hi [expr {max($hi, [um [$box yMax]])}]
        } else {
          set direction horizontal
          lappend centres [fmt [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
          lappend widths [fmt [um $h]]
          set lo [expr {min($lo, [um [$box xMin]])}]
          set hi [expr {max($hi, [um [$box xMax]])}]
        }
      }
    }
    if {[llength $centres] == 0} {
      continue
    }
    set centres [lsort -real -unique $centres]
    lassign [steps_of $centres] pitch wider widest
    set note [expr {$wider > 0 ? "$wider wider step(s), largest [fmt $widest]" : ""}]
    lappend strap_rows [list $layer_name $net_name $direction [join [lsort -unique $widths] ", "] \
      [llength $centres] [lindex $centres 0] [lindex $centres end] $pitch "[fmt $lo] to [fmt $hi]" $note]
  }
}

# Partitions and placement blockages
set part_rows {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend part_rows [list "``[$inst getName]``" "``[$master getName]``" [$inst getOrient] \
    "[fmt [um [$box xMin]]], [fmt [um [$box yMin]]]" "[fmt [um [$box xMax]]], [fmt [um [$box yMax]]]"]
}
set blockage_rows {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockage_rows [list [expr {[$blockage isSoft] ? "soft" : "hard"}] \
    "[fmt [um [$box xMin]]], [fmt [um [$box yMin]]]" "[fmt [um [$box xMax]]], [fmt [um [$box yMax]]]" \
    [fmt [um [expr {[$box xMax] - [$box xMin]}]]]]
}
set blockage_rows [lsort -index 1 -dictionary $blockage_rows]

set text {}
lappend text ".. Generated by scripts/pin_table.tcl from [file tail $odb_file] of [$block getName]; do not edit."
lappend text ""
lappend text "Die [fmt [um [expr {$die_x1 - $die_x0}]]] x [fmt [um [expr {$die_y1 - $die_y0}]]] um,\
  origin ([fmt [um $die_x0]], [fmt [um $die_y0]]); core ([fmt [um [$core xMin]]], [fmt [um [$core yMin]]])\
  to ([fmt [um [$core xMax]]], [fmt [um [$core yMax]]]); [llength [$block getBTerms]] ports."
lappend text ""
lappend text [rst_table {Pins Count Edge Layer "Span (um)" "Pitch (um)" "Shape (um)" Note} $pin_rows]
lappend text ""
lappend text [rst_table {Layer Net Direction "Width (um)" Count "First (um)" "Last (um)" "Pitch (um)" "Extent (um)" Note} $strap_rows]
lappend text ""
lappend text [rst_table {Instance Master Orientation "Lower left (um)" "Upper right (um)"} $part_rows]
lappend text ""
lappend text [rst_table {"Placement blockage" "Lower left (um)" "Upper right (um)" "Width (um)"} $blockage_rows]

if {[info exists ::env(OUT)]} {
  set fh [open $::env(OUT) w]
  puts $fh [join $text "\n"]
  close $fh
  puts "pin_table: [llength $pin_rows] pin rows, [llength $strap_rows] strap rows written to $::env(OUT)"
} else {
  puts [join $text "\n"]
}

if {[info exists ::env(PINS)]} {
  set fh [open $::env(PINS) w]
  puts $fh "# name direction edge layer x_um y_um (pin centre), from [file tail $odb_file]"
  foreach shape [lsort -index 1 -dictionary $shapes] {
    lassign $shape group name dir edge layer along shape_text cx cy
    puts $fh "$name $dir $edge $layer [fmt $cx] [fmt $cy]"
  }
  close $fh
}
