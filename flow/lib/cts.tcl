# Clock tree stage: the register tree with the SRAMs hung on its leaves, port
# budgets against the built tree, setup repair at SS, hold repair at SS and FF
# in both modes, legal placement.
# Environment: see common.tcl; also SDC, SDC_SHIFT, STRICT. Block variables
# come from <block>/setup_cts.tcl.
set lib_dir [file dirname [info script]]
source $lib_dir/common.tcl
source $lib_dir/floorplan_procs.tcl
source $lib_dir/clock_procs.tcl
set block_dir [file dirname $lib_dir]/$block
set strict $::env(STRICT)

# Design, constraints, parasitics (SS for setup, SS and FF for hold)
read_physical
read_timing_corners {ss ff}
read_db $out_dir/3_place.odb
read_constraints $::env(SDC) $strict
set_parasitics
source $block_dir/setup_cts.tcl
set_dont_use $dont_use

step load

# A block may build its tree by a script of its own (<block>/clock_tree.tcl);
# otherwise the register tree comes from the tree builder, as follows.
if {[file exists $block_dir/clock_tree.tcl]} {
  source $block_dir/clock_tree.tcl
} else {
  # The tree builder would put the SRAMs on a macro tree of their own, clocked
  # well ahead of the registers that they talk to. Take their clock pins off the
  # net now and hang each on the register leaf nearest to it once the tree stands.
  set sram_clock_pins [detach_clock_pins $sram_masters $sram_clock_pin]
  puts "Detached [llength $sram_clock_pins] SRAM clock pin(s)"

  # Small clock gates the same way, and the partitions' clock pins: the builder
  # treats both as macros, and its balancing with the partitions' insertion delay
  # left the top's registers at 560 to 930 ps (run 5). The partitions get a
  # balanced trunk of their own after the register tree.
  set gate_clock_pins [detach_iterms [small_gate_clock_pins $small_gate_sinks]]
  set part_clock_pins [detach_clock_pins $partition_masters clk]
  puts "Detached [llength $gate_clock_pins] small clock gate(s), [llength $part_clock_pins] partition clock pin(s)"

  clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance

  step clock_tree_synthesis

  # The register tree's root inputs, ahead of which a delay chain may go
  set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
  set register_roots [$clock_net getITerms]

  set reconnected [attach_to_register_leaves $sram_clock_pins [get_ports clk] $sram_clock_levels_up \
    $sram_clock_by_driver]
  # A buffer of its own beside each SRAM clock pin (sram_clock_buffer): hung
  # straight on a tree net, the even header SRAM's pin took 104.7 ps of wire and
  # 237.6 ps of slew from a 12-load net at SS (run 8)
  if {$sram_clock_buffer ne ""} {
    foreach iterm $sram_clock_pins {
      insert_delay_chain sramclk_[string map {/ _ . _} [[$iterm getInst] getName]] $iterm 1 $sram_clock_buffer
    }
  }

  # Small clock gates hang on the register tree, gate_levels_up stages above the
  # nearest leaf by the registers they gate
  set gates {}
  foreach iterm $gate_clock_pins {
    set sinks [expr {[llength [[[[$iterm getInst] findITerm GCLK] getNet] getITerms]] - 1}]
    set levels 0
    foreach {most up} $gate_levels_up {
      if {$sinks <= $most} {
        set levels $up
        break
      }
    }
    lappend gates {*}[attach_to_register_leaves [list $iterm] [get_ports clk] $levels]
  }
  set fh [open $report_dir/cts_sram_clocks.txt w]
  puts $fh "SRAM and small clock gate clock pins on register leaves (pin, net, distance um):"
  puts $fh [join [concat $reconnected $gates] "\n"]
  close $fh
  if {[llength $part_clock_pins] > 0} {
    set trunk [build_trunk clktrunk $part_clock_pins $trunk_buffer]
    [$trunk findITerm A] connect $clock_net
  }
  repair_clock_nets
  set_propagated_clock [all_clocks]

  # Port budgets count from the mean clock arrival, now that the tree is built
  set ::clock_tree_built 1
  read_constraints $::env(SDC) $strict
  estimate_parasitics -placement

  # Partitions: their registers (pin latency plus the view's mean tree path)
  # against the top's registers at SS; the earlier side gets a delay chain,
  # sized from one trial buffer
  if {[llength $part_clock_pins] > 0 && $balance_stage == 0} {
    proc partition_register_latency {part_clock_pins corner view_lib} {
      set sum 0.0
      foreach iterm $part_clock_pins {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        set sum [expr {$sum + 1e12 * [dict get $times clk $corner]}]
      }
      return [expr {$sum / [llength $part_clock_pins] + [view_clock_latency $view_lib]}]
    }
    set view_lib [dict get $partitions [lindex $partition_masters 0]]/[lindex $partition_masters 0]_SS.lib
    set fh [open $report_dir/cts_balance.txt w]
    set top_mean [mean_register_latency ss *]
    set part_mean [partition_register_latency $part_clock_pins ss $view_lib]
    puts $fh [format "before: top registers %.1f ps, partition registers %.1f ps (SS)" $top_mean $part_mean]
    set late [expr {$part_mean - $top_mean}]
    if {abs($late) > $balance_tolerance} {
      if {$late > 0} {
        set targets $register_roots
        set side top
      } else {
        set targets [list [$trunk findITerm A]]
        set side partitions
      }
      foreach iterm $targets {
        insert_delay_chain clkdelay_trial_[[$iterm getInst] getName] $iterm 1 $delay_buffer
      }
      estimate_parasitics -placement
      set top_after [mean_register_latency ss *]
      set part_after [partition_register_latency $part_clock_pins ss $view_lib]
      set stage [expr {abs(($part_after - $top_after) - $late)}]
      set count [expr {max(0, round((abs($late) - $stage) / $stage))}]
      foreach iterm $targets {
        insert_delay_chain clkdelay_[[$iterm getInst] getName] $iterm $count $delay_buffer
      }
      estimate_parasitics -placement
      set top_mean [mean_register_latency ss *]
      set part_mean [partition_register_latency $part_clock_pins ss $view_lib]
      puts $fh [format "delay chain of %d %s ahead of the %s (%.1f ps a stage)" [expr {$count + 1}] \
        $delay_buffer $side $stage]
      puts $fh [format "after: top registers %.1f ps, partition registers %.1f ps (SS)" $top_mean $part_mean]
    }
    close $fh
    read_constraints $::env(SDC) $strict
    estimate_parasitics -placement
  }
}
# Delay chains ahead of early subtrees, so that every sink meets the latest
# (balance_stage 0: the tree builder's balance stands)
if {$balance_stage > 0} {
  source $lib_dir/clock_balance.tcl
  set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
  if {$remove_builder_delays} {
    set names [builder_delay_buffers]
    puts "Removing [llength $names] delay buffer(s) of the tree builder"
    if {[llength $names] > 0} {
      remove_buffers {*}$names
    }
  }
  set partition_latency {}
  foreach master $partition_masters {
    dict set partition_latency $master [view_clock_latency [dict get $partitions $master]/${master}_SS.lib]
  }
  set ::clock_tree_built 1
  read_constraints $::env(SDC) $strict
  set_propagated_clock [all_clocks]
  balance_clock_tree $clock_net ss $balance_quantile $balance_stage $balance_buffer \
    $partition_latency $balance_exclude $balance_passes $report_dir/cts_balance_chains.txt
  read_constraints $::env(SDC) $strict
}
# Scan chains re-stitched by clock leaf: fewer hops across leaves to repair for hold
if {![info exists scan_reorder] || $scan_reorder} {
  source $lib_dir/scan.tcl
  scan_reorder_by_leaf scan_out* $out_dir/sync_regs.txt $report_dir/scan_reorder.txt
  step scan_reorder
}
detailed_placement
estimate_parasitics -placement

write_db $out_dir/4_1_tree.odb
step attach_and_place

set fh [open $report_dir/cts_pre_repair.txt w]
puts $fh "Timing of $block after the clock tree, before repair"
close $fh
report_worst_slack -max -digits 1 >> $report_dir/cts_pre_repair.txt
report_worst_slack -min -digits 1 >> $report_dir/cts_pre_repair.txt
report_tns -digits 1 >> $report_dir/cts_pre_repair.txt

# Setup, then hold, in the functional mode
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 \
  -max_utilization $repair_max_utilization
step repair_setup
# Hold repair can stop at its buffer budget (RSZ-0060): the stage goes on,
# and what is left shows in the reports below
if {[catch {repair_hold -hold_margin $cts_hold_margin \
    -max_buffer_percent $hold_buffer_percent -max_utilization $repair_max_utilization} message]} {
  puts "Warning: hold repair (func) stopped: $message"
}
step repair_hold_func

# Hold in scan shift: the chain paths (QN to SI) are timed only there
read_constraints $::env(SDC_SHIFT) $strict
estimate_parasitics -placement
if {[catch {repair_hold -hold_margin $cts_hold_margin \
    -max_buffer_percent $hold_buffer_percent -max_utilization $repair_max_utilization} message]} {
  puts "Warning: hold repair (shift) stopped: $message"
}
step repair_hold_shift

read_constraints $::env(SDC) $strict
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

step detailed_placement

# Reports: slack by corner in both modes, tree, area
set fh [open $report_dir/cts_timing.txt w]
puts $fh "Timing of $block after the clock tree and repair, placement parasitics"
puts $fh "setup margin $cts_setup_margin ps, hold margin $cts_hold_margin ps"
close $fh
foreach {mode sdc} [list func $::env(SDC) shift $::env(SDC_SHIFT)] {
  read_constraints $sdc $strict
  estimate_parasitics -placement
  set fh [open $report_dir/cts_timing.txt a]
  foreach corner {ss ff} {
    lassign [corner_slack $corner max] setup_wns setup_tns
    lassign [corner_slack $corner min] hold_wns hold_tns
    puts $fh [format "%-5s %-2s setup WNS %8.1f  TNS %10.1f  hold WNS %8.1f  TNS %10.1f" \
      $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
  }
  close $fh
}
read_constraints $::env(SDC) $strict
estimate_parasitics -placement
report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 1 >> $report_dir/cts_timing.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 1 >> $report_dir/cts_timing.txt
report_checks -path_delay max -scenes ss -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/cts_paths.txt
report_clock_skew -digits 1 > $report_dir/cts_skew.txt
report_clock_latency -digits 1 >> $report_dir/cts_skew.txt
tree_report $report_dir/cts_tree.txt
set fh [open $report_dir/cts_area.txt w]
puts $fh [area_report]
puts $fh [vt_report]
close $fh

step reports

write_db $out_dir/4_cts.odb
write_picture_boxes $out_dir/4_cts.boxes
step done
