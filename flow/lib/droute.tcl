# Detailed routing stage: detailed route on the global guides, antenna check,
# filler cells; the routed ECO stage (eco.tcl) then makes the final database.
# Environment: see common.tcl; also SDC, STRICT.
set lib_dir [file dirname [info script]]
source $lib_dir/common.tcl
source [file dirname $::env(SETUP)]/layout.tcl
# From routing on, fillers of every flavour stand in the rows
set fill_cells $fill_cells_all
set block_dir [file dirname $lib_dir]/$block

read_physical
read_timing ss
read_db $out_dir/5_1_grt.odb
source $block_dir/setup_route.tcl

step load

set_routing_layers -signal [join $signal_layers($block) -] -clock [join $clock_layers($block) -]
detailed_route -output_drc $report_dir/drt_violations.rpt -output_maze $out_dir/maze.log \
  -droute_end_iter $droute_end_iter -verbose 1
write_db $out_dir/5_2_route.odb
step detailed_route

check_antennas -report_file $report_dir/drt_antennas.txt
step antennas

filler_placement $fill_cells_all
check_placement -verbose
global_connect
step fill

# Markers left by the router (one "violation type" line each)
set violations 0
if {[file exists $report_dir/drt_violations.rpt]} {
  set fh [open $report_dir/drt_violations.rpt r]
  set violations [regexp -all -line {^\s*violation type:} [read $fh]]
  close $fh
}
set fh [open $report_dir/drt_summary.txt w]
puts $fh "Detailed routing of $block: $violations violation(s) left"
puts $fh [area_report]
close $fh

write_db $out_dir/5_3_droute.odb
step done
