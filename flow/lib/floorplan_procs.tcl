# Procedures used by the block floorplans: queries, macro and pin placement,
# tap repair and legality checks.

# Standard-cell area (um2) of the netlist once every flop is its scan twin
proc scan_netlist_area {} {
  global scan_map
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {[dict exists $scan_map $name]} {
      set master [$db findMaster [dict get $scan_map $name]]
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# Macro instances of a master, sorted by instance name
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Width and height (um) of a master
proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "master $master_name not found"
  }
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Place a macro with its lower-left corner at x y (um) and fix it. place_macro
# snaps it to the track grid; a macro pushed past the core's top or right edge
# is moved back one track step at a time.
proc put_macro {inst x y orient} {
  set core [[ord::get_db_block] getCoreArea]
  for {set try 0} {$try < 10} {incr try} {
    # a retry moves the macro itself: its old place is no overlap
    set retry {}
    if {$try > 0} {
      set retry -allow_overlap
      $inst setPlacementStatus PLACED
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient {*}$retry
    set box [$inst getBBox]
    if {[$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} {
      break
    }
    if {[$box xMax] > [$core xMax]} {
      set x [expr {$x - 0.054}]
    }
    if {[$box yMax] > [$core yMax]} {
      set y [expr {$y - 0.048}]
    }
  }
  $inst setPlacementStatus FIRM
}

# Ports whose names match a glob pattern, sorted by name and bit
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match $pattern $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# Pins of groups along one edge, each group in its own stretch, in the given
# order and in proportion to its pin count. groups: {label pattern-list ...}.
# edge: bottom, top, left or right; from and to: the stretch of the edge (um).
# A pin goes to the first group that matches it, over all calls.
set pins_taken {}
proc place_pin_groups {edge from to groups} {
  global pins_taken
  set lists {}
  set total 0
  foreach {label patterns} $groups {
    set names {}
    foreach pattern $patterns {
      foreach name [ports_matching $pattern] {
        if {![dict exists $pins_taken $name]} {
          lappend names $name
          dict set pins_taken $name 1
        }
      }
    }
    lappend lists $label $names
    incr total [llength $names]
  }
  if {$total == 0} {
    return {}
  }
  set gap 1.0
  set usable [expr {$to - $from - $gap * ([llength $lists] / 2 - 1)}]
  set start $from
  set placed {}
  foreach {label names} $lists {
    if {[llength $names] == 0} {
      continue
    }
    set length [expr {max(2.0, $usable * [llength $names] / $total)}]
    set end [expr {min($to, $start + $length)}]
    set_io_pin_constraint -region "$edge:[format %.3f $start]-[format %.3f $end]" -pin_names $names
    puts [format "pins: %-10s %4d on %s %.1f-%.1f um" $label [llength $names] $edge $start $end]
    set start [expr {$end + $gap}]
    lappend placed {*}$names
  }
  return $placed
}

# Rows without a tap cell within reach (short rows beside macros): add one
# at the row's start, and more every tap_distance um along it.
proc add_missing_taps {tap_master tap_distance} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $tap_master]
  set taps_by_row {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
      lassign [$inst getLocation] x y
      dict lappend taps_by_row $y $x
    }
  }
  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set site_w [[$row getSite] getWidth]
    set taps {}
    if {[dict exists $taps_by_row $y]} {
      foreach x [dict get $taps_by_row $y] {
        if {$x >= $x0 && $x < $x1} {
          lappend taps $x
        }
      }
    }
    # every point of the row must be within tap_distance of a tap
    set step [dbu $tap_distance]
    for {set x $x0} {$x < $x1} {incr x $step} {
      set near 0
      foreach t $taps {
        if {abs($t - $x) <= $step} {
          set near 1
          break
        }
      }
      if {$near} {
        continue
      }
      set tx [expr {min($x, $x1 - [$master getWidth])}]
      set tx [expr {$x0 + (($tx - $x0) / $site_w) * $site_w}]
      set inst [odb::dbInst_create $block $master "TAP_ADDED_$added"]
      $inst setOrient [$row getOrient]
      $inst setLocation $tx $y
      $inst setPlacementStatus LOCKED
      lappend taps $tx
      incr added
    }
  }
  puts "taps: added $added tap cells in rows without a tap in reach"
  return $added
}

# Macro legality: inside the core, on the manufacturing grid, no overlap.
# Returns a list of problems.
proc macro_problems {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set problems {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend problems "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    lassign [$inst getOrigin] ox oy
    if {$grid > 0 && ($ox % $grid != 0 || $oy % $grid != 0)} {
      lappend problems "$name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  return $problems
}

# Supply pins of instances that are on no net. Returns a list of problems.
proc supply_problems {} {
  set problems {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $type} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  return $problems
}

# Cut the rows out of a box (um), so that no cell, tap or endcap goes there
proc cut_rows_in {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set bx0 [dbu $x0]
  set by0 [dbu $y0]
  set bx1 [dbu $x1]
  set by1 [dbu $y1]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $by0 || [$box yMin] >= $by1 || [$box xMax] <= $bx0 || [$box xMin] >= $bx1} {
      continue
    }
    set site [$row getSite]
    set site_w [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set left [expr {($bx0 - [$box xMin]) / $site_w}]
    set right_x [expr {[$box xMin] + (($bx1 - [$box xMin] + $site_w - 1) / $site_w) * $site_w}]
    set right [expr {([$box xMax] - $right_x) / $site_w}]
    set xmin [$box xMin]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${name}_w $site $xmin $y $orient HORIZONTAL $left $site_w
    }
    if {$right > 0} {
      odb::dbRow_create $block ${name}_e $site $right_x $y $orient HORIZONTAL $right $site_w
    }
  }
}
