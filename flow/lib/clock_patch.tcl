# Clock wire patch on the routed ECO database (5_4_eco.odb), the last stage
# before the final database. The global router keeps a level's clock layers
# only for clock nets that clock no register or macro directly; a net that
# clocks a register (a tree leaf, or a clock gate's output) gets the signal
# layers, and on the top the net of u_reorder/g_next[57]'s gate came out of
# run 9d's routed ECO with 38 um of its 64 um on M2, and 69.9 ps of clock
# slew at TT at its registers (sign-off bars 60). Each clock net whose
# slowest load pin is over clock_patch_slew_limit at TT, on the routed ECO's
# OpenRCX extraction (5_4_eco.spef), and which clocks a register directly,
# loses its wires and is routed again on the level's clock layers. Nets
# inside the tree are left as routed, since a new route there would move the
# latency of every register below them. No cell is added, removed, sized or
# moved. With no net over the limit the database passes through unchanged
# (the files are copied).
# A second session (PATCH_REPORT=1, after extract.tcl on 6_final.odb into
# 6_final_patch.spef) times the patched database and adds the nets' slews
# after the patch to the report: timed in the patching session itself, the
# new extraction did not reach the timer, which read the old slews.
# Environment: see common.tcl; also SDC, STRICT, PATCH_REPORT.
set lib_dir [file dirname [info script]]
source $lib_dir/common.tcl
source [file dirname $::env(SETUP)]/layout.tcl
set block_dir [file dirname $lib_dir]/$block
set strict $::env(STRICT)

# Clock slew limit of the patch (ps at TT): sign-off's 60 ps at the register
# clock pins, less 10 ps for the change that the new routes bring
if {![info exists clock_patch_slew_limit]} {
  set clock_patch_slew_limit 50
}

set patch_report [expr {[info exists ::env(PATCH_REPORT)] && $::env(PATCH_REPORT)}]
read_physical
read_timing tt
read_db [expr {$patch_report ? "$out_dir/6_final.odb" : "$out_dir/5_4_eco.odb"}]
source $block_dir/setup_route.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC) $strict
set_propagated_clock [all_clocks]
step load

# OpenRCX extraction (extract.tcl, a session of its own): the routed ECO's,
# or the patched database's in the report session
read_spef [expr {$patch_report ? "$out_dir/6_final_patch.spef" : "$out_dir/5_4_eco.spef"}]
step parasitics

# The slowest register clock pin of each clock net at TT (standard cells
# only: sign-off judges no clock slew at a partition's pin), with the net's
# slowest load pin of any kind; a net with such a register pin clocks
# registers directly (a leaf, which the global router gives the signal
# layers). Nets are found from the timer's side (a name with brackets does
# not match as a pattern), and every clock net of the database has to be
# found.
proc clock_net_slews {} {
  set rows {}
  foreach sta_net [get_nets -hierarchical *] {
    set net [sta::sta_to_db_net $sta_net]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set worst 0.0
    set worst_pin ""
    set reg_worst -1.0
    set reg_pin ""
    foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction==input"] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {[get_property $pin is_register_clock]} {
        set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
        if {![$master isBlock] && $slew > $reg_worst} {
          set reg_worst $slew
          set reg_pin [get_full_name $pin]
        }
      }
    }
    lappend rows [list [$net getName] $reg_worst $reg_pin [expr {$reg_pin ne ""}] $worst $worst_pin]
  }
  set clock_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "CLOCK"} {
      incr clock_nets
    }
  }
  if {[llength $rows] != $clock_nets} {
    error "clock_patch: [llength $rows] of $clock_nets clock nets found in the timer"
  }
  return [lsort -real -decreasing -index 1 $rows]
}

# Report session: the patched nets (clock_patch_nets.txt) after the patch
if {$patch_report} {
  set fh [open $out_dir/clock_patch_nets.txt r]
  set patched [split [string trim [read $fh]] "\n"]
  close $fh
  set after {}
  set leaves {}
  foreach row [clock_net_slews] {
    if {[lindex $row 3]} {
      dict set after [lindex $row 0] [lrange $row 1 2]
      lappend leaves $row
    }
  }
  set fh [open $report_dir/clock_patch.txt a]
  puts $fh "After the patch (the patched database extracted again, TT):"
  foreach name $patched {
    lassign [dict get $after $name] slew pin
    puts $fh [format "  %6.1f ps  %s at %s" $slew $name $pin]
  }
  puts $fh "The ten slowest nets that clock registers directly, after the patch:"
  foreach row [lrange $leaves 0 9] {
    lassign $row name slew pin
    puts $fh [format "  %6.1f ps  %s at %s" $slew $name $pin]
  }
  close $fh
  step done
  exit
}

set rows [clock_net_slews]
set leaves {}
set inner {}
foreach row $rows {
  if {[lindex $row 3]} {
    lappend leaves $row
  } else {
    lappend inner $row
  }
}
set selected {}
foreach row $leaves {
  if {[lindex $row 1] > $clock_patch_slew_limit} {
    lappend selected [lindex $row 0]
  }
}
set fh [open $report_dir/clock_patch.txt w]
puts $fh "Clock wire patch of $block: [llength $rows] clock nets, [llength $leaves] of them clocking\
  registers directly; [llength $selected] of those over $clock_patch_slew_limit ps at TT (slowest\
  register clock pin, OpenRCX)"
puts $fh "Before, the ten slowest nets that clock registers directly (register clock pin):"
foreach row [lrange $leaves 0 9] {
  lassign $row name slew pin
  puts $fh [format "  %6.1f ps  %s at %s" $slew $name $pin]
}
puts $fh "Not patched, the three slowest nets that clock no register directly (any load pin):"
foreach row [lrange [lsort -real -decreasing -index 4 $inner] 0 2] {
  lassign $row name - - - slew pin
  puts $fh [format "  %6.1f ps  %s at %s" $slew $name $pin]
}
close $fh

set fh [open $out_dir/clock_patch_nets.txt w]
puts -nonewline $fh [join $selected "\n"]
close $fh
if {[llength $selected] == 0} {
  foreach suffix {odb def boxes} {
    file copy -force $out_dir/5_4_eco.$suffix $out_dir/6_final.$suffix
  }
  set fh [open $report_dir/clock_patch.txt a]
  puts $fh "No net over the limit: the final database is the routed ECO's, copied."
  close $fh
  step done
  exit
}

# Fillers stay: the patch moves no cell. The selected nets lose their wires,
# and the global router, which skips every net that has wires, routes them
# alone on the clock layers; the detailed router then routes them on those
# guides. It also routes again neighbours of theirs to clear its own markers
# (run 9e's top: 32 other nets, 22 of them clock nets behind the egress and
# ingress gates); the recipe lists every net whose wires changed.
foreach name $selected {
  set net [[ord::get_db_block] findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_routing_layers -signal [join $clock_layers($block) -] -clock [join $clock_layers($block) -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -critical_nets_percentage 0 \
  -congestion_report_file $report_dir/clock_patch_congestion.rpt
step global_route
set_routing_layers -signal [join $signal_layers($block) -] -clock [join $clock_layers($block) -]
detailed_route -output_drc $report_dir/clock_patch_violations.rpt -droute_end_iter $droute_end_iter \
  -verbose 1
step detailed_route
check_antennas -report_file $report_dir/clock_patch_antennas.txt
global_connect

# Markers left by the router (one "violation type" line each)
set violations 0
if {[file exists $report_dir/clock_patch_violations.rpt]} {
  set fh [open $report_dir/clock_patch_violations.rpt r]
  set violations [regexp -all -line {^\s*violation type:} [read $fh]]
  close $fh
}

set fh [open $report_dir/clock_patch.txt a]
puts $fh "Routed again on [join $clock_layers($block) ..] ([llength $selected] nets), $violations\
  violation(s) left"
close $fh

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_picture_boxes $out_dir/6_final.boxes
step done
