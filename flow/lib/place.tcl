# Placement stage: global placement (timing and routability driven), scan
# chains, electrical repair, detailed placement. Timing repair follows in
# place_repair.tcl.
# Environment: see common.tcl; also SDC, STRICT, STOP_AFTER (gpl: stop after
# global placement, scan and the checks, for CI). Block variables come from
# <block>/setup_place.tcl (density, chains, and the partitions' scan links).
set lib_dir [file dirname [info script]]
source $lib_dir/common.tcl
source $lib_dir/floorplan_procs.tcl
source $lib_dir/scan.tcl
set block_dir [file dirname $lib_dir]/$block
set strict $::env(STRICT)
set stop_after [expr {[info exists ::env(STOP_AFTER)] ? $::env(STOP_AFTER) : ""}]

# Design, constraints, parasitics
read_physical
read_timing ss
read_db $out_dir/2_floorplan.odb
read_constraints $::env(SDC) $strict
set_parasitics
source $block_dir/setup_place.tcl

step load

# Cells: the kit's don't-use list; SLVT is kept for timing repair later
set_dont_use $dont_use
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# Global placement, without synthesis buffers; the timing-driven iterations
# keep the sizing and buffers of their repair_design
remove_buffers
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $cell_pad -pad_right $cell_pad
global_connect

step global_placement

# Scan chains by placement
scan_stitch $scan_in_ports $scan_out_ports $scan_layout $out_dir/sync_regs.txt \
  $report_dir/scan_chains.txt
if {[info exists scan_links]} {
  scan_connect_partitions $scan_links
}

step scan_stitch

# Checks after global placement and scan (CI): constraints, macros, supplies
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints > $report_dir/check_setup.txt
set fh [open $report_dir/check_setup.txt r]
set setup_text [read $fh]
close $fh
# An endpoint with a setup bound (set_max_delay) and no hold check, as the SDC
# gives the reset synchroniser, is noted, not failed
set problems {}
set notes {}
foreach line [split $setup_text "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> pin]} {
    continue
  }
  if {[catch {get_property [get_pins $pin] slack_max} slack]} {
    set slack INF
  }
  if {$slack eq "INF" || $slack > 1e29} {
    lappend problems "unconstrained endpoint $pin"
  } else {
    lappend notes "endpoint $pin: setup bound only (slack_max $slack ps, no hold check)"
  }
}
set problems [concat $problems [macro_problems] [supply_problems]]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend problems "check_power_grid $net: $message"
  }
}
set fh [open $report_dir/place_checks.txt w]
puts $fh "Checks of $block after global placement: [llength $problems] problem(s)"
foreach p $problems {
  puts $fh "  $p"
}
foreach n $notes {
  puts $fh "  note: $n"
}
close $fh
if {[llength $problems] > 0} {
  puts "Error: [llength $problems] problem(s) after global placement, see $report_dir/place_checks.txt"
  if {$strict} {
    write_db $out_dir/3_place.failed.odb
    exit 1
  }
}
report_wns
report_tns
if {$stop_after eq "gpl"} {
  write_db $out_dir/3_1_gpl.odb
  exit 0
}

step checks

# Port buffers, electrical repair and legal placement
buffer_ports
if {[info exists scan_links]} {
  scan_port_buffers_to_partitions $scan_links
}
global_connect
estimate_parasitics -placement
# scan_en, held by case analysis in the functional mode, fans out to every
# flop: repair it as in shift mode, then read the SDC again
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $max_wire_length
read_constraints $::env(SDC) $strict
step repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

step detailed_placement

# Timing before timing repair (SS, placement parasitics)
set fh [open $report_dir/place_dp_timing.txt w]
puts $fh "Timing of $block after detailed placement, before timing repair"
close $fh
report_wns -digits 1 >> $report_dir/place_dp_timing.txt
report_tns -digits 1 >> $report_dir/place_dp_timing.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format end >> $report_dir/place_dp_timing.txt
write_db $out_dir/3_2_place_dp.odb
step done
