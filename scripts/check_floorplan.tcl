# Floorplan and scan check of a placed database and of the flow's settings,
# against the targets of doc/plan.rst (Floorplan; Scan and clock gates).
# Run from the repository root:
#   SETUP=build/setup/setup.tcl BLOCK=prs_engine ODB=build/prs_engine/3_1_gpl.odb \
#     openroad -no_splash -exit scripts/check_floorplan.tcl
# BLOCK is prs_engine or omuran_prs (which also needs PART_LEF, the partition's
# abstract). FLOW (default flow) is the folder of the block settings. Prints a
# line per check and exits 1 if any check fails.
source $::env(SETUP)
set block_name $::env(BLOCK)
set flow_dir [expr {[info exists ::env(FLOW)] ? $::env(FLOW) : "flow"}]

# Targets of the plan
set target_util 0.54
set util_tolerance 0.01
set max_channel 12.0
set partition_top_layer M6
set top_top_layer M7
set top_grid_layers {M7 M8 M9}

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
if {$block_name eq "omuran_prs"} {
  read_lef $::env(PART_LEF)
}
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set failures 0
proc check {name ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc um {dbu} {
  return [expr {double($dbu) / [$::block getDbUnitsPerMicron]}]
}

# A value of the form 'set NAME VALUE' in a block's settings
proc setting {block_name name} {
  set fh [open $::flow_dir/$block_name/setup.tcl r]
  set text [read $fh]
  close $fh
  if {![regexp -line "^set $name (\\S+)" $text -> value]} {
    error "no setting $name in $::flow_dir/$block_name/setup.tcl"
  }
  return $value
}

proc level {layer_name} {
  return [[$::tech findLayer $layer_name] getRoutingLevel]
}

# Instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
proc by_x {insts} {
  return [lsort -real -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
}
proc of_master {name} {
  return [by_x [lmap m $::macros {expr {[[$m getMaster] getName] eq $name ? $m : [continue]}}]]
}

# Side of a macro that its signal pins face: west, east, south or north
proc pin_side {inst} {
  set box [$inst getBBox]
  set sx 0.0
  set sy 0.0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set sx [expr {$sx + ([$pin xMin] + [$pin xMax]) / 2.0 - ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$pin yMin] + [$pin yMax]) / 2.0 - ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set sx [expr {$sx / [$box getDX]}]
  set sy [expr {$sy / [$box getDY]}]
  if {abs($sx) > abs($sy)} {
    return [expr {$sx < 0 ? "west" : "east"}]
  }
  return [expr {$sy < 0 ? "south" : "north"}]
}

# Edge of the die that a port's pins lie on, or "inside"
proc port_edge {bterm} {
  set die [$::block getDieArea]
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == [$die yMin]} {
        lappend edges south
      } elseif {[$box yMax] == [$die yMax]} {
        lappend edges north
      } elseif {[$box xMin] == [$die xMin]} {
        lappend edges west
      } elseif {[$box xMax] == [$die xMax]} {
        lappend edges east
      } else {
        lappend edges inside
      }
    }
  }
  return [lsort -unique $edges]
}

# Highest routing level of a port's pin shapes
proc port_level {bterm} {
  set top 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set top [expr {max($top, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
  return $top
}

set signal_ports [lmap b [$block getBTerms] {
  expr {[$b getSigType] in {POWER GROUND} ? [continue] : $b}}]
set supply_ports [lmap b [$block getBTerms] {
  expr {[$b getSigType] in {POWER GROUND} ? $b : [continue]}}]

# Macro keep-outs: no row, and no cell once legalized (every cell on the row
# grid), within the flow's halo of a macro; after global placement only the
# rows and the taps are judged
set halo_x [setting $block_name macro_halo_x]
set halo_y [setting $block_name macro_halo_y]
set row_y0 [[[lindex [$block getRows] 0] getBBox] yMin]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
set legal [expr {[llength [lmap c $cells {expr {([lindex [$c getLocation] 1] - $row_y0) % $row_h ? $c : [continue]}}]] == 0}]
set judged [expr {$legal ? $cells : [lmap c $cells {expr {[$c getPlacementStatus] in {FIRM LOCKED COVER} ? $c : [continue]}}]}]
set intruders {}
foreach m $macros {
  set box [$m getBBox]
  set x0 [expr {[$box xMin] - [ord::microns_to_dbu $halo_x]}]
  set y0 [expr {[$box yMin] - [ord::microns_to_dbu $halo_y]}]
  set x1 [expr {[$box xMax] + [ord::microns_to_dbu $halo_x]}]
  set y1 [expr {[$box yMax] + [ord::microns_to_dbu $halo_y]}]
  foreach obj [concat $judged [$block getRows]] {
    set b [$obj getBBox]
    if {[$b xMin] < $x1 && [$b xMax] > $x0 && [$b yMin] < $y1 && [$b yMax] > $y0} {
      lappend intruders "[$obj getName] near [$m getName]"
    }
  }
}
check halos [expr {[llength $intruders] == 0}] \
  "halo $halo_x x $halo_y um around [llength $macros] macros, rows and [expr {$legal ? "all" : "fixed"}] cells judged; intruders: [llength $intruders] [lrange $intruders 0 2]"

# Scan chains: traced back from each scan output through buffers and
# inverters, flop by flop (QN to SI), to a port or a partition pin
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        return [driver [[lindex [lmap i [$inst getITerms] {
          expr {[$i isInputSignal] ? $i : [continue]}}] 0] getNet]]
      }
      return $iterm
    }
  }
  set ports [$net getBTerms]
  return [expr {[llength $ports] ? [lindex $ports 0] : ""}]
}
proc name_of {obj} {
  if {$obj eq ""} {
    return "nothing"
  }
  if {[string match *dbITerm* $obj]} {
    return "[[$obj getInst] getName]/[[$obj getMTerm] getName]"
  }
  return [$obj getName]
}

# Synchroniser first stages: flops of a group not fed by a flop of their group
set first_stages {}
set sync_file [file dirname $::env(ODB)]/sync_regs.txt
if {[file exists $sync_file]} {
  set fh [open $sync_file r]
  foreach line [split [read $fh] "\n"] {
    if {[llength $line] < 2} {
      continue
    }
    set group [lmap n [lrange $line 1 end] {$block findInst "[lindex $line 0]/$n"}]
    foreach inst $group {
      set d [driver [[$inst findITerm D] getNet]]
      if {$d eq "" || [string match *dbBTerm* $d] || [$d getInst] ni $group} {
        lappend first_stages $inst
      }
    }
  }
  close $fh
}

set on_chain {}
set chain_problems {}
if {$block_name eq "prs_engine"} {
  set own_chains {0 1 2 3}
} else {
  set own_chains {32 33 34 35 36 37 38 39}
}
foreach k $own_chains {
  set net [[$block findBTerm "scan_out\[$k\]"] getNet]
  set last ""
  while 1 {
    set d [driver $net]
    if {$d eq "" || [string match *dbBTerm* $d]} {
      break
    }
    set inst [$d getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      break
    }
    if {[dict exists $on_chain $inst]} {
      lappend chain_problems "chain $k meets [$inst getName] twice"
      break
    }
    if {$last eq ""} {
      set last $inst
    }
    dict set on_chain $inst $k
    set net [[$inst findITerm SI] getNet]
  }
  if {[name_of $d] ne "scan_in\[$k\]"} {
    lappend chain_problems "scan_out\[$k\] traces back to [name_of $d]"
  }
  if {$last in $first_stages} {
    lappend chain_problems "chain $k ends on the synchroniser first stage [$last getName]"
  }
}
set flops [lmap c $cells {expr {[string match SDFH* [[$c getMaster] getName]] ? $c : [continue]}}]
set off_chain [llength [lmap f $flops {expr {[dict exists $on_chain $f] ? [continue] : $f}}]]
# Chains 4p to 4p+3 of the top pass through u_eng<p>
set links 0
foreach m [of_master prs_engine] {
  regexp {(\d+)$} [$m getName] -> p
  for {set j 0} {$j < 4} {incr j} {
    set k [expr {4 * $p + $j}]
    set in [driver [[$m findITerm "scan_in\[$j\]"] getNet]]
    set out [driver [[$block findBTerm "scan_out\[$k\]"] getNet]]
    if {[name_of $in] ne "scan_in\[$k\]" || [name_of $out] ne "[$m getName]/scan_out\[$j\]"} {
      lappend chain_problems "chain $k does not pass [$m getName] pins $j"
    }
    incr links
  }
}
check scan_chains [expr {[llength $chain_problems] == 0 && $off_chain == 0}] \
  "[llength $own_chains] own chains and $links through partitions; [llength $flops] scan flops, $off_chain on no chain; [lrange $chain_problems 0 3]"

# Scan enable: every flop's and clock gate's SE pin is driven from the scan_en port
set loose {}
foreach c $cells {
  set se [$c findITerm SE]
  if {$se ne "NULL" && [name_of [driver [$se getNet]]] ne "scan_en"} {
    lappend loose [$c getName]
  }
}
check scan_enable [expr {[llength $loose] == 0}] \
  "SE pins not driven from the scan_en port: [llength $loose] [lrange $loose 0 2]"

if {$block_name eq "prs_engine"} {
  # Utilization: standard-cell area of the scan netlist over the core less the
  # macros and their halos
  set prop [odb::dbDoubleProperty_find $block scan_netlist_area]
  set core [$block getCoreArea]
  set free [expr {[um [$core dx]] * [um [$core dy]]}]
  foreach m $macros {
    set box [$m getBBox]
    set free [expr {$free - ([um [$box getDX]] + 2 * $halo_x) * ([um [$box getDY]] + 2 * $halo_y)}]
  }
  set setting_util [setting prs_engine utilization]
  if {$prop eq "NULL"} {
    check utilization 0 "the database holds no scan_netlist_area"
  } else {
    set util [expr {[$prop getValue] / $free}]
    check utilization [expr {abs($util - $target_util) <= $util_tolerance && $setting_util == $target_util}] \
      [format "scan netlist %.1f um2 / (core less macros and halos) %.1f um2 = %.1f%% (target %.0f%% +- %.0f, setting %s)" \
        [$prop getValue] $free [expr {100 * $util}] [expr {100 * $target_util}] [expr {100 * $util_tolerance}] $setting_util]
  }

  # Pins: every signal pin on the south edge, which faces the spine
  set off [lmap b $signal_ports {expr {[port_edge $b] eq "south" ? [continue] : [$b getName]}}]
  check pin_sides [expr {[llength $off] == 0}] \
    "[llength $signal_ports] signal pins, on the south edge but [llength $off] [lrange $off 0 4]"

  # Macros: banks in two facing pairs along the north edge; header SRAMs with pins inward
  set banks [of_master fakeram_256x64]
  set stores [of_master fakeram7_64x256]
  set sides [lmap m [concat $banks $stores] {pin_side $m}]
  set north [expr {[[$block getCoreArea] yMax] - [ord::microns_to_dbu 1.0]}]
  set at_north [llength [lmap m $banks {expr {[[$m getBBox] yMax] >= $north ? $m : [continue]}}]]
  check macro_orientation [expr {$sides eq {east west east west east west} && $at_north == 4}] \
    "pin sides west to east: banks [lrange $sides 0 3] (pairs face each other), header SRAMs [lrange $sides 4 5] (inward); banks at the north edge: $at_north of 4"

  # Layers: signals up to M6, supply pins on M6
  set top_signal [lindex $signal_layers(prs_engine) end]
  set top_clock [lindex $clock_layers(prs_engine) end]
  set top_power [lindex $power_layers(prs_engine) end]
  set high [lmap b $signal_ports {expr {[port_level $b] > [level $partition_top_layer] ? [$b getName] : [continue]}}]
  set supply [lsort -unique [lmap b $supply_ports {port_level $b}]]
  check layers [expr {$top_signal eq $partition_top_layer && [level $top_clock] <= [level $partition_top_layer]
      && $top_power eq $partition_top_layer && [llength $high] == 0 && $supply eq [level $partition_top_layer]}] \
    "set-up: signals to $top_signal, clock to $top_clock, power to $top_power; pins above $partition_top_layer: [llength $high]; supply pins on level(s) $supply"

  # The top's settings, which follow from this partition
  set channel [setting omuran_prs channel]
  set top_signal [lindex $signal_layers(omuran_prs) end]
  set grid [lrange $power_layers(omuran_prs) end-2 end]
  check top_settings [expr {$channel <= $max_channel && $top_signal eq $top_top_layer && $grid eq $top_grid_layers}] \
    "channel $channel um (at most $max_channel); top signals to $top_signal; grid [join $grid {, }]"
} else {
  # Pins: header link west, vector link east; chain pins of a partition beside it
  set wrong {}
  foreach b $signal_ports {
    set name [$b getName]
    if {[string match hdr_* $name] && [port_edge $b] ne "west"} {
      lappend wrong $name
    }
    if {[string match vec_* $name] && [port_edge $b] ne "east"} {
      lappend wrong $name
    }
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> kind k] && $k < 32} {
      if {[port_edge $b] ne [expr {$k < 16 ? "north" : "south"}]} {
        lappend wrong $name
      }
    }
  }
  check pin_sides [expr {[llength $wrong] == 0}] \
    "hdr_* west, vec_* east, partition chain pins beside their partition; wrong: [llength $wrong] [lrange $wrong 0 4]"

  # Partitions: north row R0, south row MX, pins facing the spine
  set parts [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [of_master prs_engine]]
  set faces [lmap m $parts {list [$m getOrient] [pin_side $m]}]
  set expected [concat [lrepeat 4 {R0 south}] [lrepeat 4 {MX north}]]
  check macro_orientation [expr {$faces eq $expected}] "u_eng0..7 orientation and pin side: $faces"

  # Channels between partition columns
  set gaps {}
  foreach row [list [lrange $parts 0 3] [lrange $parts 4 7]] {
    set row [by_x $row]
    for {set c 0} {$c < 3} {incr c} {
      lappend gaps [format %.3f [um [expr {[[[lindex $row [expr {$c + 1}]] getBBox] xMin] - [[[lindex $row $c] getBBox] xMax]}]]]
    }
  }
  set wide [lmap g $gaps {expr {$g > $max_channel || $g < 0 ? $g : [continue]}}]
  check channels [expr {[llength $wide] == 0}] "gaps between columns (um): $gaps; at most $max_channel"

  # Layers: signals up to M7; grid on M7 to M9 with supply pins on M9
  set high [lmap b $signal_ports {expr {[port_level $b] > [level $top_top_layer] ? [$b getName] : [continue]}}]
  set grid {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia]} {
            lappend grid [[$wire getTechLayer] getName]
          }
        }
      }
    }
  }
  set grid [lsort -unique $grid]
  set supply [lsort -unique [lmap b $supply_ports {port_level $b}]]
  check layers [expr {[llength $high] == 0 && [lindex $signal_layers(omuran_prs) end] eq $top_top_layer
      && [llength [lmap l $top_grid_layers {expr {$l in $grid ? [continue] : $l}}]] == 0
      && $supply eq [level [lindex $top_grid_layers end]]}] \
    "pins above $top_top_layer: [llength $high]; set-up signals to [lindex $signal_layers(omuran_prs) end]; grid layers [join $grid {, }]; supply pins on level(s) $supply"
}

puts "check_floorplan $block_name: $failures check(s) failed"
exit [expr {$failures > 0}]
