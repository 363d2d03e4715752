# Pre-route RC estimates against OpenRCX on a routed database
# Run from the repository root:
#   SETUP=build/setup/setup.tcl BLOCK=prs_engine ODB=build/prs_engine/6_final.odb \
#     GRT_ODB=build/prs_engine/5_1_grt.odb \
#     SDC=constraints/prs_engine_func.sdc REPORT=build/checks/rc_prs_engine.txt \
#     openroad -no_splash -exit scripts/rc_correlation.tcl
# The top also needs PART_VIEWS="prs_engine build/prs_engine/views" (as in the flow).
# GRT_ODB (default 5_1_grt.odb beside ODB) is the same run's database after global
# routing. LAYER_RC (default flow/lib/layer_rc.tcl) is the RC file applied after the kit's
# (as common.tcl, proc set_parasitics, does); LAYER_RC=kit applies the kit's file alone
# with the wire RC averaged over the level's layers (the flow up to run 6).
# OUT_DIR (default build/checks) receives the table rc_<block>.csv, the SPEF
# rc_<block>.spef and the global-route session's log; THREADS defaults to 4; RCX_RULES
# defaults to the kit's rules.
#
# Per net, two estimates: estimate_parasitics -placement on ODB, and
# estimate_parasitics -global_routing on GRT_ODB (a second session, nets matched by
# name; a net whose pin count changed after global routing is left out of that column).
# The reference is OpenRCX on ODB, with the database's layer values as read, both at
# SS, max. The figure compared is the total net capacitance, wire plus pins: it is the
# load that the driver sees, which the timing of both stages uses. The pin part is the
# same Liberty figure on both sides (that of ODB); the wire-only ratio is reported beside it.
# Targets of the specification: the median ratio est/ext within 0.9 to 1.1, and of
# the nets routed over 20 um at least 90% within 20%; judged on the global-route
# estimate (the one the repairs before detailed routing use), signal and clock nets
# together; the placement estimate is reported beside it. The last line is
# RC_CORRELATION PASS, or RC_CORRELATION FAIL (reason) with exit 1.

set status [catch {
  source $::env(SETUP)
  set block_name $::env(BLOCK)
  set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/checks"}]
  set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$out_dir/rc_$block_name.txt"}]
  set rules [expr {[info exists ::env(RCX_RULES)] ? $::env(RCX_RULES) : "$platform_dir/rcx_patterns.rules"}]
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  set repo [file dirname [file dirname [file normalize [info script]]]]
  set layer_rc [expr {[info exists ::env(LAYER_RC)] ? $::env(LAYER_RC) : "$repo/flow/lib/layer_rc.tcl"}]
  set grt_odb [expr {[info exists ::env(GRT_ODB)] ? $::env(GRT_ODB) : "[file dirname $::env(ODB)]/5_1_grt.odb"}]
  # Set in the global-route session only: its table of estimates
  set grt_table [expr {[info exists ::env(RC_GRT_TABLE)] ? $::env(RC_GRT_TABLE) : ""}]
  set csv $out_dir/rc_$block_name.csv
  set spef $out_dir/rc_$block_name.spef
  file mkdir $out_dir [file dirname $report]
  set inputs [list $::env(ODB) $grt_odb]
  if {$grt_table eq ""} {
    lappend inputs $::env(SDC) $rules
  }
  if {$layer_rc ne "kit"} {
    lappend inputs $layer_rc
  }
  foreach path $inputs {
    if {![file exists $path]} {
      error "no file $path"
    }
  }
  set_thread_count $threads
  source $platform_dir/liberty_suppressions.tcl

  # Targets
  set median_low 0.9
  set median_high 1.1
  set long_net 20.0
  set band 0.2
  set min_share 0.9
  # Share of the compared nets that must have a global-route estimate (same run)
  set min_matched 0.9

  # Technology, cells, SRAMs, partition abstracts; Liberty at SS
  set partitions {}
  if {[info exists ::env(PART_VIEWS)]} {
    set partitions $::env(PART_VIEWS)
  }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
  }
  foreach {name dir} $partitions {
    read_lef $dir/$name.lef
  }
  foreach lib [concat $lib_files(ss) $sram_lib_files(ss)] {
    read_liberty $lib
  }
  foreach {name dir} $partitions {
    read_liberty $dir/${name}_SS.lib
  }
  set odb [expr {$grt_table eq "" ? $::env(ODB) : $grt_odb}]
  read_db $odb
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $block_name} {
    error "$odb does not hold $block_name"
  }
  set scene [sta::cmd_scene]
  set tech [ord::get_db_tech]

  proc layer_range {first last} {
    set names {}
    for {set i [string range $first 1 end]} {$i <= [string range $last 1 end]} {incr i} {
      lappend names M$i
    }
    return $names
  }
  set signal_range [layer_range {*}$signal_layers($block_name)]
  set clock_range [layer_range {*}$clock_layers($block_name)]

  # Layer values of the database as read; set_layer_rc writes them, and OpenRCX takes the
  # via resistance from them
  set db_layer_values {}
  foreach layer [$tech getLayers] {
    lappend db_layer_values [list $layer [$layer getResistance] [$layer getCapacitance] [$layer getEdgeCapacitance]]
  }

  # Wire RC of the flow (common.tcl, set_parasitics): the kit's file, the extra layers,
  # the wire RC averaged over the level's layers, then the RC file (its wire RC replaces
  # the average)
  source $set_rc
  foreach {layer res} $extra_layer_rc {
    set_layer_rc -layer $layer -resistance $res
  }
  set_wire_rc -signal -layers $signal_range
  set_wire_rc -clock -layers $clock_range
  set rc_text "the kit's file, wire RC averaged over signal [join $signal_range ,] and clock [join $clock_range ,]"
  if {$layer_rc ne "kit"} {
    # The file may choose its values by the variable block, the block name (as in common.tcl)
    apply {{file block} {source $file}} $layer_rc $block_name
    set rc_text "the kit's file, then $layer_rc"
  }

  # Global-route session: estimate on GRT_ODB, a line per net, and no more
  if {$grt_table ne ""} {
    if {![grt::have_routes]} {
      error "$grt_odb has no global routes"
    }
    estimate_parasitics -global_routing
    set fh [open $grt_table w]
    foreach net [get_nets *] {
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net getSigType] in {POWER GROUND} || [$db_net isSpecial]} {
        continue
      }
      set pins [expr {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]]}]
      puts $fh [list [get_full_name $net] $pins [$net wire_capacitance $scene max] [$net pin_capacitance $scene max]]
    }
    close $fh
    return
  }

  # Global-route estimate: a second session on GRT_ODB (one database per session)
  set grt_file $out_dir/rc_${block_name}_grt.txt
  set grt_log $out_dir/rc_${block_name}_grt.log
  set openroad [lindex [auto_execok openroad] 0]
  if {$openroad eq ""} {
    set openroad [info nameofexecutable]
  }
  set ::env(RC_GRT_TABLE) $grt_file
  set ::env(GRT_ODB) $grt_odb
  set ::env(LAYER_RC) $layer_rc
  file delete $grt_file
  set grt_status [catch {exec $openroad -no_splash -exit [info script] > $grt_log 2>@1} grt_err]
  unset ::env(RC_GRT_TABLE)
  if {$grt_status || ![file exists $grt_file]} {
    error "global-route session failed, see $grt_log"
  }
  set grt_est [dict create]
  set fh [open $grt_file r]
  while {[gets $fh line] >= 0} {
    dict set grt_est [lindex $line 0] [lrange $line 1 end]
  }
  close $fh

  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]

  # Nets compared: not supply, a driver and a load, a routed wire
  set dbu [$block getDbUnitsPerMicron]
  set routing {}
  foreach layer [$tech getLayers] {
    lappend routing [expr {[$layer getRoutingLevel] > 0}]
  }
  set nets {}
  set skipped_supply 0
  set skipped_pins 0
  set skipped_wire 0
  set final_names [dict create]
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] in {POWER GROUND} || [$db_net isSpecial]} {
      incr skipped_supply
      continue
    }
    dict set final_names [get_full_name $net] 1
    set drivers 0
    set count 0
    foreach iterm [$db_net getITerms] {
      incr count
      if {[$iterm isOutputSignal]} {
        incr drivers
      }
    }
    foreach bterm [$db_net getBTerms] {
      incr count
      if {[$bterm getIoType] in {INPUT INOUT}} {
        incr drivers
      }
    }
    if {$drivers == 0 || $count < 2} {
      incr skipped_pins
      continue
    }
    set wire [$db_net getWire]
    if {$wire eq "NULL"} {
      incr skipped_wire
      continue
    }
    set length 0
    foreach l [drt::route_layer_lengths $wire] r $routing {
      if {$r ne "" && $r} {
        incr length $l
      }
    }
    set clock [expr {[$db_net getSigType] eq "CLOCK"}]
    if {!$clock} {
      set pin [lindex [get_pins -quiet -of_objects $net] 0]
      set clock [expr {$pin ne "" && [sta::is_clock $pin]}]
    }
    lappend nets [list $net [get_full_name $net] [expr {double($length) / $dbu}] $clock $count]
  }
  if {[llength $nets] == 0} {
    error "no routed signal net in $::env(ODB)"
  }

  # Nets matched by name with the global-route database
  set grt_wire {}
  set only_final 0
  set pins_changed 0
  foreach n $nets {
    lassign $n net name length clock count
    if {![dict exists $grt_est $name]} {
      incr only_final
      lappend grt_wire ""
    } elseif {[lindex [dict get $grt_est $name] 0] != $count} {
      incr pins_changed
      lappend grt_wire ""
    } else {
      lappend grt_wire [lindex [dict get $grt_est $name] 1]
    }
  }
  set only_grt 0
  foreach name [dict keys $grt_est] {
    if {![dict exists $final_names $name]} {
      incr only_grt
    }
  }

  # Estimate before routing
  estimate_parasitics -placement
  set est_wire {}
  set pin_cap {}
  foreach n $nets {
    set net [lindex $n 0]
    lappend est_wire [$net wire_capacitance $scene max]
    lappend pin_cap [$net pin_capacitance $scene max]
  }

  # OpenRCX, with the layer values of the database as read
  foreach item $db_layer_values {
    lassign $item layer res cap edge
    $layer setResistance $res
    $layer setCapacitance $cap
    $layer setEdgeCapacitance $edge
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
  set ext_wire {}
  foreach n $nets {
    lappend ext_wire [[lindex $n 0] wire_capacitance $scene max]
  }

  # Check of the SPEF as read: its net totals against the figures of the STA
  set fh [open $spef r]
  set spef_total 0.0
  set spef_nets 0
  set c_unit ""
  while {[gets $fh line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
        error "unparsed SPEF line: $line"
      }
      set spef_total [expr {$spef_total + [lindex $line 2]}]
      incr spef_nets
    } elseif {[string match {\*C_UNIT *} $line]} {
      set c_unit [lrange $line 1 2]
    }
  }
  close $fh
  set unit_scale [dict create {1 FF} 1e-15 {1 PF} 1e-12]
  if {![dict exists $unit_scale $c_unit]} {
    error "unparsed SPEF capacitance unit '$c_unit'"
  }
  set spef_total [expr {$spef_total * [dict get $unit_scale $c_unit]}]
  set sta_total [tcl::mathop::+ 0.0 {*}$ext_wire]

  # Table and ratios (fF)
  set fh [open $csv w]
  puts $fh "net,kind,routed_um,est_fF,ext_fF,ratio,est_wire_fF,ext_wire_fF,pin_fF,grt_fF,grt_ratio,grt_wire_fF"
  set rows {}
  set unchanged 0
  set missing {}
  foreach n $nets est $est_wire ext $ext_wire pin $pin_cap grt $grt_wire {
    lassign $n net name length clock
    set est_total [expr {($est + $pin) * 1e15}]
    set ext_total [expr {($ext + $pin) * 1e15}]
    if {$est > 0 && $est == $ext} {
      incr unchanged
    }
    if {$length > 0 && $ext <= 0} {
      lappend missing $name
      continue
    }
    if {$ext_total <= 0} {
      continue
    }
    set ratio [expr {$est_total / $ext_total}]
    set wire_ratio [expr {$ext > 0 ? $est / $ext : ""}]
    set grt_total ""
    set grt_ratio ""
    set grt_wire_ratio ""
    if {$grt ne ""} {
      set grt_total [expr {($grt + $pin) * 1e15}]
      set grt_ratio [expr {$grt_total / $ext_total}]
      set grt_wire_ratio [expr {$ext > 0 ? $grt / $ext : ""}]
    }
    set kind [expr {$clock ? "clock" : "signal"}]
    lappend rows [list $kind $length $ratio $wire_ratio $grt_ratio $grt_wire_ratio]
    set field [expr {[string first , $name] >= 0 ? "\"$name\"" : $name}]
    puts $fh [format "%s,%s,%.3f,%.4f,%.4f,%.4f,%.4f,%.4f,%.4f,%s,%s,%s" $field $kind $length \
      $est_total $ext_total $ratio [expr {$est * 1e15}] [expr {$ext * 1e15}] [expr {$pin * 1e15}] \
      [expr {$grt eq "" ? "" : [format %.4f $grt_total]}] [expr {$grt eq "" ? "" : [format %.4f $grt_ratio]}] \
      [expr {$grt eq "" ? "" : [format %.4f [expr {$grt * 1e15}]]}]]
  }
  close $fh

  proc median {values} {
    set values [lsort -real $values]
    set n [llength $values]
    if {$n == 0} {
      return ""
    }
    if {$n % 2} {
      return [lindex $values [expr {$n / 2}]]
    }
    return [expr {([lindex $values [expr {$n / 2 - 1}]] + [lindex $values [expr {$n / 2}]]) / 2.0}]
  }

  # Figures of one class and estimate (column of the ratio, then of the wire ratio): nets,
  # median ratio, long nets, long nets within the band, median wire ratio
  proc figures {rows kinds column} {
    set ratios {}
    set wire_ratios {}
    set long 0
    set within 0
    foreach row $rows {
      set kind [lindex $row 0]
      set length [lindex $row 1]
      set ratio [lindex $row $column]
      set wire_ratio [lindex $row [expr {$column + 1}]]
      if {$kind ni $kinds || $ratio eq ""} {
        continue
      }
      lappend ratios $ratio
      if {$wire_ratio ne ""} {
        lappend wire_ratios $wire_ratio
      }
      if {$length > $::long_net} {
        incr long
        if {abs($ratio - 1.0) <= $::band} {
          incr within
        }
      }
    }
    return [list [llength $ratios] [median $ratios] $long $within [median $wire_ratios]]
  }

  # A figure, or "-" for none
  proc figure {pattern value} {
    if {$value eq ""} {
      return "-"
    }
    return [format $pattern $value]
  }

  # Stages of the flow that use each estimate, from the flow's scripts
  set flow_dir $repo/flow
  set stages {placement {} global_routing {}}
  foreach file [lsort [glob -nocomplain $flow_dir/*/*.tcl]] {
    set fh [open $file r]
    set text [read $fh]
    close $fh
    set stage [string range $file [expr {[string length $flow_dir] + 1}] end-4]
    set stage [regsub {^lib/} $stage ""]
    foreach kind {placement global_routing} {
      if {[regexp -line "^\[^#\]*estimate_parasitics\[^\\n#\]*-$kind" $text]} {
        dict lappend stages $kind $stage
      }
    }
  }

  # Summary
  set matched [llength [lsearch -all -not -exact $grt_wire ""]]
  set lines {}
  lappend lines "RC correlation of $block_name: estimate_parasitics -placement and -global_routing against OpenRCX"
  lappend lines "databases: routed $::env(ODB), global route $grt_odb; rules $rules; Liberty SS; capacitance max, wire plus pins"
  lappend lines "wire RC: $rc_text"
  lappend lines "nets: [llength [get_nets *]] in the database; [llength $rows] compared; left out: $skipped_supply supply or special, $skipped_pins without a driver and a load, $skipped_wire without a routed wire, [expr {[llength $nets] - [llength $rows] - [llength $missing]}] without capacitance"
  lappend lines "matched by name with the global-route database: $matched; only in the routed database $only_final (added after global routing), pin count changed $pins_changed, only in the global-route database $only_grt (removed since)"
  lappend lines [format "SPEF: %d nets, wire capacitance %.1f fF in the file, %.1f fF read by the STA for the compared nets" \
    $spef_nets [expr {$spef_total * 1e15}] [expr {$sta_total * 1e15}]]
  lappend lines [format "%-13s %-8s %8s %12s %12s %10s %8s %14s" estimate class nets median_ratio nets_over_20 within_20% share median_wire]
  foreach {estimate column} {placement 2 global_route 4} {
    foreach {class kinds} {all {signal clock} signal signal clock clock} {
      lassign [figures $rows $kinds $column] count med long within wire_med
      set share [expr {$long ? double($within) / $long : ""}]
      lappend lines [format "%-13s %-8s %8d %12s %12d %10d %8s %14s" $estimate $class $count \
        [figure %.3f $med] $long $within [figure %.1f%% [expr {$share eq "" ? "" : 100 * $share}]] \
        [figure %.3f $wire_med]]
      if {$class eq "all" && $estimate eq "global_route"} {
        set all_median $med
        set all_share $share
      }
    }
  }
  lappend lines "stages using the placement estimate: [join [dict get $stages placement] {, }]"
  lappend lines "stages using the global-route estimate: [join [dict get $stages global_routing] {, }]"
  lappend lines "judged: the global-route estimate, all classes; targets: median ratio $median_low to $median_high; nets over $long_net um within [expr {round(100 * $band)}]%: at least [expr {round(100 * $min_share)}]%"
  lappend lines "table: $csv"

  # Verdict
  set problems {}
  if {[llength $missing] > 0} {
    lappend problems "[llength $missing] routed nets without an extracted capacitance, e.g. [lindex $missing 0]"
  }
  if {$unchanged > [llength $nets] / 100} {
    lappend problems "$unchanged nets kept the estimate after read_spef"
  }
  if {abs($spef_total - $sta_total) > 0.01 * $spef_total} {
    lappend problems [format "the STA read %.1f fF of the SPEF's %.1f fF" [expr {$sta_total * 1e15}] [expr {$spef_total * 1e15}]]
  }
  if {$matched < $min_matched * [llength $nets]} {
    lappend problems "$matched of [llength $nets] nets matched in $grt_odb"
  }
  if {$all_median eq "" || $all_median < $median_low || $all_median > $median_high} {
    lappend problems "median ratio [figure %.3f $all_median] outside $median_low to $median_high"
  }
  if {$all_share eq ""} {
    lappend problems "no net routed over $long_net um"
  } elseif {$all_share < $min_share} {
    lappend problems [format "%.1f%% of the nets over %.0f um within %.0f%%, below %.0f%%" \
      [expr {100 * $all_share}] $long_net [expr {100 * $band}] [expr {100 * $min_share}]]
  }
  set fh [open $report w]
  puts $fh [join $lines "\n"]
  foreach problem $problems {
    puts $fh "problem: $problem"
  }
  puts $fh [expr {[llength $problems] ? "RC_CORRELATION FAIL" : "RC_CORRELATION PASS"}]
  close $fh
  puts [join $lines "\n"]
  puts "summary: $report"
} err]

# Status 2: the global-route session's return
if {$status == 1} {
  puts "RC_CORRELATION FAIL (error: [lindex [split $err \n] 0])"
  exit 1
}
if {$grt_table ne ""} {
  puts "global-route estimates: $grt_table"
  exit 0
}
if {[llength $problems] > 0} {
  puts "RC_CORRELATION FAIL ([join $problems {; }])"
  exit 1
}
puts "RC_CORRELATION PASS"
exit 0
