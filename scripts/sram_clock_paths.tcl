# Clock path to each SRAM clock pin of a routed level at SS, with slew and wire delay
# Run from the repository root:
#   SETUP=build/setup/setup.tcl BLOCK=prs_engine NETLIST=build/prs_engine/6_final.v \
#     SPEF=build/prs_engine/6_final.spef REPORT=build/own/sram_clock_prs_engine.txt \
#     sta -no_splash -exit scripts/sram_clock_paths.tcl
# The clock arrives from the block's clk port without source latency. Per SRAM the
# report gives the arrival and slew at its clock pin, its driver, that net's fanout
# and the wire delay from driver to pin, then the full clock path. The last line is
# SRAM_CLOCK_PATHS DONE, or SRAM_CLOCK_PATHS FAIL (reason) with exit 1.

set status [catch {
  source $::env(SETUP)
  set block $::env(BLOCK)
  set report $::env(REPORT)
  foreach file [list $::env(NETLIST) $::env(SPEF) constraints/${block}_func.sdc] {
    if {![file readable $file]} {
      error "missing file $file"
    }
  }
  file mkdir [file dirname $report]

  suppress_msg 1212
  define_corners ss
  foreach lib [concat $lib_files(ss) $sram_lib_files(ss)] {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design $block
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/${block}_func.sdc
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]

  set pins {}
  foreach master $sram_masters {
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $master"] {
      lappend pins [get_pins [get_full_name $cell]/clk]
    }
  }
  if {[llength $pins] == 0} {
    error "no SRAM clock pin in $block"
  }

  set fh [open $report w]
  puts $fh "SRAM clock pins of $block at SS, func, from clk without source latency (ps, fF)"
  puts $fh [format "%-42s %8s %8s %-32s %6s %8s" pin arrival slew driver fanout wire]
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
    set wire [expr {$arrival - [get_property $driver arrival_max_rise]}]
    puts $fh [format "%-42s %8.1f %8.1f %-32s %6d %8.1f" [get_full_name $pin] $arrival $slew \
      [get_full_name $driver] $loads $wire]
  }
  # each path back to the port, one line a pin
  foreach pin $pins {
    puts $fh "\n== [get_full_name $pin]"
    set chain {}
    set at $pin
    while {1} {
      set chain [linsert $chain 0 $at]
      set net [get_nets -quiet -of_objects $at]
      if {$net eq "" || [llength [get_ports -quiet -of_objects $net]] > 0} {
        break
      }
      set driver [get_pins -of_objects $net -filter "direction == output"]
      set chain [linsert $chain 0 $driver]
      set input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      if {[llength $input] != 1} {
        # a clock gate: follow its clock input
        set input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input && is_clock"]
      }
      if {[llength $input] != 1} {
        error "no single clock input behind [get_full_name $driver]"
      }
      set at $input
    }
    foreach step $chain {
      set cell [get_cells -quiet -of_objects $step]
      puts $fh [format "  %8.1f %8.1f  %-52s %s" [get_property $step arrival_max_rise] \
        [get_property $step slew_max_rise] [get_full_name $step] [get_property $cell ref_name]]
    }
  }
  close $fh
} message]
if {$status} {
  puts "SRAM_CLOCK_PATHS FAIL ($message)"
  exit 1
}
puts "SRAM_CLOCK_PATHS DONE"
