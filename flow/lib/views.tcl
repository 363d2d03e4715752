# Views of a placed partition for the level above: a Liberty timing model of
# one corner per session (with several corners loaded, every model would get
# the slow corner's clock-to-output), and the abstract LEF.
# Environment: see common.tcl; also SDC, STRICT, CORNER (ss, tt or ff),
# VIEW_DIR, WRITE_LEF (1: also write the abstract), VIEW_DB (default
# 3_place.odb; CI gives the globally placed 3_1_gpl.odb; the hand-off views
# come from 6_final.odb), VIEW_SPEF (extracted parasitics of a routed VIEW_DB),
# VIEW_TREE (1: the database has its clock tree).
set lib_dir [file dirname [info script]]
source $lib_dir/common.tcl
set corner $::env(CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

read_physical
read_timing $corner
set view_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$out_dir/3_place.odb"}]
read_db $view_db
# The clock port gets no driving cell here: write_timing_model would count its
# delay (a buffer into the unbuilt tree) into the clock tree path. The SDC's
# other driving cells stay.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set ports [delete_from_list [lindex $args end] [get_ports clk]]
  if {[llength $ports] > 0} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
# A database past the clock tree stage has a built tree (VIEW_TREE=1); a routed
# one comes with its extracted parasitics
set view_spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : ""}]
set view_tree [expr {[info exists ::env(VIEW_TREE)] && $::env(VIEW_TREE)}]
if {$view_tree} {
  set ::clock_tree_built 1
}
read_constraints $::env(SDC) $::env(STRICT)
set_parasitics
if {$view_spef ne ""} {
  read_spef $view_spef
} else {
  estimate_parasitics -placement
}
if {$view_tree} {
  set_propagated_clock [all_clocks]
}
# The model keeps the source latency: leave it out
set_clock_latency -source 0 [all_clocks]

set lib_name ${block}_[string toupper $corner]
write_timing_model -library_name $lib_name -cell_name $block $view_dir/$lib_name.lib
if {$::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$block.lef
  # Its obstructions cover the core only, and the block's wires to its pins
  # run in the margin between core and die edge, where the top routed over
  # them (10 shorts in the top's LVS, run 5). Each routing layer's
  # obstruction is widened to the die.
  set die [[ord::get_db_block] getDieArea]
  set die_rect [format "RECT  0 0 %.3f %.3f ;" [um [$die xMax]] [um [$die yMax]]]
  set fh [open $view_dir/$block.lef r]
  set lines [split [read $fh] "\n"]
  close $fh
  set out {}
  set in_obs 0
  set routing 0
  set widened 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set routing [regexp {^M[1-9]$} $layer]
    } elseif {$in_obs && $routing && [regexp {^(\s*)RECT\s} $line -> indent]} {
      set line "$indent$die_rect"
      incr widened
    }
    lappend out $line
  }
  if {$widened == 0} {
    error "views: no routing-layer obstruction found in $view_dir/$block.lef"
  }
  set fh [open $view_dir/$block.lef w]
  puts -nonewline $fh [join $out "\n"]
  close $fh
}
