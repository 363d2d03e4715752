# Flat timing of the pool at one corner and mode
set t0 [clock milliseconds]

proc env_value {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc step {label} {
  puts [format "step: %-40s %7.1f s" $label [expr {([clock milliseconds] - $::t0) / 1000.0}]]
}

set failures {}
proc fail {reason} {
  lappend ::failures $reason
  puts "FAIL: $reason"
}

# result file, then exit
proc finish {} {
  set fh [open $::out/result.txt w]
  foreach reason $::failures {
    puts $fh "FAIL $reason"
  }
  puts $fh DONE
  close $fh
  step done
  exit [expr {[llength $::failures] > 0}]
}

# warnings of one command, as a list
proc warnings_of {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code == 1} {
    error $result
  }
  return [regexp -all -inline -line {^Warning.*$} $text]
}

# settings
source [env_value SETUP build/setup/setup.tcl]
set corner [env_value CORNER ss]
set mode [env_value MODE func]
set out [env_value OUT build/flat/reports/${corner}_$mode]
set top_netlist [env_value TOP_NETLIST build/flat/omuran_prs.v]
set part_netlist [env_value PART_NETLIST build/flat/prs_engine.v]
set top_spef [env_value TOP_SPEF ""]
# one SPEF for all partitions, or one each in order
set part_spefs [env_value PART_SPEF ""]
set partitions [env_value PARTITIONS {u_eng0 u_eng1 u_eng2 u_eng3 u_eng4 u_eng5 u_eng6 u_eng7}]
# NO_SPEF=1: development run, never a pass
set no_spef [env_value NO_SPEF 0]
# limits in ps; LIMIT_SKEW_PS=1 forces a failure
set limit_insertion [env_value LIMIT_INSERTION_PS 600]
set limit_part_insertion [env_value LIMIT_PART_INSERTION_PS 350]
set limit_skew [env_value LIMIT_SKEW_PS 100]
set max_unannotated [env_value MAX_UNANNOTATED 10]
set sdc constraints/omuran_prs_$mode.sdc
file mkdir $out
puts "flat timing: corner $corner, mode $mode, [llength $partitions] partitions"

# input files
set inputs [list $top_netlist $part_netlist $sdc]
if {$no_spef} {
  fail "no parasitics (NO_SPEF=1 development run)"
} else {
  if {[llength $part_spefs] == 1} {
    set part_spefs [lrepeat [llength $partitions] $part_spefs]
  }
  if {$top_spef eq "" || [llength $part_spefs] != [llength $partitions]} {
    fail "TOP_SPEF and PART_SPEF (one file, or one per partition) are needed"
  }
  lappend inputs $top_spef {*}$part_spefs
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing file $file"
  }
}
if {$corner ni $corners || ![info exists lib_files($corner)]} {
  fail "no libraries of corner $corner"
}
if {[llength $failures] > [expr {$no_spef ? 1 : 0}]} {
  finish
}

if {[catch {
  # libraries: cells first, then SRAMs
  suppress_msg 1212
  define_corners $corner
  foreach lib [concat $lib_files($corner) $sram_lib_files($corner)] {
    read_liberty $lib
  }
  step libraries

  # netlist: the partition as a module
  set warnings [warnings_of {
    read_verilog $part_netlist
    read_verilog $top_netlist
    set linked [link_design -no_black_boxes omuran_prs]
  }]
  if {!$linked} {
    fail "link of omuran_prs failed"
    finish
  }
  if {[llength $warnings] > 0} {
    fail "[llength $warnings] netlist warnings"
  }
  foreach part $partitions {
    set inst [get_cells -quiet $part]
    if {$inst eq "" || [get_property $inst ref_name] ne "prs_engine" || ![get_property $inst is_hierarchical]} {
      fail "no partition $part in the netlist"
    } elseif {[llength [get_cells -quiet $part/*]] == 0} {
      fail "partition $part is empty"
    }
  }
  set engines [get_cells -quiet -filter "ref_name == prs_engine" *]
  if {[llength $engines] != [llength $partitions]} {
    fail "[llength $engines] instances of prs_engine, [llength $partitions] expected"
  }
  if {[llength $failures] > [expr {$no_spef ? 1 : 0}]} {
    finish
  }
  puts "cells: [llength [get_cells -hierarchical *]]"
  step netlist

  # parasitics: top, then each partition at its path
  if {!$no_spef} {
    set warnings [warnings_of {
      read_spef $top_spef
      foreach part $partitions spef $part_spefs {
        read_spef -path $part $spef
      }
    }]
    if {[llength $warnings] > 0} {
      fail "[llength $warnings] SPEF warnings, first: [lindex $warnings 0]"
    }
    step parasitics

    # unannotated drivers with loads
    report_parasitic_annotation -report_unannotated > $out/parasitic_annotation.txt
    set fh [open $out/parasitic_annotation.txt r]
    set lines [split [read $fh] "\n"]
    close $fh
    set unannotated 0
    set dangling 0
    foreach line $lines {
      if {![regexp {^ (\S.*)$} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      set loads 0
      if {$pin ne ""} {
        set iter [$pin connected_pin_iterator]
        while {[$iter has_next]} {
          set other [$iter next]
          if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            incr loads
          }
        }
        $iter finish
      }
      if {$pin ne "" && $loads == 0} {
        incr dangling
      } else {
        incr unannotated
      }
    }
    puts "unannotated drivers: $unannotated with loads, $dangling without loads"
    if {$unannotated > $max_unannotated} {
      fail "$unannotated unannotated nets (at most $max_unannotated)"
    }
  }

  # constraints: port budgets from the built tree
  set ::clock_tree_built 1
  set sdc_unmatched {}
  rename ::sta::sta_warn ::sta::sta_warn_original
  proc ::sta::sta_warn {id msg} {
    if {$id in {101 143 349 351 353 354 355 356 357 359 361 363 366}} {
      lappend ::sdc_unmatched "STA-$id $msg"
    }
    ::sta::sta_warn_original $id $msg
  }
  read_sdc $sdc
  # In shift the scan enable holds every clock gate open, and OpenSTA then drops
  # the gate's clock arc (SE constant at 1), which leaves the gated registers
  # untimed. The constant goes on the flops' scan enables instead of the port.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
    puts "shift: scan enable held at 1 on [llength $scan_flops] flops, clock gates left open"
  }
  set_propagated_clock [all_clocks]
  if {[llength $sdc_unmatched] > 0} {
    fail "[llength $sdc_unmatched] SDC objects matched nothing"
  }
  step constraints

  # checks of this corner
  set checks {}
  foreach use $corner_use($corner) {
    dict set checks $use [expr {$use eq "setup" ? "max" : "min"}]
  }
  set path_delay [expr {[dict size $checks] == 2 ? "min_max" : [lindex [dict values $checks] 0]}]
  set fh [open $out/summary.txt w]
  puts $fh "corner $corner mode $mode"
  dict for {check side} $checks {
    set wns [sta::worst_slack -$side]
    set tns [sta::total_negative_slack -$side]
    puts $fh [format "%s_wns_ps %.1f" $check $wns]
    puts $fh [format "%s_tns_ps %.1f" $check $tns]
    puts [format "%s: WNS %.1f ps, TNS %.1f ps" $check $wns $tns]
    if {$wns < 0} {
      fail [format "%s WNS %.1f ps at %s %s" $check $wns $corner $mode]
    }
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap input_pin fanout hier_pins} -digits 1 \
      > $out/${check}_paths.txt
    step "$check paths"
  }
  close $fh

  # clock sinks: register and SRAM clock pins
  set sink_pins {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    dict set sink_pins [get_full_name $pin] $pin
  }
  set srams [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*" *]
  foreach sram $srams {
    foreach pin [get_pins -of_objects $sram] {
      if {[get_property $pin is_register_clock]} {
        dict set sink_pins [get_full_name $pin] $pin
      }
    }
  }
  set sinks [dict values $sink_pins]

  # clock latency: mean of early and late
  proc latency {pin {edge rise}} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
      if {$path eq "NULL" || ![regexp { clk ([v^]) \(clock prop\)} [$path tag] -> mark]} {
        return ""
      }
      set edge_time [[get_clocks clk] time [expr {$mark eq "^" ? "rise" : "fall"}]]
      lappend times [expr {[$path arrival] - $edge_time}]
    }
    return [sta::time_sta_ui [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]
  }
  proc active_edge {vertex} {
    set active rise
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "Reg Clk to Q"} {
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        break
      }
    }
    $edges finish
    return $active
  }

  # latency at each sink, at its active edge
  set arrival {}
  foreach pin $sinks {
    set time [latency $pin [active_edge [lindex [$pin vertices] 0]]]
    if {$time ne ""} {
      dict set arrival [get_full_name $pin] $time
    }
  }
  if {[dict size $arrival] < [llength $sinks]} {
    fail "[expr {[llength $sinks] - [dict size $arrival]}] clock sinks without a propagated clock"
  }
  # every sink's latency, for scripts/clock_sinks.py
  set sink_fh [open $::out/sink_arrivals.txt w]
  dict for {pin time} $arrival {
    puts $sink_fh [format "%s %.1f" $pin $time]
  }
  close $sink_fh
  set ranked [lsort -real -stride 2 -index 1 $arrival]
  lassign [lrange $ranked 0 1] min_pin min_latency
  lassign [lrange $ranked end-1 end] max_pin max_latency
  set rows {}
  lappend rows [list "max insertion" $max_latency $limit_insertion $max_pin]
  lappend rows [list "skew" [expr {$max_latency - $min_latency}] $limit_skew "$max_pin - $min_pin"]

  # partition insertion from the cells on its clk pin
  foreach part $partitions {
    set entry ""
    set entry_pin ""
    set iter [[get_pins $part/clk] connected_pin_iterator]
    while {[$iter has_next]} {
      set other [$iter next]
      if {[$other is_leaf] && [$other is_load] && [string match $part/* [get_full_name $other]]} {
        set time [latency $other]
        if {$time ne "" && ($entry eq "" || $time < $entry)} {
          set entry $time
          set entry_pin [get_full_name $other]
        }
      }
    }
    $iter finish
    set inner [lsort -real -stride 2 -index 1 [dict filter $arrival key $part/*]]
    if {$entry eq "" || [llength $inner] == 0} {
      fail "no clock entry or no clock sinks in $part"
      continue
    }
    lassign [lrange $inner end-1 end] part_pin part_latency
    lappend rows [list "$part insertion" [expr {$part_latency - $entry}] $limit_part_insertion \
      "$entry_pin ([format %.1f $entry]) to $part_pin"]
  }

  # clock figures table
  set fh [open $out/clock_figures.txt w]
  puts $fh "Clock figures (ps), corner $corner, mode $mode: [dict size $arrival] sinks, [llength $srams] of them SRAMs"
  puts $fh "latency: clk port, with its driving cell, to the active edge; mean of early and late"
  puts $fh "partition insertion: from the earliest cell on the partition's clk net"
  puts $fh [format "%-22s %9s %9s %-5s %s" figure value limit check where]
  set summary [open $out/summary.txt a]
  foreach row $rows {
    lassign $row figure value limit where
    set ok [expr {$value <= $limit}]
    puts $fh [format "%-22s %9.1f %9.1f %-5s %s" $figure $value $limit [expr {$ok ? "PASS" : "FAIL"}] $where]
    puts $summary [format "%s_ps %.1f" [string map {" " _} $figure] $value]
    if {!$ok} {
      fail [format "%s %.1f ps over %.1f ps at %s" $figure $value $limit $corner]
    }
  }
  close $summary
  close $fh
  step "clock figures"

  # unit of a pin: a partition or the top
  proc unit_of {name} {
    set head [lindex [split $name /] 0]
    return [expr {$head in $::partitions ? $head : "top"}]
  }

  # worst slack by start and end unit
  set worst {}
  proc record {path_ends} {
    foreach path_end $path_ends {
      set start [get_full_name [get_property $path_end startpoint]]
      set end [get_full_name [$path_end pin]]
      set side [expr {[$path_end min_max] eq "max" ? "max" : "min"}]
      set slack [sta::time_sta_ui [$path_end slack]]
      set key [list $side [unit_of $start] [unit_of $end]]
      if {![dict exists $::worst $key] || $slack < [lindex [dict get $::worst $key] 0]} {
        dict set ::worst $key [list $slack $start $end]
      }
      if {[lindex $key 1] ne [lindex $key 2]} {
        lappend ::crossing($side) [list $slack $path_end]
      }
    }
  }

  # worst path ending in each partition
  set end_in {}
  foreach part $partitions {
    foreach path_end [find_timing_paths -to [get_cells $part/*] -path_delay $path_delay \
      -group_path_count 1 -endpoint_path_count 1] {
      set key [list [expr {[$path_end min_max] eq "max" ? "max" : "min"}] $part]
      set slack [sta::time_sta_ui [$path_end slack]]
      if {![dict exists $end_in $key] || $slack < [dict get $end_in $key]} {
        dict set end_in $key $slack
      }
    }
  }
  step "paths ending in partitions"

  # boundary paths: out of each partition, then from the top
  set fh [open $out/boundary_paths.txt w]
  puts $fh "Worst paths that start in a partition and end outside it, or the reverse; corner $corner, mode $mode"
  close $fh
  set top_starts [concat [dict values [dict filter $sink_pins script {name pin} { expr {[unit_of $name] eq "top"} }]] \
    [delete_from_list [all_inputs] [get_ports clk]]]
  set part_cells [get_cells [lmap part $partitions { string cat $part /* }]]
  foreach unit [concat $partitions top] {
    array unset crossing
    set crossing(max) {}
    set crossing(min) {}
    if {$unit eq "top"} {
      set path_ends [find_timing_paths -from $top_starts -to $part_cells -path_delay $path_delay \
        -group_path_count 1000000 -endpoint_path_count 1]
      set title "from the top into the partitions"
    } else {
      # search through its outputs, judge by start and end
      set path_ends [find_timing_paths -through [get_pins $unit/* -filter "direction == output"] \
        -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1]
      set title "out of $unit"
    }
    record $path_ends
    sta::redirect_file_append_begin $out/boundary_paths.txt
    dict for {check side} $checks {
      set ranked [lsort -real -index 0 $crossing($side)]
      puts "\n== $check, $title: [llength $ranked] endpoints, worst 3"
      set shown [lmap item [lrange $ranked 0 2] { lindex $item 1 }]
      if {[llength $shown] > 0} {
        sta::report_path_ends $shown
      }
    }
    sta::redirect_file_end
    step "paths $title"
  }

  # worst slack of one kind of path
  proc worst_of {side kind {part ""}} {
    set best ""
    dict for {key value} $::worst {
      lassign $key key_side from to
      switch $kind {
        in { set match [expr {$from ne $part && $to eq $part}] }
        out { set match [expr {$from eq $part && $to ne $part}] }
        crossing { set match [expr {$from ne $to}] }
      }
      if {$key_side eq $side && $match && ($best eq "" || [lindex $value 0] < $best)} {
        set best [lindex $value 0]
      }
    }
    return $best
  }
  proc ps {value} {
    return [expr {$value eq "" ? "-" : [format %.1f $value]}]
  }

  # slack table by partition
  set fh [open $out/partition_slack.txt w]
  puts $fh "Worst slack (ps) by partition, corner $corner, mode $mode"
  puts $fh "end: paths that end in it; in: start elsewhere, end in it; out: start in it, end elsewhere"
  puts $fh [format "%-8s %-6s %10s %10s %10s %14s" partition check end in out "start or end"]
  set summary [open $out/summary.txt a]
  dict for {check side} $checks {
    foreach part $partitions {
      set ending [expr {[dict exists $end_in [list $side $part]] ? [dict get $end_in [list $side $part]] : ""}]
      set entering [worst_of $side in $part]
      set leaving [worst_of $side out $part]
      set either [lindex [lsort -real [concat $ending $leaving]] 0]
      puts $fh [format "%-8s %-6s %10s %10s %10s %14s" $part $check [ps $ending] [ps $entering] [ps $leaving] [ps $either]]
    }
    set boundary [worst_of $side crossing]
    if {$boundary ne ""} {
      puts $summary [format "%s_boundary_wns_ps %.1f" $check $boundary]
      puts [format "%s: worst boundary slack %.1f ps" $check $boundary]
    }
  }
  close $summary
  close $fh
  step "partition table"
} message]} {
  fail "error: [lindex [split $message \n] 0]"
}
finish
