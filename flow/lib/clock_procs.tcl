# Clock tree helpers: SRAM clock pins, tree reports, slack by corner

# Disconnect the clock pin of every instance of the given masters; returns the
# ITerms, for attach_to_register_leaves
proc detach_clock_pins {masters pin_name} {
  set iterms {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "detach_clock_pins: [$inst getName] has no connected pin $pin_name"
    }
    $iterm disconnect
    lappend iterms $iterm
  }
  return $iterms
}

# Driver of a net as an ITerm, or NULL when a port drives it
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# True when the net is reached from the clock port through buffers and
# inverters only (no clock gate on the way)
proc ungated_clock_net {net} {
  for {set depth 0} {$depth < 256} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|CKINV|INV)} [$master getName]]} {
      return 0
    }
    set input NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Input net of the buffer or inverter that drives a clock net (NULL at the root)
proc parent_clock_net {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return NULL
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Connect each detached pin to the clock net of the nearest register whose
# clock is not gated, or levels_up stages above that leaf; returns lines
# "pin net distance"
proc attach_to_register_leaves {iterms clock_port {levels_up 0} {by_driver 0}} {
  if {[llength $iterms] == 0} {
    return {}
  }
  set leaves {}
  set checked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set net [$clock getNet]
    set name [$net getName]
    if {![dict exists $checked $name]} {
      dict set checked $name [ungated_clock_net $net]
    }
    if {[dict get $checked $name]} {
      lassign [$clock getAvgXY] ok x y
      lappend leaves [list $x $y $net]
    }
  }
  if {[llength $leaves] == 0} {
    error "attach_to_register_leaves: no register on an ungated clock leaf"
  }
  # by_driver: the nets levels_up stages above the leaves are the candidates,
  # and the one whose driver stands nearest to the pin is taken
  set drivers {}
  if {$by_driver} {
    foreach leaf $leaves {
      set net [lindex $leaf 2]
      for {set level 0} {$level < $levels_up} {incr level} {
        set parent [parent_clock_net $net]
        if {$parent eq "NULL" || [llength [$parent getBTerms]] > 0} {
          break
        }
        set net $parent
      }
      set driver [net_driver $net]
      if {$driver ne "NULL" && ![dict exists $drivers [$net getName]]} {
        lassign [$driver getAvgXY] ok x y
        dict set drivers [$net getName] [list $x $y $net]
      }
    }
  }
  set lines {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok px py
    set best ""
    set best_distance 1e30
    foreach leaf [expr {$by_driver ? [dict values $drivers] : $leaves}] {
      lassign $leaf x y net
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
    for {set level 0} {!$by_driver && $level < $levels_up} {incr level} {
      set parent [parent_clock_net $best]
      if {$parent eq "NULL" || [llength [$parent getBTerms]] > 0} {
        break
      }
      set best $parent
    }
    $iterm connect $best
    lappend lines [format "%s/%s %s %.1f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [$best getName] [um $best_distance]]
  }
  return $lines
}

# Setup or hold slack (ps) and TNS of one corner in the current mode
proc corner_slack {corner side} {
  set scene [sta::find_scene $corner]
  set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
  return [list $wns $tns]
}

# Clock tree cells by master, clock nets and sinks
proc tree_report {path} {
  set counts {}
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$inst getName] ne "" && [regexp {^clk|^clkbuf|^clkload|^delaybuf} [$inst getName]]} {
      dict incr counts $name
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set fh [open $path w]
  puts $fh "Clock tree cells by master (instances named clk*, clkbuf*, clkload*, delaybuf*):"
  dict for {name n} $counts {
    puts $fh [format "  %-28s %6d" $name $n]
  }
  puts $fh [format "  area %.1f um2" $area]
  close $fh
}

# Clock gates whose gated net has at most max_sinks sinks: their CLK pins,
# for detach_iterms and attach_to_register_leaves. The tree builder puts every
# gate on its macro tree and delays the lot; a small gate drives its few
# registers itself and hangs on the register tree like an SRAM.
proc small_gate_clock_pins {max_sinks} {
  set iterms {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gclk [$inst findITerm GCLK]
    set clock [$inst findITerm CLK]
    if {[$gclk getNet] eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    if {[llength [[$gclk getNet] getITerms]] - 1 <= $max_sinks} {
      lappend iterms $clock
    }
  }
  return $iterms
}

proc detach_iterms {iterms} {
  foreach iterm $iterms {
    $iterm disconnect
  }
  return $iterms
}

# A buffer of the given master at (x, y) in dbu, driving a new net
proc clock_buffer {name master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# A balanced trunk over the given clock pins: a buffer at the pins' centre,
# which splits them in two halves along the wider side and feeds a buffer
# for each half, down to buffers that drive at most two pins. Returns the
# trunk's root buffer; its input is left for the caller to connect.
proc build_trunk {prefix iterms master_name} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set cx [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set cy [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  set inst [clock_buffer $prefix $master_name $cx $cy]
  set net [[$inst findITerm Y] getNet]
  if {[llength $iterms] <= 2} {
    foreach iterm $iterms {
      $iterm connect $net
    }
    return $inst
  }
  set wide_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach iterm $iterms x $xs y $ys {
    lappend keyed [list [expr {$wide_x ? $x : $y}] $iterm]
  }
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set half [expr {[llength $sorted] / 2}]
  foreach side {0 1} part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set child [build_trunk ${prefix}_$side $part $master_name]
    [$child findITerm A] connect $net
  }
  return $inst
}

# Put count buffers in series ahead of an input pin, at its place
proc insert_delay_chain {prefix iterm count master_name} {
  lassign [$iterm getAvgXY] ok x y
  set net [$iterm getNet]
  for {set i 0} {$i < $count} {incr i} {
    set inst [clock_buffer ${prefix}_$i $master_name $x $y]
    [$inst findITerm A] connect $net
    set net [[$inst findITerm Y] getNet]
  }
  $iterm connect $net
}

# Mean of a partition view's clock tree paths (ps): its registers' mean
# latency from the clock pin, near enough
proc view_clock_latency {lib_file} {
  set fh [open $lib_file r]
  set text [read $fh]
  close $fh
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "view_clock_latency: no $kind in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Mean clock latency (ps) at one corner over the register clock pins whose
# names match pattern (or do not, with exclude set)
proc mean_register_latency {corner pattern {exclude 0}} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set sum 0.0
  set n 0
  dict for {pin corners} [dict get $all clk] {
    set match [string match $pattern [sta::get_full_name $pin]]
    if {$match == $exclude || ![dict exists $corners $corner]} {
      continue
    }
    set sum [expr {$sum + [dict get $corners $corner]}]
    incr n
  }
  if {$n == 0} {
    error "mean_register_latency: no register matches $pattern"
  }
  return [expr {1e12 * $sum / $n}]
}
