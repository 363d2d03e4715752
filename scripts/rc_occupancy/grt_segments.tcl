# Global-route session of scripts/rc_correlation.tcl, with the estimator's per-segment
# debug lines (EST est_rc 1) so that each net's global-route wire is known per layer.
# Env: SETUP, BLOCK, GRT_ODB, PART_VIEWS, OUT (table of net wire/pin cap), LAYER_RC
source $::env(SETUP)
set block_name $::env(BLOCK)
set_thread_count 4
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
set part_views [expr {[info exists ::env(PART_VIEWS)] ? $::env(PART_VIEWS) : {}}]
foreach {name dir} $part_views { read_lef $dir/$name.lef }
foreach lib [concat $lib_files(ss) $sram_lib_files(ss)] { read_liberty $lib }
foreach {name dir} $part_views { read_liberty $dir/${name}_SS.lib }
read_db $::env(GRT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc layer_range {first last} {
  set names {}
  for {set i [string range $first 1 end]} {$i <= [string range $last 1 end]} {incr i} { lappend names M$i }
  return $names
}
source $set_rc
foreach {layer res} $extra_layer_rc { set_layer_rc -layer $layer -resistance $res }
set_wire_rc -signal -layers [layer_range {*}$signal_layers($block_name)]
set_wire_rc -clock -layers [layer_range {*}$clock_layers($block_name)]
apply {{file block} {source $file}} $::env(LAYER_RC) $block_name
puts "have_routes [grt::have_routes]"
# gcell grid
set grid [$block getGCellGrid]
puts "gcell_x [lrange [$grid getGridX] 0 3] n [llength [$grid getGridX]]"
puts "gcell_y [lrange [$grid getGridY] 0 3] n [llength [$grid getGridY]]"
puts "dbu [$block getDbUnitsPerMicron]"
foreach l [$tech getLayers] {
  if {[$l getRoutingLevel] > 0} {
    puts "layer [$l getName] level [$l getRoutingLevel] dir [$l getDirection] pitch [$l getPitch] width [$l getWidth]"
  }
}
set_debug_level EST est_rc 1
estimate_parasitics -global_routing
set_debug_level EST est_rc 0
set scene [sta::cmd_scene]
set fh [open $::env(OUT) w]
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] in {POWER GROUND} || [$db_net isSpecial]} { continue }
  set pins [expr {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]]}]
  puts $fh [list [get_full_name $net] $pins [$net wire_capacitance $scene max] [$net pin_capacitance $scene max]]
}
close $fh
puts GRT_SEGMENTS_DONE
