# Clock slew at each SRAM clock pin of a routed level against the range to
# which the SRAM's Liberty model is characterised, at SS, TT and FF in the
# func and shift modes, on the flow's extraction.
# Run from the repository root:
#   SETUP=build/setup/setup.tcl BLOCK=prs_engine ODB=build/prs_engine/6_final.odb \
#     SPEF=build/prs_engine/6_final.spef REPORT=build/own/sram_clock/prs_engine.txt \
#     openroad -no_splash -exit scripts/sram_clock_slew.tcl
# SDC and SDC_SHIFT default to constraints/<block>_func.sdc and _shift.sdc.
# LIMITS names a Tcl file that may set slew_limit(<master>) in ps below the
# model's range, never above it. NO_SPEF=1 times the database on placement
# estimates instead (a development run, never a pass).
# The range of a model is that of the clock slew axis of every table that the
# clock pin indexes (its own tables and those of the arcs related to it),
# capped by the library's default_max_transition. The SRAM models are typical
# only, read at every corner; the pins' setup and hold are not reported here.
# The last line is SRAM_CLOCK_SLEW PASS, or SRAM_CLOCK_SLEW FAIL (reasons) with
# exit 1.

set failures {}
proc fail {reason} {
  lappend ::failures $reason
}

# Clock slew range of a Liberty model in ps: {low high}. Each group on the
# stack is a dict: kind, label, its axes and variables by index, its
# related pin, and the clock slews of the tables inside it.
proc clock_slew_range {path clock_pin} {
  set fh [open $path r]
  set text [read $fh]
  close $fh
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {\\\n} $text { } text
  if {![regexp {time_unit\s*:\s*"?([0-9.]+)\s*(ns|ps)"?} $text -> unit_value unit]} {
    error "$path: no time_unit"
  }
  set scale [expr {$unit_value * ($unit eq "ns" ? 1000.0 : 1.0)}]
  set slew_variables {input_net_transition related_pin_transition input_transition_time}
  set templates {}
  set stack {}
  set values {}
  set max_transition ""
  foreach {match name arg end attribute value} [regexp -all -inline \
      {(\w+)\s*\(([^)]*)\)\s*([\{;])|(\w+)\s*:\s*([^;\{\}]*);|\}} $text] {
    if {$end eq "\{"} {
      lappend stack [dict create kind $name label [string trim $arg {" }] axes {} related "" slews {}]
      continue
    }
    if {[llength $stack] == 0} {
      if {$attribute eq "default_max_transition"} {
        set max_transition [expr {[string trim $value] * $scale}]
      }
      continue
    }
    set group [lindex $stack end]
    if {$end eq ";" && [regexp {^index_[123]$} $name]} {
      dict set group axes $name [lmap v [split [string trim $arg {" }] ,] {expr {[string trim $v] * $scale}}]
      lset stack end $group
    } elseif {[regexp {^variable_[123]$} $attribute]} {
      dict set group axes $attribute [string trim $value]
      lset stack end $group
    } elseif {$attribute eq "related_pin"} {
      dict set group related [string trim $value {" }]
      lset stack end $group
    } elseif {$attribute eq "default_max_transition"} {
      set max_transition [expr {[string trim $value] * $scale}]
    } elseif {$match eq "\}"} {
      set stack [lrange $stack 0 end-1]
      set kind [dict get $group kind]
      set label [dict get $group label]
      if {$kind in {lu_table_template power_lut_template}} {
        dict set templates $label [dict get $group axes]
      } elseif {[dict exists $templates $label]} {
        # A table: the clock slew axes, its own or its template's, go to the
        # nearest timing or pin group around it
        set axes [dict merge [dict get $templates $label] [dict get $group axes]]
        set slews {}
        foreach n {1 2 3} {
          if {[dict exists $axes variable_$n] && [dict get $axes variable_$n] in $slew_variables} {
            lappend slews {*}[dict get $axes index_$n]
          }
        }
        for {set i [expr {[llength $stack] - 1}]} {$i >= 0} {incr i -1} {
          set owner [lindex $stack $i]
          if {[dict get $owner kind] in {timing pin bus}} {
            dict lappend owner slews {*}$slews
            lset stack $i $owner
            break
          }
        }
      } elseif {($kind eq "timing" && [dict get $group related] eq $clock_pin)
          || ($kind eq "pin" && $label eq $clock_pin)} {
        lappend values {*}[dict get $group slews]
      }
    }
  }
  if {[llength $values] == 0} {
    error "$path: no table indexed by the slew of $clock_pin"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  if {$max_transition ne ""} {
    set high [expr {min($high, $max_transition)}]
  }
  return [list $low $high]
}

set status [catch {
  source $::env(SETUP)
  set block_name $::env(BLOCK)
  set report $::env(REPORT)
  set no_spef [expr {[info exists ::env(NO_SPEF)] && $::env(NO_SPEF) eq "1"}]
  set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
  set sdc(func) [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${block_name}_func.sdc"}]
  set sdc(shift) [expr {[info exists ::env(SDC_SHIFT)] ? $::env(SDC_SHIFT) : "constraints/${block_name}_shift.sdc"}]
  set inputs [list $::env(ODB) $sdc(func) $sdc(shift)]
  if {$no_spef} {
    fail "no parasitics (NO_SPEF=1 development run)"
  } else {
    lappend inputs $spef
  }
  foreach path $inputs {
    if {![file readable $path]} {
      error "missing file $path"
    }
  }
  file mkdir [file dirname $report]
  source $platform_dir/liberty_suppressions.tcl
  set clock_pin clk
  set corner_names {ss tt ff}

  # Range of each SRAM model at each corner, with a tighter limit where LIMITS sets one
  array set slew_limit {}
  if {[info exists ::env(LIMITS)]} {
    source $::env(LIMITS)
  }
  foreach corner $corner_names {
    foreach path $sram_lib_files($corner) {
      set master [file rootname [file tail $path]]
      lassign [clock_slew_range $path $clock_pin] low high
      set limit $high
      if {[info exists slew_limit($master)]} {
        set limit [expr {min($high, $slew_limit($master))}]
      }
      dict set range $master $corner [list $low $high $limit]
    }
  }

  # Technology, cells and SRAMs; Liberty of each corner, cells first (ps)
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
  }
  define_corners {*}$corner_names
  foreach corner $corner_names {
    foreach lib [concat $lib_files($corner) $sram_lib_files($corner)] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(ODB)
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $block_name} {
    error "$::env(ODB) does not hold $block_name"
  }

  # SRAM clock pins
  set pins {}
  foreach master $sram_masters {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
      lappend pins [get_pins [get_full_name $cell]/$clock_pin]
    }
  }
  if {[llength $pins] == 0} {
    error "no SRAM clock pin in $block_name"
  }

  # Parasitics: the extraction at every corner (the kit has one rules file),
  # and every SRAM clock net annotated
  if {$no_spef} {
    source $set_rc
    foreach {layer res} $extra_layer_rc {
      set_layer_rc -layer $layer -resistance $res
    }
    foreach {kind layers} [list signal $signal_layers($block_name) clock $clock_layers($block_name)] {
      lassign $layers first last
      set names {}
      for {set i [string range $first 1 end]} {$i <= [string range $last 1 end]} {incr i} {
        lappend names M$i
      }
      set_wire_rc -$kind -layers $names
    }
    estimate_parasitics -placement
  } else {
    foreach corner $corner_names {
      read_spef -corner $corner $spef
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set unannotated [lmap line [split [sta::redirect_string_end] "\n"] {string trim $line}]
    foreach pin $pins {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {$driver eq "" || [get_full_name $driver] in $unannotated} {
        fail "clock net of [get_full_name $pin] not annotated"
      }
    }
  }

  # Slew by corner and mode (ps): the worse of rise and fall, late
  set fh [open $report w]
  puts $fh "SRAM clock pins of $block_name: slew (ps, the worse of rise and fall) against the model's range"
  puts $fh "ODB [file normalize $::env(ODB)]"
  puts $fh "SPEF [expr {$no_spef ? "none (placement estimate)" : [file normalize $spef]}]"
  puts $fh "Model ranges (Liberty, typical only, read at every corner):"
  dict for {master corners} $range {
    lassign [dict get $corners ss] low high limit
    puts $fh [format "  %-18s characterised %.1f to %.1f ps, limit %.1f ps" $master $low $high $limit]
  }
  puts $fh [format "%-40s %-18s %-5s %-6s %8s %8s %8s  %s" pin master mode corner rise fall limit result]
  set worst {}
  set ::clock_tree_built 1
  foreach mode {func shift} {
    read_sdc $sdc($mode)
    set_propagated_clock [all_clocks]
    foreach corner $corner_names {
      foreach pin $pins {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        lassign [dict get $range $master $corner] low high limit
        sta::redirect_string_begin
        report_slews -scenes $corner -digits 3 $pin
        set line [sta::redirect_string_end]
        if {![regexp {\^\s+\S+:(\S+)\s+v\s+\S+:(\S+)} $line -> rise fall]} {
          error "no slew read at [get_full_name $pin]: $line"
        }
        set slew [expr {max($rise, $fall)}]
        set result ok
        if {$slew > $limit} {
          set result over
          fail [format "%s %.1f ps over %.1f ps at %s %s" [get_full_name $pin] $slew $limit $corner $mode]
        } elseif {$slew < $low} {
          set result "below the range"
        }
        puts $fh [format "%-40s %-18s %-5s %-6s %8.1f %8.1f %8.1f  %s" [get_full_name $pin] $master \
          $mode $corner $rise $fall $limit $result]
        if {![dict exists $worst $corner] || $slew > [lindex [dict get $worst $corner] 0]} {
          dict set worst $corner [list $slew [get_full_name $pin] $mode $limit]
        }
      }
    }
  }
  foreach corner $corner_names {
    lassign [dict get $worst $corner] slew name mode limit
    set line [format "worst at %s: %.1f ps at %s (%s), limit %.1f ps" $corner $slew $name $mode $limit]
    puts $fh $line
    puts $line
  }
  close $fh
} message]
if {$status} {
  fail $message
}
if {[llength $failures] > 0} {
  foreach reason $failures {
    puts "FAIL $reason"
  }
  puts "SRAM_CLOCK_SLEW FAIL ([join $failures {; }])"
  exit 1
}
puts "SRAM_CLOCK_SLEW PASS"
