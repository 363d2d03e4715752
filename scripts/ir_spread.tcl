# Static IR drop of the top with each partition's current spread over its
# supply pins. The sign-off analysis ties a hardened block's whole current to
# one node at the centre of each of its pin shapes; the partition's pins are
# M6 straps across its whole width, so its current then enters the top grid at
# its centre line. Here each pin shape is cut into pieces of SPLIT_UM, which
# gives the block a terminal every SPLIT_UM along each strap. SPLIT_UM=0 keeps
# the shapes whole, as the sign-off does, to compare the two.
#
# Environment: SETUP, ODB (the top's final database), PART_LEF, TSV (the
# sign-off's power/instances.tsv of the top), PART_MW (the partition's own
# power, mW), SOURCES (signoff/omuran_prs_power.toml), NET (VDD or VSS),
# SPLIT_UM, LIMIT_PCT, OUT_DIR. The last line is IR_SPREAD PASS or
# IR_SPREAD FAIL (reason), with exit 1.
set status [catch {
  source $::env(SETUP)
  set net_name $::env(NET)
  set supply 0.7
  set split_um $::env(SPLIT_UM)
  set limit_pct $::env(LIMIT_PCT)
  set out_dir $::env(OUT_DIR)
  file mkdir $out_dir
  foreach path [list $::env(ODB) $::env(PART_LEF) $::env(TSV) $::env(SOURCES)] {
    if {![file exists $path]} {
      error "no file $path"
    }
  }

  # Database
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
  }
  read_lef $::env(PART_LEF)
  read_db $::env(ODB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # Sheet and cut resistances: the kit's; M8, M9 and their cuts have none in
  # the kit and take M7's and V6's, as the sign-off analysis does
  foreach {layer like} {M8 M7 M9 M7 V7 V6 V8 V6} {
    set target [$tech findLayer $layer]
    if {$target ne "NULL" && [$target getResistance] == 0} {
      $target setResistance [[$tech findLayer $like] getResistance]
    }
  }

  # Instance powers: the top's cells from the sign-off's power run, each
  # partition at its own run's power
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0
  set watts {}
  set fh [open $::env(TSV) r]
  gets $fh header
  if {[lindex [split $header "\t"] 5] ne "total_w"} {
    error "unexpected header in $::env(TSV): $header"
  }
  while {[gets $fh line] >= 0} {
    set fields [split $line "\t"]
    dict set watts [lindex $fields 0] [lindex $fields 5]
  }
  close $fh
  set part_w [expr {$::env(PART_MW) / 1000.0}]
  set total 0.0
  set parts 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq "prs_engine"} {
      set power $part_w
      incr parts
    } elseif {[dict exists $watts $name]} {
      set power [dict get $watts $name]
    } else {
      continue
    }
    psm::set_inst_power $inst [sta::cmd_scene] $power
    set total [expr {$total + $power}]
  }
  if {$parts != 8} {
    error "expected 8 partitions, found $parts"
  }
  puts [format "power: %.2f mW, of which partitions %.2f mW" [expr {1000 * $total}] [expr {8000 * $part_w}]]

  # Partition supply pins cut into pieces (in memory only)
  if {$split_um > 0} {
    set master [[ord::get_db] findMaster prs_engine]
    set piece [expr {round($split_um * [$block getDbUnitsPerMicron])}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      set pieces 0
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        set mpin [odb::dbMPin_create $mterm]
        for {set x $x0} {$x < $x1} {incr x $piece} {
          odb::dbBox_create $mpin $layer $x $y0 [expr {min($x + $piece, $x1)}] $y1
          incr pieces
        }
      }
      puts "[$mterm getName]: [llength $boxes] pin shapes cut into $pieces pieces"
    }
  }

  # Sources: the bump points of the sign-off configuration on this net
  set fh [open $::env(SOURCES) r]
  set text [read $fh]
  close $fh
  set start [string first "sources.$net_name = \[" $text]
  if {$start < 0} {
    error "no sources.$net_name in $::env(SOURCES)"
  }
  set body [string range $text $start [string first "\n\]" $text $start]]
  set vsrc $out_dir/$net_name.vsrc
  set fh [open $vsrc w]
  set points 0
  foreach {all layer x y} [regexp -all -inline {\["(M\d)", ([0-9.]+), ([0-9.]+)\]} $body] {
    puts $fh [format "%.3f,%.3f,1.6,%s" $x $y [expr {$net_name eq "VDD" ? $supply : 0}]]
    incr points
  }
  close $fh
  if {$points == 0} {
    error "no source point read for $net_name"
  }

  analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $out_dir/$net_name.voltage.csv

  # Worst drop over every node
  set fh [open $out_dir/$net_name.voltage.csv r]
  gets $fh
  set worst 0.0
  set where ""
  while {[gets $fh line] >= 0} {
    lassign [split $line ,] name net layer x y volts
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where "$name $layer ($x, $y)"
    }
  }
  close $fh
  set pct [expr {100.0 * $worst / $supply}]
  puts [format "IR_SPREAD %s: %d source points, pieces of %.1f um: worst drop %.2f mV (%.2f%%) at %s" \
    $net_name $points $split_um [expr {1000 * $worst}] $pct $where]
  if {$pct > $limit_pct} {
    error [format "%s drop %.2f%% over %.2f%%" $net_name $pct $limit_pct]
  }
} message]
if {$status} {
  puts "IR_SPREAD FAIL ($message)"
  exit 1
}
puts "IR_SPREAD PASS"
