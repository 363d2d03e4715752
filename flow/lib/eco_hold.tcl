# Hold touch-up on the routed database after the setup fix: where an endpoint
# is under eco_touch_hold_margin at SS or FF, cells on its worst hold path go
# to the next slower threshold flavour of the same size (SL to L, L to R),
# which shares their layout, so no wire changes. A cell goes only where setup
# at SS through it keeps eco_touch_setup_keep in func, whose clock binds
# (shift runs at 100 MHz). With no margin set for the block, or no endpoint
# under it, the database passes through unchanged.
# Environment: see common.tcl; also SDC, SDC_SHIFT, STRICT, FIX_SPEF (the
# OpenRCX extraction of 6_final.odb after the setup fix, made by extract.tcl).
set lib_dir [file dirname [info script]]
source $lib_dir/common.tcl
source $lib_dir/clock_procs.tcl
source [file dirname $::env(SETUP)]/layout.tcl
set block_dir [file dirname $lib_dir]/$block
set strict $::env(STRICT)

read_physical
read_timing_corners {ss ff}
read_db $out_dir/6_final.odb
set ::clock_tree_built 1
source $block_dir/setup_route.tcl
set report $report_dir/eco_hold.txt
if {![info exists eco_touch_hold_margin]} {
  set fh [open $report w]
  puts $fh "Hold touch-up of $block: no margin set, database unchanged"
  close $fh
  step done
  exit
}
set_parasitics
foreach corner {ss ff} {
  read_spef -corner $corner $::env(FIX_SPEF)
}
proc touch_mode {sdc} {
  global strict
  read_constraints $sdc $strict
  set_propagated_clock [all_clocks]
}
step load

set fh [open $report w]
puts $fh "Hold touch-up of $block on the setup fix's database (hold margin $eco_touch_hold_margin ps, setup kept $eco_touch_setup_keep ps)"
set hold_bound [sta::time_sta_ui [expr {$eco_touch_hold_margin * 1e-12}]]

# A top-level port's pin (get_cells -of_objects gives the top instance there)
proc port_pin {pin} {
  return [get_property $pin is_port]
}

# Endpoints under the margin at SS or FF in the current mode, with the
# combinational cells of each worst path, nearest to the endpoint first
proc hold_ends {} {
  global hold_bound partitions
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ends {}
  foreach corner {ss ff} {
    foreach end [sta::find_timing_paths -path_delay min -corner $corner -slack_max $hold_bound \
        -group_path_count 100000 -endpoint_path_count 1] {
      # The path's pins begin with the launch clock's tree: the data path
      # starts at the last register clock pin, whose register stays too
      set pins [[$end path] pins]
      if {[get_full_name [lindex $pins 0]] eq [get_full_name [$end pin]]} {
        set pins [lreverse $pins]
      }
      # (or after the input port, or after a partition's output pin)
      set first 0
      for {set i 0} {$i < [llength $pins]} {incr i} {
        set pin [lindex $pins $i]
        if {![catch {get_property $pin is_register_clock} clock_pin] && $clock_pin} {
          set first [expr {$i + 2}]
        } elseif {[port_pin $pin] && [get_property $pin direction] eq "input" && [get_full_name $pin] ni $clock_ports} {
          set first [expr {$i + 1}]
        } elseif {![port_pin $pin] && [get_property $pin direction] eq "output" \
            && [dict exists $partitions [get_property [get_cells -of_objects $pin] ref_name]]} {
          set first [expr {$i + 1}]
        }
      }
      if {$first == 0} {
        error "eco_hold: no launch register, input port or partition output on the path to [get_full_name [$end pin]]"
      }
      set cells {}
      foreach pin [lrange $pins $first end] {
        if {[get_property $pin direction] eq "output" && ![port_pin $pin]} {
          set cells [linsert $cells 0 [get_full_name [get_cells -of_objects $pin]]]
        }
      }
      set name [get_full_name [$end pin]]
      set slack [expr {[$end slack] * 1e12}]
      if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 0]} {
        dict set ends $name [list $slack $corner $cells]
      }
    }
  }
  return $ends
}

# The next slower flavour of a cell's master, if the flow may use it; a hold
# buffer (hold<N>, the hold repair's) keeps to the set-up's hold buffers
proc slower_flavour {cell} {
  global dont_use hold_buffers
  set master [get_property [get_cells $cell] ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem vt]} {
    return ""
  }
  set twin $stem[dict get {SL L L R} $vt]
  if {[llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  if {[regexp {(^|/)hold[0-9]+$} $cell] && $twin ni $hold_buffers} {
    return ""
  }
  foreach pattern $dont_use {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  return $twin
}

proc setup_through {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Shift's endpoints first, with their paths; then func, whose setup binds,
# for every swap
proc worst_slacks {} {
  set row {}
  foreach corner {ss ff} {
    dict set row $corner [list [lindex [corner_slack $corner max] 0] [lindex [corner_slack $corner min] 0]]
  }
  return $row
}
touch_mode $::env(SDC_SHIFT)
dict set before shift [worst_slacks]
set shift_ends [hold_ends]
touch_mode $::env(SDC)
dict set before func [worst_slacks]
set func_ends [hold_ends]
puts $fh "[dict size $func_ends] endpoint(s) under the margin in func, [dict size $shift_ends] in shift"

set swapped {}
proc try_swaps {name cells recheck} {
  global fh swapped eco_touch_hold_margin eco_touch_setup_keep
  # An earlier swap may have mended it
  if {$recheck && [get_property [get_pins $name] slack_min] >= $eco_touch_hold_margin} {
    puts $fh [format "  %-60s hold now %.1f" $name [get_property [get_pins $name] slack_min]]
    return 1
  }
  foreach cell $cells {
    if {[dict exists $swapped $cell]} {
      continue
    }
    set twin [slower_flavour $cell]
    if {$twin eq ""} {
      continue
    }
    set setup [setup_through $cell]
    if {$setup < $eco_touch_setup_keep} {
      continue
    }
    set master [get_property [get_cells $cell] ref_name]
    replace_cell [get_cells $cell] [lindex [get_lib_cells */$twin] 0]
    dict set swapped $cell $twin
    set hold [get_property [get_pins $name] slack_min]
    puts $fh [format "  %-60s %-24s %s to %s (setup %.1f before), hold now %.1f" \
      $name $cell $master $twin $setup $hold]
    if {!$recheck || $hold >= $eco_touch_hold_margin} {
      return 1
    }
  }
  return 0
}
set left {}
dict for {name row} $func_ends {
  lassign $row slack corner cells
  puts $fh [format "%-60s hold %.1f at %s (func)" $name $slack $corner]
  if {![try_swaps $name $cells 1]} {
    lappend left $name
  }
}
dict for {name row} $shift_ends {
  if {[dict exists $func_ends $name]} {
    continue
  }
  lassign $row slack corner cells
  puts $fh [format "%-60s hold %.1f at %s (shift)" $name $slack $corner]
  try_swaps $name $cells 0
}
step select

# Check in both modes: no worst slack may fall below the lesser of its value
# before and the margin (the setup keep for setup at SS in func)
set worse {}
foreach {mode sdc} [list shift $::env(SDC_SHIFT) func $::env(SDC)] {
  touch_mode $sdc
  foreach corner {ss ff} {
    lassign [corner_slack $corner max] setup_wns setup_tns
    lassign [corner_slack $corner min] hold_wns hold_tns
    puts $fh [format "%-5s %-2s setup WNS %8.1f  TNS %10.1f  hold WNS %8.1f  TNS %10.1f" \
      $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    dict set after $mode $corner [list $setup_wns $hold_wns]
  }
}
foreach mode {shift func} {
  foreach corner {ss ff} {
    lassign [dict get $before $mode $corner] setup_was hold_was
    lassign [dict get $after $mode $corner] setup_now hold_now
    if {$hold_now < min($hold_was, $eco_touch_hold_margin)} {
      lappend worse "hold in $mode at $corner: $hold_was to $hold_now ps"
    }
    if {$setup_now < min($setup_was, $eco_touch_setup_keep)} {
      lappend worse "setup in $mode at $corner: $setup_was to $setup_now ps"
    }
  }
}
puts $fh "[dict size $swapped] cell(s) to a slower flavour; [llength $left] func endpoint(s) left under the margin"
close $fh
if {[llength $worse] > 0} {
  error "eco_hold: the touch-up made timing worse, database not written: [join $worse {; }]"
}
if {[dict size $swapped] > 0} {
  write_db $out_dir/6_final.odb
  write_def $out_dir/6_final.def
  write_picture_boxes $out_dir/6_final.boxes
}
step done
