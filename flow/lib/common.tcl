# Common set-up of the OpenROAD stages. Environment: SETUP, BLOCK, OUT_DIR,
# THREADS, and for a top level PART_VIEWS (folder of the partitions' views).
source $::env(SETUP)
set block $::env(BLOCK)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

# Elapsed time in the log, at each step
set t0 [clock milliseconds]
proc step {label} {
  puts [format "step: %-28s %7.1f s" $label [expr {([clock milliseconds] - $::t0) / 1000.0}]]
}

# Hardened partitions used by this level (master name -> view folder)
set partitions {}
if {[info exists ::env(PART_VIEWS)] && $::env(PART_VIEWS) ne ""} {
  foreach {name dir} $::env(PART_VIEWS) {
    dict set partitions $name $dir
  }
}

# Technology, cells, SRAMs and partition abstracts
proc read_physical {} {
  global tech_lef cell_lefs sram_lefs partitions
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
  }
  dict for {name dir} $partitions {
    read_lef $dir/$name.lef
  }
}

# Liberty of one corner: cells first (their units, ps and fF, are the SDC's)
proc read_timing {corner} {
  global lib_files sram_lib_files partitions
  foreach lib [concat $lib_files($corner) $sram_lib_files($corner)] {
    read_liberty $lib
  }
  dict for {name dir} $partitions {
    read_liberty $dir/${name}_[string toupper $corner].lib
  }
}

# Liberty of several corners in one session (clock tree and routing stages:
# setup at SS, hold at SS and FF). Only these stages load more than one.
proc read_timing_corners {corners} {
  global lib_files sram_lib_files partitions
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $lib_files($corner) $sram_lib_files($corner)] {
      read_liberty -corner $corner $lib
    }
    dict for {name dir} $partitions {
      read_liberty -corner $corner $dir/${name}_[string toupper $corner].lib
    }
  }
}

# SDC; with strict set, a get_* that matches nothing is an error
set sdc_unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_original
proc ::sta::sta_warn {id msg} {
  if {$id in {101 143 349 351 353 354 355 356 357 359 361 363 366}} {
    lappend ::sdc_unmatched "STA-$id $msg"
  }
  ::sta::sta_warn_original $id $msg
}
proc read_constraints {sdc strict} {
  set ::sdc_unmatched {}
  read_sdc $sdc
  if {[llength $::sdc_unmatched] > 0} {
    set text "[llength $::sdc_unmatched] SDC object(s) matched nothing in $sdc:\n  [join $::sdc_unmatched "\n  "]"
    if {$strict} {
      error $text
    }
    puts "Warning: $text"
  }
}

# Wire parasitics: the kit's, over this level's signal and clock layers, then
# each layer's resistance and capacitance as fitted to OpenRCX on a routed
# database of this level (layer_rc.tcl, generated)
set layer_rc [file join [file dirname [file normalize [info script]]] layer_rc.tcl]
proc set_parasitics {} {
  global set_rc extra_layer_rc signal_layers clock_layers block layer_rc
  source $set_rc
  foreach {layer res} $extra_layer_rc {
    set_layer_rc -layer $layer -resistance $res
  }
  set_wire_rc -signal -layers [layer_range {*}$signal_layers($block)]
  set_wire_rc -clock -layers [layer_range {*}$clock_layers($block)]
  source $layer_rc
}

# Routing layer names from first to last, e.g. M2 M6 -> M2 M3 M4 M5 M6
proc layer_range {first last} {
  set names {}
  for {set i [string range $first 1 end]} {$i <= [string range $last 1 end]} {incr i} {
    lappend names M$i
  }
  return $names
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Hold repair (repair_timing -hold with the given options) with the set-up's
# hold buffers alone. The resizer picks its hold buffer from every buffer that
# the don't-use list leaves and may resize the buffers it inserts among them,
# so every other buffer is barred while it runs; the stage's list is then set
# again. An error of the repair is passed on after that.
proc repair_hold {args} {
  global hold_buffers dont_use
  set others {}
  foreach cell [get_lib_cells */*] {
    set name [get_property $cell name]
    if {[get_property $cell is_buffer] && $name ni $hold_buffers} {
      lappend others $name
    }
  }
  set others [lsort -unique $others]
  set_dont_use $others
  set status [catch {repair_timing -hold {*}$args} message]
  unset_dont_use $others
  set_dont_use $dont_use
  if {$status} {
    error $message
  }
}

proc physical_only {master} {
  global tap_cell fill_cells decap_cells
  return [expr {[$master getName] in [concat $tap_cell $fill_cells $decap_cells]}]
}

# Instances by unit (first component of the name), with area in um2
proc unit_report {path title} {
  array set cells {}
  array set area {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} {
      continue
    }
    set name [$inst getName]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top-level)"}]
    if {[$master isBlock]} {
      set unit "(macros)"
    }
    if {![info exists cells($unit)]} {
      set cells($unit) 0
      set area($unit) 0.0
    }
    incr cells($unit)
    set area($unit) [expr {$area($unit) + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set fh [open $path w]
  puts $fh $title
  puts $fh [format "%-24s %8s %10s" unit cells area_um2]
  set total_cells 0
  set total_area 0.0
  foreach unit [lsort [array names cells]] {
    puts $fh [format "%-24s %8d %10.1f" $unit $cells($unit) $area($unit)]
    incr total_cells $cells($unit)
    set total_area [expr {$total_area + $area($unit)}]
  }
  puts $fh [format "%-24s %8d %10.1f" total $total_cells $total_area]
  close $fh
}

# Vt mix of standard cells (L, R, SL suffixes)
proc vt_report {} {
  set counts {L 0 R 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  set text "Vt mix of $total cells:"
  dict for {vt n} $counts {
    append text [format " %sVT %d (%.1f%%)" $vt $n [expr {$total ? 100.0 * $n / $total : 0}]]
  }
  return $text
}

# Boxes for a picture (read by image.py): die, cells by unit, macros,
# placement blockages and pins, one per line: kind label x0 y0 x1 y1 (um)
proc write_picture_boxes {path} {
  set block [ord::get_db_block]
  set fh [open $path w]
  set box [$block getDieArea]
  puts $fh "die die [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set master [$inst getMaster]
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      set kind macro
      set label $name
    } elseif {[physical_only $master]} {
      set kind physical
      set label [$master getName]
    } else {
      set kind cell
      set label [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top-level)"}]
    }
    puts $fh [list $kind $label [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $fh [list blockage blockage [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $fh [list pin [$bterm getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
  close $fh
}

# Area summary: cells, taps and macros against the core
proc area_report {} {
  set block [ord::get_db_block]
  set cells 0.0
  set physical 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[physical_only $master]} {
      set physical [expr {$physical + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set text [format "core %.1f um2; cells %d, %.1f um2; taps %.1f um2; macros %.1f um2\n" \
    $core_area $count $cells $physical $macros]
  append text [format "utilization %.1f%% of the core, cells %.1f%% of the core less macros" \
    [expr {100.0 * ($cells + $physical + $macros) / $core_area}] \
    [expr {100.0 * $cells / ($core_area - $macros)}]]
  return $text
}
