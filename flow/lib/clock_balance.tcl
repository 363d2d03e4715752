# Clock tree balancing by delay chains, after the tree builder.
#
# Every sink's clock arrival is read at one corner (placement parasitics). A
# target is set at a quantile of the sinks' arrivals. Going down from the root,
# each subtree whose latest sink is earlier than the target by at least one
# stage gets delay buffers ahead of its driver, as high in the tree as the
# whole subtree allows; a few passes take up what the estimate of a stage
# left. Subtrees later than the target are left alone.
#
# A hardened partition's clock pin counts as a sink whose arrival is the pin's
# plus the latest clock tree path of its timing view, and the target is never
# below the latest partition.

# Tree cells: buffers, inverters and clock gates
proc balance_tree_cell {inst} {
  return [regexp {^(BUF|CKINV|INV|ICG)} [[$inst getMaster] getName]]
}

# The clock input of a tree cell (CLK of a gate, else its one signal input)
proc balance_cell_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc balance_cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Arrival (ps) of the clock's rising edge at an ITerm at one corner, mean of
# early and late
proc balance_arrival {iterm corner} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {1e12 * [dict get [dict get $times clk] $corner]}]
}

# Sink arrivals by ITerm: registers and SRAMs from the clock arrival table,
# partitions' clock pins from their own arrival plus the view's latency
proc balance_sink_arrivals {corner partition_latency} {
  set arrivals {}
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $all clk] {
    if {![dict exists $corners $corner]} {
      continue
    }
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    dict set arrivals $iterm [expr {1e12 * [dict get $corners $corner]}]
  }
  dict for {master latency} $partition_latency {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      set iterm [$inst findITerm clk]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      dict set arrivals $iterm [expr {[balance_arrival $iterm $corner] + $latency}]
    }
  }
  return $arrivals
}

# Latest balanced sink under each net, into the array named by latest_var;
# returns the net's own value (-1e9 when it has no balanced sink)
proc balance_latest {net arrivals exclude latest_var {depth 0}} {
  upvar #0 $latest_var latest
  set worst -1e9
  if {$depth > 64} {
    error "balance_latest: clock tree deeper than 64 levels at [$net getName]"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[balance_tree_cell $inst] && $iterm eq [balance_cell_input $inst]} {
      set child [balance_cell_output $inst]
      if {$child ne "NULL"} {
        set worst [expr {max($worst, [balance_latest $child $arrivals $exclude $latest_var [expr {$depth + 1}]])}]
      }
      continue
    }
    if {[dict exists $arrivals $iterm] && ![string match $exclude [[$inst getMaster] getName]]} {
      set worst [expr {max($worst, [dict get $arrivals $iterm])}]
    }
  }
  set latest($net) $worst
  return $worst
}

# One pass from the root net down: delay chains ahead of early subtrees.
# Returns the number of buffers inserted.
proc balance_pass {net target stage master prefix latest_var {added 0.0}} {
  upvar #0 $latest_var latest
  set inserted 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![balance_tree_cell $inst] || $iterm ne [balance_cell_input $inst]} {
      # A sink on this net: its own chain when it is early by a stage or more
      if {[dict exists $::balance_arrivals $iterm]
          && ![string match $::balance_exclude_pattern [[$inst getMaster] getName]]} {
        set need [expr {$target - [dict get $::balance_arrivals $iterm] - $added}]
        set count [expr {int(floor($need / $stage))}]
        if {$count > 0} {
          incr ::balance_serial
          insert_delay_chain ${prefix}_$::balance_serial $iterm $count $master
          incr inserted $count
        }
      }
      continue
    }
    set child [balance_cell_output $inst]
    if {$child eq "NULL" || $latest($child) < -1e8} {
      continue
    }
    set need [expr {$target - $latest($child) - $added}]
    set count [expr {int(floor($need / $stage))}]
    set below $added
    if {$count > 0} {
      incr ::balance_serial
      insert_delay_chain ${prefix}_$::balance_serial $iterm $count $master
      incr inserted $count
      set below [expr {$added + $count * $stage}]
    }
    incr inserted [balance_pass $child $target $stage $master $prefix $latest_var $below]
  }
  return $inserted
}

# Registers later than the target by more than a stage sit under a leaf that
# the tree builder put far from its parent (run 7: two registers of each
# partition at 376 ps, the rest by 310, behind a leaf 83 um away): each moves
# to the nearest leaf whose registers are on time. A leaf buffer left with no
# register goes, with its dummy loads. Returns the number of registers moved.
proc balance_late_sinks {arrivals target stage exclude} {
  set latest {}
  set nets {}
  dict for {iterm t} $arrivals {
    set inst [$iterm getInst]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name [[$iterm getNet] getName]
    dict set nets $name [$iterm getNet]
    if {![dict exists $latest $name] || [dict get $latest $name] < $t} {
      dict set latest $name $t
    }
  }
  set leaves {}
  dict for {name t} $latest {
    set net [dict get $nets $name]
    set driver [net_driver $net]
    if {$t <= $target && $driver ne "NULL" && [ungated_clock_net $net]} {
      lassign [$driver getAvgXY] ok x y
      lappend leaves [list $x $y $net]
    }
  }
  set moved 0
  set left {}
  dict for {iterm t} $arrivals {
    set inst [$iterm getInst]
    if {$t <= $target + $stage || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
        || [string match $exclude [[$inst getMaster] getName]] || [llength $leaves] == 0} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set best ""
    set best_d 0
    foreach leaf $leaves {
      lassign $leaf lx ly net
      set d [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $d < $best_d} {
        set best $net
        set best_d $d
      }
    }
    dict set left [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
    $iterm connect $best
    incr moved
  }
  dict for {name net} $left {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength [lsearch -all -inline -not -glob [lmap i $loads {$i getName}] *clkload*]] > 0} {
      continue
    }
    set driver [net_driver $net]
    foreach inst $loads {
      odb::dbInst_destroy $inst
    }
    if {$driver ne "NULL"} {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
  }
  return $moved
}


# Balance the tree under the clock port's net. Writes a short report; returns
# the number of buffers inserted.
#   corner: the corner whose arrivals are balanced (ss)
#   quantile: the target is this quantile of the sinks' arrivals
#   stage: delay assumed for one buffer of the chain (ps), on the high side so
#     that a pass falls short rather than over; later passes fill the rest
#     (BUFx2_ASAP7_75t_R driving one clock buffer: 29 to 31 ps at SS)
#   exclude: masters left out of the target and the subtrees' latest (SRAMs,
#     whose clock is early on purpose)
proc balance_clock_tree {root_net corner quantile stage master partition_latency exclude
                         passes report} {
  set fh [open $report w]
  puts $fh "Clock balancing by delay chains of $master at $corner (quantile $quantile, stage $stage ps)"
  set total 0
  for {set pass 0} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    set arrivals [balance_sink_arrivals $corner $partition_latency]
    set values {}
    dict for {iterm t} $arrivals {
      if {![string match $exclude [[[$iterm getInst] getMaster] getName]]} {
        lappend values $t
      }
    }
    set values [lsort -real $values]
    set n [llength $values]
    if {$n == 0} {
      close $fh
      error "balance_clock_tree: no clock sink with an arrival at $corner"
    }
    # The target is set once, from the tree as the builder left it
    if {$pass == 0} {
      set target [lindex $values [expr {min($n - 1, int($quantile * $n))}]]
      # Eight partition pins are too few to move a quantile over 14,000 sinks,
      # yet each stands for 8,000 registers: the target is at least the
      # latest partition
      dict for {iterm t} $arrivals {
        if {[dict exists $partition_latency [[[$iterm getInst] getMaster] getName]]} {
          set target [expr {max($target, $t)}]
        }
      }
    }
    puts $fh [format "pass %d: %d sinks, min %.1f, 1%% %.1f, median %.1f, 99%% %.1f, max %.1f, target %.1f ps" \
      $pass $n [lindex $values 0] [lindex $values [expr {$n / 100}]] [lindex $values [expr {$n / 2}]] \
      [lindex $values [expr {$n * 99 / 100}]] [lindex $values end] $target]
    if {$pass == $passes} {
      break
    }
    if {$pass == 0} {
      set moved [balance_late_sinks $arrivals $target $stage $exclude]
      puts $fh "  moved $moved late register(s) to the nearest leaf on time"
      if {$moved > 0} {
        estimate_parasitics -placement
        set arrivals [balance_sink_arrivals $corner $partition_latency]
      }
    }
    array unset ::balance_latest_ps
    set ::balance_arrivals $arrivals
    set ::balance_exclude_pattern $exclude
    balance_latest $root_net $arrivals $exclude ::balance_latest_ps
    set inserted [balance_pass $root_net $target $stage $master clkbal ::balance_latest_ps]
    puts $fh "  inserted $inserted buffer(s)"
    incr total $inserted
    if {$inserted == 0} {
      break
    }
  }
  puts $fh "total $total buffer(s)"
  close $fh
  return $total
}

# The tree builder's own latency balancing buffers (delaybuf*): names of the
# instances, for remove_buffers
proc builder_delay_buffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *delaybuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}
