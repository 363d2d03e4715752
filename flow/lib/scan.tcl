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
