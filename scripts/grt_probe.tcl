# Global route of a placed level without congestion iterations, to judge a
# placement before its clock tree and routing stages: the router's overflow
# table, and the overflow markers counted in a window. Nothing is written back.
# Environment: as the flow's stages (SETUP, BLOCK, OUT_DIR, THREADS,
# PART_VIEWS); ODB (database to route); REPORT (congestion report to write);
# WINDOW (x0 y0 x1 y1 in um, optional: markers inside it are counted apart).
set lib_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow lib]
source $lib_dir/common.tcl
set block_dir [file dirname $lib_dir]/$block
read_physical
read_db $::env(ODB)
source $block_dir/setup_route.tcl
set_routing_layers -signal [join $signal_layers($block) -] -clock [join $clock_layers($block) -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 0 -allow_congestion -critical_nets_percentage 0 \
  -congestion_report_file $::env(REPORT) -verbose
puts "grt_probe: routed $::env(ODB)"

# Overflow markers of the report: in all, in gcells of capacity 0, and in the
# window (a marker counts where its box starts)
set fh [open $::env(REPORT) r]
set text [read $fh]
close $fh
set window [expr {[info exists ::env(WINDOW)] ? $::env(WINDOW) : ""}]
set total 0
set blocked 0
set inside 0
set markers 0
foreach {all capacity overflow x y} [regexp -all -inline \
    {capacity:(\d+) usage:\d+ overflow:(\d+)\s*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\)} $text] {
  incr markers
  incr total $overflow
  if {$capacity == 0} {
    incr blocked $overflow
  }
  if {$window ne ""} {
    lassign $window x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      incr inside $overflow
    }
  }
}
puts "grt_probe: $markers markers, overflow $total, of it $blocked in gcells of capacity 0"
if {$window ne ""} {
  puts "grt_probe: overflow $inside in the window $window um"
}
