# Routed ECO round (trial, not yet a stage of make): timing repair on the
# routed, extracted database, then only what changed is placed and routed.
# Inputs: ECO_DB (routed database with fill), ECO_SPEF (its OpenRCX SPEF, used
# at SS and FF); output: ECO_OUT (database), with a report in
# OUT_DIR/reports/eco_timing.txt. Environment: see common.tcl; also SDC,
# SDC_SHIFT, STRICT.
set lib_dir [file dirname [info script]]
source $lib_dir/common.tcl
source $lib_dir/clock_procs.tcl
source [file dirname $::env(SETUP)]/layout.tcl
set block_dir [file dirname $lib_dir]/$block
set strict $::env(STRICT)

read_physical
read_timing_corners {ss ff}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC) $strict
set_propagated_clock [all_clocks]
set_parasitics
source $block_dir/setup_cts.tcl
source $block_dir/setup_route.tcl
set_dont_use $dont_use
foreach corner {ss ff} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
# Margins of the round (ps)
set eco_setup_margin 5
set eco_hold_margin 3

proc eco_report {label} {
  global report_dir strict
  set fh [open $report_dir/eco_timing.txt a]
  foreach {mode sdc} [list func $::env(SDC) shift $::env(SDC_SHIFT)] {
    read_constraints $sdc $strict
    foreach corner {ss ff} {
      lassign [corner_slack $corner max] setup_wns setup_tns
      lassign [corner_slack $corner min] hold_wns hold_tns
      puts $fh [format "%-14s %-5s %-2s setup WNS %8.1f  TNS %9.1f  hold WNS %8.1f  TNS %9.1f" \
        $label $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    }
  }
  close $fh
  read_constraints $::env(SDC) $strict
}
file delete $report_dir/eco_timing.txt
eco_report before
step load

# Every placed cell, with its master and place, to find what the repair changes
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2} message]} {
  puts "Warning: hold repair (func) stopped: $message"
}
read_constraints $::env(SDC_SHIFT) $strict
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2} message]} {
  puts "Warning: hold repair (shift) stopped: $message"
}
read_constraints $::env(SDC) $strict
step repair

# Only new and resized cells move: the rest are locked while they are placed
set changed {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
# Nets of the changed cells lose their wires and are routed again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
# Routing only those nets stopped on DRT-1231 (a pin of an untouched net
# without an access point, run 6 trial): every signal net loses its wires and
# keeps its guides
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $changed] new or resized cell(s) on [dict size $nets] net(s); every signal net routed again"
global_route -end_incremental
step place_and_guides

set_routing_layers -signal [join $signal_layers($block) -] -clock [join $clock_layers($block) -]
detailed_route -output_drc $report_dir/eco_violations.rpt -droute_end_iter $droute_end_iter -verbose 1
step detailed_route

filler_placement $fill_cells_all
check_placement -verbose
global_connect
write_db $::env(ECO_OUT)
step done
