# Read-back of a level's hand-off views (make views, make check-views-handoff)
# Run from the repository root:
#   SETUP=build/setup/setup.tcl BLOCK=prs_engine HANDOFF=build/handoff \
#     openroad -no_splash -exit scripts/check_views.tcl
#   SETUP=build/setup/setup.tcl BLOCK=omuran_prs HANDOFF=build/handoff \
#     PART_VIEWS="prs_engine build/handoff/prs_engine" openroad -no_splash -exit scripts/check_views.tcl
# Each view in HANDOFF/BLOCK is read once, with the tool that its user reads it with,
# in this order:
#   LEF       read_lef after the kit's LEFs; the macro BLOCK with its SIZE and pins
#   netlist   read_verilog and link_design BLOCK against the kit's cells and SRAMs and
#             the partitions' views (PART_VIEWS: master name and views folder), each
#             corner in its scene; its ports are the LEF's signal pins
#   SPEF      read_spef of each corner (SS, TT, FF), then report_parasitic_annotation:
#             no driver of a net with a load may be left without parasitics (a driver
#             whose pin has no net or whose net has no load has no wire to extract)
#   SDC       read_sdc of both modes from the hand-off folder (they source
#             constraints/..._ports.sdc); an object that matches nothing fails
#   Liberty   read_liberty of each corner into its scene; the cell BLOCK with the
#             LEF's pins and timing arcs. Read last: the link checks every cell in
#             every corner, so a broken one read before would stop the link.
#   GDS       scripts/check_gds.py (KLayout): one top cell BLOCK with the LEF's SIZE
#             as its bounding box, each partition's cell inside it with shapes
# A view that is missing or that the tool cannot read fails. THREADS defaults to 4;
# PYTHON_EXE (default python3) has the klayout module. Prints a line per check; the
# last line is VIEWS PASS, or VIEWS FAIL (checks) with exit 1.

set failures {}
proc check {name ok detail} {
  puts [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    lappend ::failures $name
  }
}
proc info_line {name detail} {
  puts [format "%-4s %-14s %s" INFO $name $detail]
}
# Run body at global level; an error fails check name, with the tool's last
# error line (the Tcl error holds its number only)
proc attempt {name body} {
  utl::teeStringBegin
  set status [catch {uplevel #0 $body} message]
  set output [utl::teeStringEnd]
  if {$status} {
    set errors [regexp -all -inline -line {^\[ERROR .*$} $output]
    set text [expr {[llength $errors] ? [lindex $errors end] : [lindex [split $message "\n"] 0]}]
    check $name 0 "error: $text"
    return 0
  }
  return 1
}

set status [catch {
  source $::env(SETUP)
  set block_name $::env(BLOCK)
  set dir [file normalize $::env(HANDOFF)/$block_name]
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  set repo [file dirname [file dirname [file normalize [info script]]]]
  set partitions {}
  if {[info exists ::env(PART_VIEWS)]} {
    foreach {name part_dir} $::env(PART_VIEWS) {
      dict set partitions $name $part_dir
    }
  }
  set_thread_count $threads
  source $platform_dir/liberty_suppressions.tcl
  source [file dirname $::env(SETUP)]/layout.tcl

  # The views
  set lef $dir/$block_name.lef
  set verilog $dir/$block_name.v
  set gds $dir/$block_name.gds
  foreach corner $corners {
    set lib($corner) $dir/${block_name}_[string toupper $corner].lib
    set spef($corner) $dir/${block_name}_[string toupper $corner].spef
  }
  set modes {func shift}
  foreach mode $modes {
    set sdc($mode) constraints/${block_name}_$mode.sdc
  }
  set missing {}
  foreach path [concat $lef $verilog $gds [array get lib] [array get spef]] {
    if {[string match /* $path] && ![file exists $path]} {
      lappend missing [file tail $path]
    }
  }
  foreach mode $modes {
    if {![file exists $dir/$sdc($mode)]} {
      lappend missing $sdc($mode)
    }
  }
  check files [expr {[llength $missing] == 0}] \
    [expr {[llength $missing] ? "missing in $dir: [join $missing {, }]" : "all views in $dir"}]

  # Kit, SRAM and partition abstracts, then the block's
  read_lef $tech_lef
  foreach path [concat $cell_lefs $sram_lefs] {
    read_lef $path
  }
  dict for {name part_dir} $partitions {
    read_lef $part_dir/$name.lef
  }
  set lef_pins {}
  set supply_pins {}
  set lef_read [attempt lef {
    read_lef $lef
    set master [[ord::get_db] findMaster $block_name]
    if {$master eq "NULL"} {
      error "no macro $block_name in $lef"
    }
    set supply_pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [$mterm getName]
      } else {
        lappend lef_pins [$mterm getName]
      }
    }
    set supplies [llength $supply_pins]
    set lef_width [ord::dbu_to_microns [$master getWidth]]
    set lef_height [ord::dbu_to_microns [$master getHeight]]
    lassign [$master getOrigin] origin_x origin_y
    set lef_good [expr {[llength $lef_pins] > 0 && $supplies > 0 && $origin_x == 0 && $origin_y == 0}]
    check lef $lef_good [format "SIZE %s by %s, ORIGIN %s %s, %d signal and %d supply pins" \
      $lef_width $lef_height $origin_x $origin_y [llength $lef_pins] $supplies]
  }]
  set lef_pins [lsort $lef_pins]
  set lef_all_pins [lsort [concat $lef_pins $supply_pins]]

  # Liberty, each corner in its own scene: the kit's cells and SRAMs and the
  # partitions' (the block's own comes last, so that it cannot stop the link)
  define_corners {*}$corners
  foreach corner $corners {
    foreach path [concat $lib_files($corner) $sram_lib_files($corner)] {
      read_liberty -corner $corner $path
    }
    dict for {name part_dir} $partitions {
      read_liberty -corner $corner $part_dir/${name}_[string toupper $corner].lib
    }
  }

  # Netlist
  set linked [attempt netlist {
    read_verilog $verilog
    link_design $block_name
    set ports [lsort [lmap port [get_ports *] {get_name $port}]]
    set insts [llength [get_cells *]]
    set unlinked {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getMaster] eq "NULL"} {
        lappend unlinked [$inst getName]
      }
    }
    check netlist [expr {$ports eq $lef_pins && [llength $unlinked] == 0}] [format \
      "%s linked: %d instances, %d ports%s" [file tail $verilog] $insts [llength $ports] \
      [expr {$ports eq $lef_pins ? " as in the LEF" : " (the LEF has [llength $lef_pins] signal pins)"}]]
  }]

  # Parasitics: each corner's SPEF, then its unannotated drivers
  proc net_loads {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      return -1
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    return [expr {[llength $loads] + [llength $outputs]}]
  }
  foreach corner $corners {
    if {!$linked} {
      check spef 0 "[file tail $spef($corner)]: not read, the netlist did not link"
      continue
    }
    if {![attempt spef {read_spef -name $corner -corner $corner $spef($corner)}]} {
      continue
    }
    sta::redirect_string_begin
    report_parasitic_annotation -name $corner -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
      check spef 0 "[file tail $spef($corner)]: no counts in report_parasitic_annotation"
      continue
    }
    # Pins listed under the first count, one a line
    set listed [lindex [regexp -inline {unannotated drivers\.\n(.*?)\nFound} $report] 1]
    set no_net 0
    set no_load 0
    set loaded {}
    set aside_net {}
    set aside_load {}
    foreach line [split $listed "\n"] {
      set name [string trim $line]
      if {$name eq ""} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      set loads [expr {$pin eq "" ? 1 : [net_loads $pin]}]
      if {$loads < 0} {
        incr no_net
        lappend aside_net $name
      } elseif {$loads == 0} {
        incr no_load
        lappend aside_load $name
      } else {
        lappend loaded $name
      }
    }
    set example [expr {[llength $loaded] ? ", e.g. [lrange $loaded 0 2]" : ""}]
    check spef [expr {[llength $loaded] == 0 && $partial == 0}] [format \
      "%s: %d unannotated drivers of nets with loads%s, %d partially annotated; left aside %d without net, %d on a net without load" \
      [file tail $spef($corner)] [llength $loaded] $example $partial $no_net $no_load]
    if {$corner eq [lindex $corners 0] && $no_net + $no_load > 0} {
      info_line spef "left aside, e.g. without net: [lrange $aside_net 0 1]; without load: [lrange $aside_load 0 1]"
    }
  }

  # Constraints, read as the user reads them, from the hand-off folder; an
  # object that matches nothing fails (warnings as in flow/lib/common.tcl)
  set sdc_unmatched {}
  rename ::sta::sta_warn ::sta::sta_warn_original
  proc ::sta::sta_warn {id msg} {
    if {$id in {101 143 349 351 353 354 355 356 357 359 361 363 366}} {
      lappend ::sdc_unmatched "STA-$id $msg"
    }
    ::sta::sta_warn_original $id $msg
  }
  foreach mode $modes {
    if {!$linked} {
      check sdc 0 "$sdc($mode): not read, the netlist did not link"
      continue
    }
    attempt sdc {
      set sdc_unmatched {}
      set here [pwd]
      cd $dir
      set read_status [catch {read_sdc $sdc($mode)} message]
      cd $here
      if {$read_status} {
        error $message
      }
      # Files sourced by the SDC: relative ones are in the hand-off, absolute
      # ones (installed tools) have a copy in its constraints folder
      set fh [open $dir/$sdc($mode) r]
      set text [read $fh]
      close $fh
      set sourced {}
      set uncopied {}
      foreach {line path} [regexp -all -inline -line {^\s*source\s+(\S+)} $text] {
        lappend sourced $path
        set copy [expr {[string match /* $path] ? "$dir/constraints/[file tail $path]" : "$dir/$path"}]
        if {![file exists $copy]} {
          lappend uncopied $path
        }
      }
      set clocks [llength [all_clocks]]
      check sdc [expr {[llength $sdc_unmatched] == 0 && [llength $uncopied] == 0 && $clocks > 0}] [format \
        "%s: %d clock(s), %d object(s) matching nothing, sources %s%s" $sdc($mode) $clocks \
        [llength $sdc_unmatched] [join $sourced {, }] \
        [expr {[llength $uncopied] ? " (not in the hand-off: [join $uncopied {, }])" : ""}]]
      foreach line [lrange $sdc_unmatched 0 4] {
        info_line sdc $line
      }
    }
  }

  # Pins of a Liberty cell, bus members by bit
  proc lib_cell_pins {cell} {
    set names {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_bus] || [$port is_bundle]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend names [get_name [$members next]]
        }
        $members finish
      } else {
        lappend names [get_name $port]
      }
    }
    $ports finish
    return [lsort $names]
  }

  # The block's Liberty, each corner into its scene
  foreach corner $corners {
    attempt liberty {
      set lib_name ${block_name}_[string toupper $corner]
      read_liberty -corner $corner $lib($corner)
      set library [sta::find_liberty $lib_name]
      if {$library eq "NULL"} {
        error "no library $lib_name in $lib($corner)"
      }
      set cell [$library find_liberty_cell $block_name]
      if {$cell eq "NULL"} {
        error "no cell $block_name in library $lib_name"
      }
      # write_timing_model gives the supplies as plain pins: the LEF's pins, all
      set lib_pins [lib_cell_pins $cell]
      set arcs [llength [$cell timing_arc_sets]]
      check liberty [expr {$lib_pins eq $lef_all_pins && $arcs > 0}] [format \
        "%s: cell %s, %d pins%s, %d timing arc sets" [file tail $lib($corner)] $block_name \
        [llength $lib_pins] [expr {$lib_pins eq $lef_all_pins ? " as in the LEF" \
          : " (the LEF has [llength $lef_all_pins])"}] $arcs]
    }
  }

  # Layout, by KLayout
  if {!$lef_read} {
    check gds 0 "[file tail $gds]: not read, no LEF SIZE to compare"
  } else {
    set parts {}
    dict for {name part_dir} $partitions {
      set part [[ord::get_db] findMaster $name]
      lappend parts --part $name [ord::dbu_to_microns [$part getWidth]] \
        [ord::dbu_to_microns [$part getHeight]]
    }
    set gds_status [catch {exec $python $repo/scripts/check_gds.py $gds $block_name \
      $lef_width $lef_height {*}$parts --allow-empty [join $gds_allow_empty |] 2>@1} gds_text]
    puts $gds_text
    if {$gds_status} {
      if {![regexp -line {^FAIL } $gds_text]} {
        check gds 0 "[file tail $gds]: [lindex [split $gds_text "\n"] end]"
      } else {
        foreach {line name} [regexp -all -inline -line {^FAIL (\S+)} $gds_text] {
          lappend failures $name
        }
      }
    }
  }
} message]

if {$status} {
  puts "Error: $message"
  lappend failures "error: [lindex [split $message "\n"] 0]"
}
if {[llength $failures] == 0} {
  puts "VIEWS PASS"
} else {
  puts "VIEWS FAIL ([join [lsort -unique $failures] {, }])"
  exit 1
}
