# Floorplan stage: netlist, outline, macros, pins, taps, power grid, scan flops.
# Environment: see common.tcl; also SDC, STRICT (1: unmatched SDC objects fail).
set lib_dir [file dirname [info script]]
source $lib_dir/common.tcl
source $lib_dir/floorplan_procs.tcl
source $lib_dir/scan.tcl
set block_dir [file dirname $lib_dir]/$block

# Netlist and constraints
read_physical
read_timing ss
read_verilog $out_dir/1_synth.v
link_design $block
read_constraints $::env(SDC) $::env(STRICT)

step netlist

# Outline (block set-up: die_w, die_h, core_margin); the scan netlist's cell
# area is kept in the database for the floorplan check
odb::dbDoubleProperty_create [ord::get_db_block] scan_netlist_area [scan_netlist_area]
source $block_dir/setup.tcl
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]]
source $make_tracks

# Macros, blockages and pins of the block
source $block_dir/floorplan.tcl

step macros_pins

# Taps: rows are cut around the macros, and short rows get their own taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
add_missing_taps $tap_cell $tap_distance

step taps

# Scan flops in place of the plain ones
scan_replace scan_en

step scan_replace

# Power grid of the block
source $block_dir/pdn.tcl
pdngen
global_connect

step power_grid

# Checks
set problems [concat [macro_problems] [supply_problems]]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend problems "check_power_grid $net: $message"
  }
}
set fh [open $report_dir/floorplan_checks.txt w]
puts $fh "Floorplan checks of $block: [llength $problems] problem(s)"
foreach p $problems {
  puts $fh "  $p"
}
close $fh
if {[llength $problems] > 0} {
  puts "Error: [llength $problems] floorplan problem(s), see $report_dir/floorplan_checks.txt"
  if {$::env(STRICT)} {
    write_db $out_dir/2_floorplan.failed.odb
    exit 1
  }
}

step checks

# Reports and database
set core [[ord::get_db_block] getCoreArea]
set fh [open $report_dir/floorplan.txt w]
puts $fh [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_w $die_h \
  [um [$core dx]] [um [$core dy]]]
# Utilization as the plan states it: scan netlist over the core less the macros and halos
set scan_area [[odb::dbDoubleProperty_find [ord::get_db_block] scan_netlist_area] getValue]
set free [expr {[um [$core dx]] * [um [$core dy]]}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set free [expr {$free - ([um [$box getDX]] + 2 * $macro_halo_x) * ([um [$box getDY]] + 2 * $macro_halo_y)}]
  }
}
puts $fh [format "scan netlist cell area %.1f um2, core less macros and halos %.1f um2: %.1f%%" \
  $scan_area $free [expr {100.0 * $scan_area / $free}]]
puts $fh [area_report]
close $fh
unit_report $report_dir/floorplan_cells.txt "Instances of $block after floorplan (scan flops, taps excluded)"
write_db $out_dir/2_floorplan.odb
write_picture_boxes $out_dir/2_floorplan.boxes
step done
