# Views of a placed partition for the level above: a Liberty timing model of
# one corner per session (with several corners loaded, every model would get
# the slow corner's clock-to-output), and the abstract LEF.
# Environment: see common.tcl; also SDC, STRICT, CORNER (ss, tt or ff),
# VIEW_DIR, WRITE_LEF (1: also write the abstract).
set lib_dir [file dirname [info script]]
source $lib_dir/common.tcl
set corner $::env(CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

read_physical
read_timing $corner
read_db $out_dir/3_place.odb
# The SDC must set no driving cell on the clock port: write_timing_model
# would count it into every arc.
read_constraints $::env(SDC) $::env(STRICT)
set_parasitics
estimate_parasitics -placement
# The model keeps the source latency: leave it out
set_clock_latency -source 0 [all_clocks]

set lib_name ${block}_[string toupper $corner]
write_timing_model -library_name $lib_name -cell_name $block $view_dir/$lib_name.lib
if {$::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$block.lef
}
