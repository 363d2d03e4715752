# Scan insertion: flops swapped for scan flops by odb after the floorplan;
# chains stitched by placement after global placement. SDFH has QN only, so
# chains invert.

# Netlist edits after the timer is up go through the timer's network, so that
# its graph follows (odb edits alone leave it stale).
proc sta_inst {inst} {
  return [sta::find_instance [$inst getName]]
}

proc sta_port {name} {
  set ports [get_ports -quiet $name]
  if {[llength $ports] != 1} {
    error "scan: port $name not found"
  }
  return [lindex $ports 0]
}

# Net of a port, made when the port has none
proc port_net {name} {
  set port [sta_port $name]
  set net [net_of_port $name]
  if {$net eq "NULL"} {
    set net [sta::make_net_cmd $name [sta::top_instance]]
    sta::connect_pin_cmd [sta::top_instance] $port $net
  }
  return $net
}

# Timer net of a port, or NULL (the timer gives a top port's pin no net, so
# the database is asked)
proc net_of_port {name} {
  set dbnet [[[ord::get_db_block] findBTerm $name] getNet]
  if {$dbnet eq "NULL"} {
    return NULL
  }
  return [sta::find_net [$dbnet getName]]
}

# Connect a pin of an instance (odb) to a net (timer object), moving it off its old net
proc connect_to {inst pin_name net} {
  set sinst [sta_inst $inst]
  set pin [$sinst find_pin $pin_name]
  if {$pin ne "NULL" && [$pin net] ne "NULL"} {
    if {[$pin net] eq $net} {
      return
    }
    sta::disconnect_pin_cmd $pin
  }
  sta::connect_pin_cmd $sinst [[$sinst cell] find_port $pin_name] $net
}

# Net on a pin of an instance, made when the pin has none
proc pin_net {inst pin_name} {
  set pin [[sta_inst $inst] find_pin $pin_name]
  set net [$pin net]
  if {$net eq "NULL"} {
    set net [sta::make_net_cmd "[$inst getName]_$pin_name" [sta::top_instance]]
    connect_to $inst $pin_name $net
  }
  return $net
}

# Every plain flop becomes its scan twin (same drive, same name); SE on the
# scan_en port. The masters differ in pins, so each flop is made anew.
proc scan_replace {scan_en_port} {
  global scan_map
  set db [ord::get_db]
  set block [ord::get_db_block]
  set bterm [$block findBTerm $scan_en_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan: port $scan_en_port has no net"
  }
  set se_net [$bterm getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_map $master_name]} {
      continue
    }
    set scan_master [$db findMaster [dict get $scan_map $master_name]]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $se_net
    incr swapped
  }
  puts "scan: $swapped flops replaced by scan flops"
  return $swapped
}

# An instance by name, with or without escaped brackets
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# A scan flop of any drive (sizing may have changed it since the swap)
proc scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# The member of flops that feeds a net, through at most three gates, or ""
proc feeding_flop {net flops} {
  set nets [list $net]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach n $nets {
      if {$n eq "NULL"} {
        continue
      }
      foreach iterm [$n getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {$inst in $flops} {
          return $inst
        }
        if {[scan_flop $inst]} {
          continue
        }
        foreach in [$inst getITerms] {
          if {[$in isInputSignal]} {
            lappend next [$in getNet]
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

# Synchroniser groups from synthesis (lines: instance-prefix flop...), each
# ordered first stage to last by connectivity
proc sync_groups {sync_file} {
  set block [ord::get_db_block]
  set groups {}
  if {![file exists $sync_file]} {
    return $groups
  }
  set fh [open $sync_file r]
  foreach line [split [read $fh] "\n"] {
    if {[llength $line] < 2} {
      continue
    }
    set prefix [lindex $line 0]
    set flops {}
    foreach name [lrange $line 1 end] {
      set inst [find_inst $prefix/$name]
      if {$inst eq "NULL"} {
        error "scan: synchroniser flop $prefix/$name not found"
      }
      lappend flops $inst
    }
    # first stage: not fed by another flop of its group
    set order {}
    foreach inst $flops {
      if {[feeding_flop [[$inst findITerm D] getNet] $flops] eq ""} {
        lappend order $inst
        break
      }
    }
    while {[llength $order] < [llength $flops]} {
      set next ""
      foreach inst $flops {
        if {$inst ni $order && [feeding_flop [[$inst findITerm D] getNet] $flops] eq [lindex $order end]} {
          set next $inst
        }
      }
      if {$next eq ""} {
        error "scan: synchroniser $prefix has no stage order"
      }
      lappend order $next
    }
    lappend groups $order
  }
  close $fh
  return $groups
}

# Order of one chain: up the west half, down the east half, in bands with
# alternating direction, so that both ends are at the south edge
proc chain_order {units} {
  set band [dbu 5.0]
  set xs [lsort -integer [lmap u $units {lindex $u 0}]]
  set mid [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach u $units {
    lassign $u x y
    set b [expr {$y / $band}]
    if {$x < $mid} {
      set key [expr {$b % 2 ? -$x : $x}]
      lappend west [list $b $key $u]
    } else {
      set key [expr {$b % 2 ? $x : -$x}]
      lappend east [list [expr {-$b}] $key $u]
    }
  }
  set order {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer $west]] {
    lappend order [lindex $item 2]
  }
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer $east]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# Order of one chain from west to east, in 5 um columns with alternating
# direction: for chains whose inputs are on the west edge and outputs on the east
proc chain_order_west_east {units} {
  set column [dbu 5.0]
  set items {}
  foreach u $units {
    lassign $u x y
    set c [expr {$x / $column}]
    lappend items [list $c [expr {$c % 2 ? -$y : $y}] $u]
  }
  set order {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer $items]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# Move an output port onto a net; a tie cell left without loads goes too
proc drive_port {port_name net} {
  set port [sta_port $port_name]
  set pin [sta::get_port_pin $port]
  set old [net_of_port $port_name]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    sta::disconnect_pin_cmd $pin
    set loads 0
    set drivers {}
    set iter [$old connected_pin_iterator]
    while {[$iter has_next]} {
      set p [$iter next]
      if {[$p is_driver]} {
        lappend drivers [$p instance]
      } else {
        incr loads
      }
    }
    $iter finish
    if {$loads == 0} {
      foreach inst $drivers {
        if {[string match TIE* [[$inst cell] name]]} {
          sta::delete_instance_cmd $inst
        }
      }
      sta::delete_net_cmd $old
    }
  }
  sta::connect_pin_cmd [sta::top_instance] $port $net
}

# Stitch the placed scan flops of this level into chains.
# in_ports/out_ports: port names of the chains, in order. layout: south (ports
# on the south edge: chains side by side, each up and down again) or west_east
# (inputs west, outputs east: chains one above the other, each west to east).
proc scan_stitch {in_ports out_ports layout sync_file report} {
  set block [ord::get_db_block]
  set in_group {}
  set first_stages {}
  set units {}
  set groups [sync_groups $sync_file]
  foreach group $groups {
    lassign [[lindex $group 0] getLocation] x y
    lappend units [list $x $y $group]
    lappend first_stages [lindex $group 0]
    foreach inst $group {
      dict set in_group $inst 1
    }
  }
  foreach inst [$block getInsts] {
    if {[scan_flop $inst] && ![dict exists $in_group $inst]} {
      lassign [$inst getLocation] x y
      lappend units [list $x $y [list $inst]]
    }
  }
  set flops 0
  foreach u $units {
    incr flops [llength [lindex $u 2]]
  }
  # split into chains of about equal flop count: by x for south, by y for west_east
  set units [lsort -integer -index [expr {$layout eq "south" ? 0 : 1}] $units]
  set n [llength $in_ports]
  set chains {}
  set current {}
  set count 0
  set k 1
  foreach u $units {
    lappend current $u
    incr count [llength [lindex $u 2]]
    if {$k < $n && $count >= $k * $flops / double($n)} {
      lappend chains $current
      set current {}
      incr k
    }
  }
  lappend chains $current
  while {[llength $chains] < $n} {
    lappend chains {}
  }

  # chains in the order of their input pins along the edge: by x (south) or y
  set pairs {}
  foreach in_port $in_ports out_port $out_ports {
    set box [[lindex [[$block findBTerm $in_port] getBPins] 0] getBBox]
    lappend pairs [list [expr {$layout eq "south" ? [$box xMin] : [$box yMin]}] $in_port $out_port]
  }
  set pairs [lsort -integer -index 0 $pairs]

  set fh [open $report w]
  puts $fh "Scan chains: $flops flops, $n chains"
  foreach chain $chains pair $pairs {
    lassign $pair pin_position in_port out_port
    set prev [port_net $in_port]
    set length 0
    set last ""
    set ordered [expr {$layout eq "south" ? [chain_order $chain] : [chain_order_west_east $chain]}]
    foreach u $ordered {
      foreach inst [lindex $u 2] {
        connect_to $inst SI $prev
        set prev [pin_net $inst QN]
        set last $inst
        incr length
      }
    }
    drive_port $out_port $prev
    if {$last in $first_stages} {
      error "scan: chain $out_port ends on the synchroniser first stage [$last getName]"
    }
    set end [expr {$last eq "" ? "$in_port (empty chain)" : [$last getName]}]
    puts $fh [format "  %-14s -> %-14s %5d flops, last %s" $in_port $out_port $length $end]
  }
  puts $fh "Synchronisers: [llength $groups], each stitched first stage to last, none at a chain's end"
  foreach group $groups {
    puts $fh "  [join [lmap inst $group {$inst getName}] { -> }]"
  }
  close $fh
  puts "scan: stitched $flops flops into $n chains"
}

# Pass-through chains of hardened partitions: partition scan ports joined to
# the level's ports. links: {instance {pin port ...} ...}
proc scan_connect_partitions {links} {
  set block [ord::get_db_block]
  foreach {inst_name pins} $links {
    set inst [find_inst $inst_name]
    foreach {pin port} $pins {
      if {[[$inst findITerm $pin] isInputSignal]} {
        connect_to $inst $pin [port_net $port]
      } else {
        drive_port $port [pin_net $inst $pin]
      }
    }
  }
}

# The buffers that buffer_ports put on the partitions' scan ports go to the
# partition pin they serve: those die pins lie beside a partition, with no rows
# near. links: as for scan_connect_partitions
proc scan_port_buffers_to_partitions {links} {
  set block [ord::get_db_block]
  foreach {inst_name pins} $links {
    set part [find_inst $inst_name]
    foreach {pin port} $pins {
      if {$pin eq "scan_en"} {
        continue
      }
      set box [[$part findITerm $pin] getBBox]
      foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[$iterm getInst] ne $part} {
          [$iterm getInst] setLocation [$box xMin] [$box yMin]
        }
      }
    }
  }
}

# Trace each chain back from its scan_out port, through buffers and
# inverters, flop by flop (QN to SI), to a port. Returns lines for a report.
proc scan_trace {in_ports out_ports} {
  set block [ord::get_db_block]
  set lines {}
  foreach in_port $in_ports out_port $out_ports {
    set net [[$block findBTerm $out_port] getNet]
    set flops 0
    set inversions 0
    set end "?"
    for {set guard 0} {$guard < 100000} {incr guard} {
      if {$net eq "NULL"} {
        set end "an unconnected net"
        break
      }
      set ports [lmap b [$net getBTerms] {$b getName}]
      if {[lsearch -exact $ports $in_port] >= 0} {
        set end $in_port
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        set end "port [join $ports]"
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[scan_flop $inst]} {
        incr flops
        incr inversions
        set net [[$inst findITerm SI] getNet]
      } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
        if {[string match INV* $master]} {
          incr inversions
        }
        set net [[$inst findITerm A] getNet]
      } elseif {[$master isBlock]} {
        set end "block [$inst getName]"
        break
      } else {
        set end "cell [$inst getName] ($master)"
        break
      }
    }
    lappend lines [format "  %-14s <- %-14s %5d flops, %s inversions, from %s" $out_port $in_port \
      $flops [expr {$inversions % 2 ? "odd" : "even"}] $end]
  }
  return $lines
}

# Re-stitching after the clock tree: each chain's flops in clock leaf order
# (the leaf of a flop is the net on its CLK pin; behind a clock gate, the
# gate's output net or the leaf of the tree below it).

# A chain traced back from its scan output port, as a dict:
#   in_port   the scan input port reached ("" when the trace stopped)
#   stop      what stopped the trace ("" when it reached in_port)
#   flops     scan flops, scan input first
#   hops      buffers and inverters between consecutive flops, one list a hop
#   tail      load on the last flop's QN path toward the port: {iterm ITerm}
#             or {bterm port}
proc scan_chain_of {out_port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $out_port] getNet]
  set load [list bterm $out_port]
  set tail $load
  set flops {}
  set hops {}
  set cells {}
  set seen {}
  set in_port ""
  set stop ""
  for {set guard 0} {$guard < 100000} {incr guard} {
    if {$net eq "NULL"} {
      set stop "an unconnected net"
      break
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set in_port [$bterm getName]
      }
    }
    if {$in_port ne ""} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set stop "net [$net getName] without a driver"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[scan_flop $inst] && [[$driver getMTerm] getName] eq "QN"} {
      if {[dict exists $seen $inst]} {
        set stop "a loop at [$inst getName]"
        break
      }
      dict set seen $inst 1
      if {[llength $flops] == 0} {
        set tail $load
      } else {
        lappend hops $cells
      }
      set cells {}
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      lappend cells $inst
      set load [list iterm [$inst findITerm A]]
      set net [[$inst findITerm A] getNet]
    } elseif {[[$inst getMaster] isBlock]} {
      set stop "block [$inst getName]"
      break
    } else {
      set stop "cell [$inst getName] ($master)"
      break
    }
  }
  if {$in_port eq "" && $stop eq ""} {
    set stop "no port after $guard cells"
  }
  return [dict create in_port $in_port stop $stop flops [lreverse $flops] \
    hops [lreverse $hops] tail $tail]
}

# Location of an ITerm (dbu)
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return [list $x $y]
}

# Location of the driver of a net: an output pin, else an input port's pin
proc net_source_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [iterm_xy $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {0 0}
}

# Location of a chain's tail load
proc tail_xy {tail} {
  lassign $tail kind object
  if {$kind eq "iterm"} {
    return [iterm_xy $object]
  }
  set box [[lindex [[[ord::get_db_block] findBTerm $object] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf of a flop: the net on its clock pin
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Hops of a flop order between flops on different leaves, the hop wire
# (um, QN to SI, Manhattan) between flops and at both ends, the longest hop
proc scan_hop_figures {flops head_xy tail_xy} {
  set cross 0
  set wire 0
  set longest 0
  lassign $head_xy px py
  set leaf ""
  foreach inst $flops {
    lassign [iterm_xy [$inst findITerm SI]] x y
    set hop [expr {abs($x - $px) + abs($y - $py)}]
    incr wire $hop
    set longest [expr {max($longest, $hop)}]
    set this [clock_leaf $inst]
    if {$leaf ne "" && $this ne $leaf} {
      incr cross
    }
    set leaf $this
    lassign [iterm_xy [$inst findITerm QN]] px py
  }
  lassign $tail_xy x y
  set hop [expr {abs($x - $px) + abs($y - $py)}]
  incr wire $hop
  set longest [expr {max($longest, $hop)}]
  return [list $cross [um $wire] [um $longest]]
}

# Order of points {x y} for a short path from point from to point to: the
# given order improved by segment reversals (2-opt); returns their indices
proc short_path {points from to} {
  set n [llength $points]
  set path [list $from {*}$points $to]
  set index -1
  for {set i 0} {$i < $n} {incr i} {
    lappend index $i
  }
  lappend index -1
  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set i 1} {$i < $n} {incr i} {
      lassign [lindex $path [expr {$i - 1}]] ax ay
      lassign [lindex $path $i] bx by
      for {set j [expr {$i + 1}]} {$j <= $n} {incr j} {
        lassign [lindex $path $j] cx cy
        lassign [lindex $path [expr {$j + 1}]] dx dy
        if {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy) <
            abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set index [lreplace $index $i $j {*}[lreverse [lrange $index $i $j]]]
          lassign [lindex $path $i] bx by
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return [lrange $index 1 end-1]
}

# New order of a chain's units (a unit: one flop, or a synchroniser's flops
# first stage to last). Leaves are visited in the order of the mean position
# of their units on the existing route, improved for a short path between
# their centres from head to tail; within a leaf, nearest unit next from the
# previous unit, improved for a short path toward the next leaf.
proc leaf_order {units head_xy tail_xy} {
  set leaves {}
  set index 0
  foreach u $units {
    dict lappend leaves [clock_leaf [lindex $u 0]] [list $index $u [iterm_xy [[lindex $u 0] findITerm SI]]]
    incr index
  }
  set ranked {}
  dict for {leaf items} $leaves {
    set sum 0
    set sx 0
    set sy 0
    foreach item $items {
      lassign $item i u xy
      incr sum $i
      incr sx [lindex $xy 0]
      incr sy [lindex $xy 1]
    }
    set k [llength $items]
    lappend ranked [list [expr {double($sum) / $k}] [list [expr {$sx / $k}] [expr {$sy / $k}]] $items]
  }
  set ranked [lsort -real -index 0 $ranked]
  set ranked [lmap i [short_path [lmap r $ranked {lindex $r 1}] $head_xy $tail_xy] {lindex $ranked $i}]
  set order {}
  set position $head_xy
  set k 0
  foreach leaf $ranked {
    incr k
    set next [expr {$k < [llength $ranked] ? [lindex $ranked $k 1] : $tail_xy}]
    set left [lindex $leaf 2]
    set path {}
    lassign $position px py
    while {[llength $left] > 0} {
      set best 0
      set best_d -1
      set i 0
      foreach item $left {
        lassign [lindex $item 2] x y
        set d [expr {abs($x - $px) + abs($y - $py)}]
        if {$best_d < 0 || $d < $best_d} {
          set best $i
          set best_d $d
        }
        incr i
      }
      lappend path [lindex $left $best]
      lassign [lindex $left $best 2] px py
      set left [lreplace $left $best $best]
    }
    foreach i [short_path [lmap item $path {lindex $item 2}] $position $next] {
      lappend order [lindex $path $i 1]
    }
    set position [iterm_xy [[lindex $order end end] findITerm QN]]
  }
  return $order
}

# Chains traced from the output ports: out_port -> {in_port, flop names sorted}
proc scan_chain_signature {out_ports} {
  set signature {}
  foreach out_port $out_ports {
    set chain [scan_chain_of $out_port]
    set names [lsort [lmap inst [dict get $chain flops] {$inst getName}]]
    dict set signature $out_port [list [dict get $chain in_port] [dict get $chain stop] $names]
  }
  return $signature
}

# Each chain must run from the same input port through the same flops, and
# none may end on a synchroniser's first stage; an error lists what differs
proc scan_chain_check {expected first_stages} {
  set problems {}
  dict for {out_port want} $expected {
    lassign $want in_port stop names
    set chain [scan_chain_of $out_port]
    set got [lsort [lmap inst [dict get $chain flops] {$inst getName}]]
    if {[dict get $chain in_port] ne $in_port || [dict get $chain stop] ne $stop} {
      lappend problems "$out_port: from [dict get $chain in_port][dict get $chain stop],\
        was $in_port$stop"
    }
    if {[llength $got] != [llength $names]} {
      lappend problems "$out_port: [llength $got] flops, was [llength $names]"
    } elseif {$got ne $names} {
      lappend problems "$out_port: other flops than before"
    }
    set last [lindex [dict get $chain flops] end]
    if {$last ne "" && $last in $first_stages} {
      lappend problems "$out_port: ends on the synchroniser first stage [$last getName]"
    }
  }
  if {[llength $problems] > 0} {
    error "scan: the re-stitched chains fail their check:\n  [join $problems "\n  "]"
  }
}

# Re-stitch every chain of this level's own registers in clock leaf order,
# after the clock tree. A chain keeps its ports, its flops (so its length),
# its port buffers, its synchronisers stitched first stage to last and no
# chain end on a first stage. Chains through hardened partitions (traced to
# a block) and chains with an inverter between flops are left as they are.
# Hop buffers left without a load go. out_pattern: scan output ports (glob).
proc scan_reorder_by_leaf {out_pattern sync_file report} {
  set block [ord::get_db_block]
  set groups [sync_groups $sync_file]
  set first_stages {}
  set group_of {}
  foreach group $groups {
    lappend first_stages [lindex $group 0]
    foreach inst $group {
      dict set group_of $inst $group
    }
  }
  set out_ports {}
  foreach bterm [$block getBTerms] {
    if {[string match $out_pattern [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
      lappend out_ports [$bterm getName]
    }
  }
  set out_ports [lsort -dictionary $out_ports]
  set expected [scan_chain_signature $out_ports]

  set fh [open $report w]
  puts $fh "Scan chains re-stitched by clock leaf after the clock tree"
  puts $fh "cross: hops between flops on different leaf nets; wire: hop wire QN to SI, ports"
  puts $fh "included, and longest hop (um, Manhattan between pins)"
  puts $fh [format "  %-26s %6s %6s %7s %7s %9s %9s %7s %7s" chain flops leaves cross "" wire "" longest ""]
  puts $fh [format "  %-26s %6s %6s %7s %7s %9s %9s %7s %7s" "" "" "" before after before after before after]
  set totals {0 0 0 0 0 0.0 0.0}
  set longest {0.0 0.0}
  set left_alone {}
  set removed 0
  foreach out_port $out_ports {
    set chain [scan_chain_of $out_port]
    set flops [dict get $chain flops]
    set in_port [dict get $chain in_port]
    if {[dict get $chain stop] ne ""} {
      lappend left_alone "$out_port: traced to [dict get $chain stop]"
      continue
    }
    if {[llength $flops] == 0} {
      lappend left_alone "$out_port: no flops"
      continue
    }
    if {[llength [lsearch -all -regexp [lmap inst [concat {*}[dict get $chain hops]] \
        {[$inst getMaster] getName}] {^INV}]] > 0} {
      lappend left_alone "$out_port: an inverter between flops"
      continue
    }
    set head [[[sta_inst [lindex $flops 0]] find_pin SI] net]
    set head_xy [net_source_xy [[[lindex $flops 0] findITerm SI] getNet]]
    set tail [dict get $chain tail]
    set tail_xy [tail_xy $tail]
    lassign [scan_hop_figures $flops $head_xy $tail_xy] cross_before wire_before longest_before

    # Units in the existing order; a synchroniser only when wholly on this chain
    set units {}
    set done {}
    foreach inst $flops {
      if {[dict exists $done $inst]} {
        continue
      }
      set unit [list $inst]
      if {[dict exists $group_of $inst]} {
        set group [dict get $group_of $inst]
        set whole 1
        foreach g $group {
          if {$g ni $flops} {
            set whole 0
          }
        }
        if {$whole} {
          set unit $group
        }
      }
      foreach u $unit {
        dict set done $u 1
      }
      lappend units $unit
    }
    set order [leaf_order $units $head_xy $tail_xy]
    # A synchroniser's first stage at the end changes places with the unit before it
    if {[lindex $order end end] in $first_stages && [llength $order] > 1} {
      set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
    }
    set new_flops [concat {*}$order]

    set prev $head
    foreach inst $new_flops {
      connect_to $inst SI $prev
      set prev [pin_net $inst QN]
    }
    lassign $tail kind object
    if {$kind eq "iterm"} {
      connect_to [$object getInst] [[$object getMTerm] getName] $prev
    } else {
      drive_port $object $prev
    }
    # Buffers of the old hops (listed from the SI side) once they drive nothing
    foreach inst [concat {*}[dict get $chain hops]] {
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set sta_net [[[sta_inst $inst] find_pin Y] net]
        sta::delete_instance_cmd [sta_inst $inst]
        sta::delete_net_cmd $sta_net
        incr removed
      }
    }
    lassign [scan_hop_figures $new_flops $head_xy $tail_xy] cross_after wire_after longest_after
    set leaves [llength [lsort -unique [lmap inst $flops {clock_leaf $inst}]]]
    puts $fh [format "  %-26s %6d %6d %7d %7d %9.1f %9.1f %7.1f %7.1f" "$in_port -> $out_port" \
      [llength $flops] $leaves $cross_before $cross_after $wire_before $wire_after \
      $longest_before $longest_after]
    set totals [lmap t $totals v [list 1 [llength $flops] $leaves $cross_before $cross_after \
      $wire_before $wire_after] {expr {$t + $v}}]
    set longest [lmap t $longest v [list $longest_before $longest_after] {expr {max($t, $v)}}]
  }
  lassign $totals chains flops leaves cross_before cross_after wire_before wire_after
  puts $fh [format "  %-26s %6d %6d %7d %7d %9.1f %9.1f %7.1f %7.1f" "total, $chains chains" \
    $flops $leaves $cross_before $cross_after $wire_before $wire_after {*}$longest]
  puts $fh "Hop buffers removed: $removed"
  puts $fh "Left as they are: [llength $left_alone]"
  foreach line $left_alone {
    puts $fh "  $line"
  }
  close $fh
  scan_chain_check $expected $first_stages
  puts "scan: $chains chains re-stitched by clock leaf, hops across leaves $cross_before -> $cross_after"
}
