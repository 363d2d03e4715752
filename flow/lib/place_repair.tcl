# Timing repair at placement: setup repair at SS with placement parasitics,
# within a modest budget, then legal placement; reports of the placed design.
# Environment: see common.tcl; also SDC, STRICT. Block variables come from
# <block>/setup_place.tcl (repair budget, chains).
set lib_dir [file dirname [info script]]
source $lib_dir/common.tcl
source $lib_dir/floorplan_procs.tcl
source $lib_dir/scan.tcl
set block_dir [file dirname $lib_dir]/$block

# Design, constraints, parasitics
read_physical
read_timing ss
read_db $out_dir/3_2_place_dp.odb
read_constraints $::env(SDC) $::env(STRICT)
set_parasitics
source $block_dir/setup_place.tcl
set_dont_use $dont_use
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
estimate_parasitics -placement

step load

# Setup repair on LVT and RVT (SLVT stays for the repair after the clock tree)
repair_timing -setup -repair_tns $repair_tns_percent \
  -max_buffer_percent $repair_buffer_percent -max_utilization $repair_max_utilization
step repair_timing
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

step detailed_placement

# Timing at SS (derates from the SDC): failing endpoints, summary, ten worst paths
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0 -format end > $report_dir/place_failing.txt
set fh [open $report_dir/place_failing.txt r]
set failing [regexp -all {VIOLATED} [read $fh]]
close $fh
set fh [open $report_dir/place_timing.txt w]
puts $fh "Timing of $block after placement, SS corner, placement parasitics"
puts $fh "failing endpoints (setup) $failing"
close $fh
report_wns -digits 1 >> $report_dir/place_timing.txt
report_tns -digits 1 >> $report_dir/place_timing.txt
report_worst_slack -min -digits 1 >> $report_dir/place_timing.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 1 >> $report_dir/place_timing.txt
report_check_types -max_slew -max_capacitance -violators >> $report_dir/place_timing.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/place_paths.txt

# Scan chains as built, traced back from their outputs
set fh [open $report_dir/scan_trace.txt w]
puts $fh "Chains traced after placement (output <- input):"
puts $fh [join [scan_trace $scan_in_ports $scan_out_ports] "\n"]
close $fh

# Area, cells by unit, Vt mix
set fh [open $report_dir/place_area.txt w]
puts $fh [area_report]
puts $fh [vt_report]
close $fh
unit_report $report_dir/place_cells.txt "Instances of $block after placement (taps excluded)"

step reports

# Databases and picture boxes
write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
write_picture_boxes $out_dir/3_place.boxes
step done
