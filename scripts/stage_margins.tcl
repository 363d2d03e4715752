# Stage margins of one level: the setup slack of every endpoint at each stage
# that repairs timing, on that stage's own parasitic estimate, against the
# routed database on its extracted SPEF (func mode, setup at SS; hold at FF
# beside it, for information).
# Run from the repository root:
#   SETUP=build/setup/setup.tcl BLOCK=prs_engine DB_DIR=build/prs_engine \
#     SDC=constraints/prs_engine_func.sdc OUT_DIR=build/own/margins \
#     openroad -no_splash -exit scripts/stage_margins.tcl
# The top also needs PART_VIEWS="prs_engine build/prs_engine/views" (the
# partition's views of its stages before routing) and
# ROUTED_PART_VIEWS="prs_engine build/prs_engine/views" (those of its final
# stage; default PART_VIEWS).
# Optional: THREADS (default 4) is shared by the sessions, one per database,
# up to 4 at once; STRICT (default 1) as in the flow; LAYER_RC=kit estimates
# with the kit's wire RC alone (the flow up to run 6); MARGINS replaces
# the flow's margins, e.g. MARGINS="cts 0 grt 10".
#
# Stages, each in a session of its own:
#   place   3_place.odb, ideal clock, estimate_parasitics -placement
#   cts     4_cts.odb, built tree, estimate_parasitics -placement
#   grt     5_1_grt.odb, built tree, estimate_parasitics -global_routing
#   routed  6_final.odb with read_spef 6_final.spef at SS and FF
# A stage's margin is the -setup_margin of the repair_timing -setup in its
# script (place_repair.tcl, cts.tcl, route.tcl; 0 without one), with the
# block's setup files read as the stage reads them.
# Endpoints are matched by name. For each stage:
#   (stage WNS - margin) - routed WNS, at most 20 ps (the specification)
# and, over the endpoints with less than 100 ps of slack at the stage or
# routed, the difference stage slack - routed slack: median, 90th and 99th
# percentile, the share where stage slack - margin is more than 20 ps above
# routed slack, and the margin that would hold at 99% and at all of them.
# Writes OUT_DIR/BLOCK_endpoints.csv (slack per endpoint and stage),
# OUT_DIR/BLOCK_margins.txt (the tables) and the sessions' logs in
# OUT_DIR/BLOCK/. The last line is STAGE_MARGINS PASS, or STAGE_MARGINS FAIL
# (reason) with exit 1. A missing database, SPEF, view or stage report, a
# failed session or a routed driver with loads and no parasitics fails.

set repo [file dirname [file dirname [file normalize [info script]]]]
set lib_dir $repo/flow/lib

# Limits
set limit 20.0
set near 100.0

# Stage: database, stage script, block setup files, flow report
set stage_names {place cts grt routed}
set stage_db {place 3_place.odb cts 4_cts.odb grt 5_1_grt.odb routed 6_final.odb}
set stage_script {place place_repair.tcl cts cts.tcl grt route.tcl routed eco.tcl}
set stage_setup {
  place {setup_place.tcl}
  cts {setup_cts.tcl}
  grt {setup_cts.tcl setup_route.tcl}
  routed {setup_cts.tcl setup_route.tcl}
}
set stage_report {place place_timing.txt cts cts_timing.txt grt grt_timing.txt routed final_timing.txt}

# ============================================================================
# Session of one stage: slack per endpoint into a CSV, figures into a summary
# ============================================================================

if {[info exists ::env(MARGIN_STAGE)]} {
  set stage $::env(MARGIN_STAGE)
  set status [catch {
    source $lib_dir/common.tcl
    source $lib_dir/clock_procs.tcl
    source $lib_dir/floorplan_procs.tcl
    set strict $::env(STRICT)
    # LAYER_RC=kit: no layer file after the kit's wire RC
    if {[info exists ::env(LAYER_RC)] && $::env(LAYER_RC) eq "kit"} {
      set layer_rc /dev/null
    }

    read_physical
    read_timing_corners {ss ff}
    read_db $::env(MARGIN_DB)
    if {[[ord::get_db_block] getName] ne $block} {
      error "$::env(MARGIN_DB) holds [[ord::get_db_block] getName], not $block"
    }
    if {$stage ne "place"} {
      set ::clock_tree_built 1
    }
    step load

    # Parasitics of the stage; the SDC twice, so that the port budgets count
    # from the clock arrivals on these parasitics
    switch $stage {
      place -
      cts {
        set_parasitics
        read_constraints $::env(SDC) $strict
        estimate_parasitics -placement
        read_constraints $::env(SDC) $strict
        estimate_parasitics -placement
      }
      grt {
        if {![grt::have_routes]} {
          error "$::env(MARGIN_DB) has no global routes"
        }
        set_parasitics
        read_constraints $::env(SDC) $strict
        estimate_parasitics -global_routing
        read_constraints $::env(SDC) $strict
        estimate_parasitics -global_routing
      }
      routed {
        foreach corner {ss ff} {
          read_spef -corner $corner $::env(MARGIN_SPEF)
        }
        read_constraints $::env(SDC) $strict
      }
    }
    step parasitics

    # Margin of the stage's setup repair
    set fh [open $lib_dir/[dict get $stage_script $stage] r]
    set text [regsub -all {\\\n\s*} [read $fh] " "]
    close $fh
    foreach file [dict get $stage_setup $stage] {
      source [file dirname $lib_dir]/$block/$file
    }
    if {$stage eq "routed" && ![info exists eco_setup_margin]} {
      set eco_setup_margin 20
    }
    set margins {}
    foreach line [split $text "\n"] {
      if {![regexp {^\s*repair_timing\s(.*\s)?-setup(\s|$)} $line]} {
        continue
      }
      set word none
      set value 0
      if {[regexp {\s-setup_margin\s+(\S+)} $line -> word]} {
        set value [expr {[string index $word 0] eq "$" ? [set [string range $word 1 end]] : $word}]
      }
      dict set margins $value $word
    }
    if {[dict size $margins] != 1} {
      error "[dict get $stage_script $stage]: setup margins {[dict keys $margins]}, expected one"
    }
    lassign $margins margin margin_source

    # Routed: every driver of a net with a load has parasitics
    set unannotated 0
    if {$stage eq "routed"} {
      sta::redirect_string_begin
      report_parasitic_annotation -report_unannotated
      set report [sta::redirect_string_end]
      if {![regexp {unannotated drivers\.\n(.*?)\nFound} $report -> listed]} {
        set listed ""
      }
      foreach name [split $listed "\n"] {
        set pin [get_pins -quiet [string trim $name]]
        if {$pin eq ""} {
          continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
          incr unannotated
        }
      }
    }

    # Worst slack of each endpoint, setup at SS and hold at FF
    proc endpoint_slacks {scene side} {
      set slacks {}
      foreach path_end [find_timing_paths -path_delay $side -scenes $scene \
          -group_path_count 10000000 -endpoint_path_count 1] {
        set name [get_full_name [$path_end pin]]
        set slack [sta::time_sta_ui [$path_end slack]]
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
          dict set slacks $name $slack
        }
      }
      return $slacks
    }
    set setup [endpoint_slacks ss max]
    step setup_endpoints
    set hold [endpoint_slacks ff min]
    step hold_endpoints
    lassign [corner_slack ss max] wns tns
    lassign [corner_slack ff min] hold_wns hold_tns

    set fh [open $::env(MARGIN_CSV) w]
    puts $fh "endpoint,setup_ss,hold_ff"
    foreach name [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] {
      set row [list $name]
      foreach slacks [list $setup $hold] {
        lappend row [expr {[dict exists $slacks $name] ? [format %.2f [dict get $slacks $name]] : ""}]
      }
      puts $fh [join $row ,]
    }
    close $fh
    set fh [open $::env(MARGIN_SUMMARY) w]
    puts $fh [list wns $wns tns $tns hold_wns $hold_wns margin $margin margin_source $margin_source \
      unannotated $unannotated \
      setup_endpoints [dict size $setup] hold_endpoints [dict size $hold] \
      seconds [expr {([clock milliseconds] - $::t0) / 1000.0}]]
    close $fh
    step done
  } message]
  if {$status} {
    puts "Error: $message"
    exit 1
  }
  exit 0
}

# ============================================================================
# Level: sessions, endpoint table, margin table
# ============================================================================

set problems {}
set block [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "(no BLOCK)"}]
proc fail {text} {
  lappend ::problems $text
}

set status [catch {
  set t_start [clock milliseconds]
  foreach name {SETUP BLOCK DB_DIR SDC OUT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "environment variable $name not set"
    }
  }
  set block $::env(BLOCK)
  set db_dir $::env(DB_DIR)
  set out_dir $::env(OUT_DIR)
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  set strict [expr {[info exists ::env(STRICT)] ? $::env(STRICT) : 1}]
  set part_views [expr {[info exists ::env(PART_VIEWS)] ? $::env(PART_VIEWS) : ""}]
  set routed_views [expr {[info exists ::env(ROUTED_PART_VIEWS)] ? $::env(ROUTED_PART_VIEWS) : $part_views}]
  set layer_rc [expr {[info exists ::env(LAYER_RC)] ? $::env(LAYER_RC) : ""}]
  set override [expr {[info exists ::env(MARGINS)] ? $::env(MARGINS) : ""}]
  foreach {stage value} $override {
    if {$stage ni $stage_names || ![string is double -strict $value]} {
      error "MARGINS: '$stage $value' is not a stage and a margin in ps"
    }
  }
  set session_dir $out_dir/$block
  file mkdir $session_dir

  # Inputs
  set missing {}
  set inputs [list $::env(SETUP) $::env(SDC) $db_dir/6_final.spef]
  foreach stage $stage_names {
    lappend inputs $db_dir/[dict get $stage_db $stage] $db_dir/reports/[dict get $stage_report $stage]
  }
  foreach {views} [list $part_views $routed_views] {
    foreach {name dir} $views {
      lappend inputs $dir/$name.lef $dir/${name}_SS.lib $dir/${name}_FF.lib
    }
  }
  foreach path [lsort -unique $inputs] {
    if {![file exists $path]} {
      lappend missing $path
    }
  }
  if {[llength $missing] > 0} {
    error "missing: [join $missing {, }]"
  }

  # Setup WNS of func at SS in the flow's report of each stage
  set reported {}
  foreach stage $stage_names {
    set path $db_dir/reports/[dict get $stage_report $stage]
    set fh [open $path r]
    set text [read $fh]
    close $fh
    if {[regexp -line {^func\s+ss\s+setup WNS\s+(\S+)} $text -> value]
        || [regexp -line {^wns max\s+(\S+)} $text -> value]} {
      dict set reported $stage $value
    } else {
      fail "$path: no setup WNS of func at SS"
    }
  }

  # One session per database, up to 4 at once
  set openroad [lindex [auto_execok openroad] 0]
  if {$openroad eq ""} {
    set openroad [info nameofexecutable]
  }
  set jobs [expr {max(1, min(4, $threads))}]
  set session_threads [expr {max(1, $threads / $jobs)}]
  set queue $stage_names
  set running {}
  set session_status {}
  while {[llength $queue] > 0 || [dict size $running] > 0} {
    while {[llength $queue] > 0 && [dict size $running] < $jobs} {
      set stage [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set env_words [list SETUP=$::env(SETUP) BLOCK=$block OUT_DIR=$session_dir THREADS=$session_threads \
        SDC=$::env(SDC) STRICT=$strict MARGIN_STAGE=$stage MARGIN_DB=$db_dir/[dict get $stage_db $stage] \
        MARGIN_SPEF=$db_dir/6_final.spef MARGIN_CSV=$session_dir/$stage.csv \
        MARGIN_SUMMARY=$session_dir/$stage.summary \
        PART_VIEWS=[expr {$stage eq "routed" ? $routed_views : $part_views}] LAYER_RC=$layer_rc]
      file delete $session_dir/$stage.csv $session_dir/$stage.summary
      set chan [open |[list env {*}$env_words $openroad -no_splash -exit [info script] >& $session_dir/$stage.log] w]
      dict set running $stage [list $chan [clock milliseconds]]
      puts "started $stage ($session_dir/$stage.log)"
    }
    # The oldest session; close waits for its end
    set stage [lindex [dict keys $running] 0]
    lassign [dict get $running $stage] chan started
    set failed [catch {close $chan}]
    dict unset running $stage
    dict set session_status $stage [expr {!$failed && [file exists $session_dir/$stage.summary]}]
    puts [format "ended %s after %.0f s%s" $stage [expr {([clock milliseconds] - $started) / 1000.0}] \
      [expr {[dict get $session_status $stage] ? "" : ", failed"}]]
  }
  catch {file delete $session_dir/reports}

  # Results of the sessions
  set summary {}
  set slack {}
  foreach stage $stage_names {
    if {![dict get $session_status $stage]} {
      set lines [split [exec tail -5 $session_dir/$stage.log] "\n"]
      fail "$stage session: [lindex [lsearch -all -inline $lines Error*] end] (see $session_dir/$stage.log)"
      continue
    }
    set fh [open $session_dir/$stage.summary r]
    dict set summary $stage [read $fh]
    close $fh
    set fh [open $session_dir/$stage.csv r]
    gets $fh
    while {[gets $fh line] >= 0} {
      set fields [split $line ,]
      set name [join [lrange $fields 0 end-2] ,]
      dict set slack $name $stage [lrange $fields end-1 end]
    }
    close $fh
  }
  foreach {stage value} $override {
    if {[dict exists $summary $stage]} {
      dict set summary $stage margin $value
    }
  }

  # Endpoint table: setup at SS and hold at FF, each stage and routed
  set fh [open $out_dir/${block}_endpoints.csv w]
  set head endpoint
  foreach side {setup_ss hold_ff} {
    foreach stage $stage_names {
      lappend head ${stage}_$side
    }
  }
  puts $fh [join $head ,]
  foreach name [lsort [dict keys $slack]] {
    set row [list $name]
    foreach index {0 1} {
      foreach stage $stage_names {
        lappend row [expr {[dict exists $slack $name $stage] ? [lindex [dict get $slack $name $stage] $index] : ""}]
      }
    }
    puts $fh [join $row ,]
  }
  close $fh

  # Percentile of a sorted list (nearest rank)
  proc percentile {sorted p} {
    set n [llength $sorted]
    return [lindex $sorted [expr {max(0, int(ceil($p * $n)) - 1)}]]
  }
  proc reported {stage} {
    return [expr {[dict exists $::reported $stage] ? [dict get $::reported $stage] : "-"}]
  }
  proc cell {value {digits 1}} {
    return [expr {[string is double -strict $value] ? [format "%.${digits}f" $value] : "-"}]
  }

  # Margin table
  set lines {}
  set parasitics [expr {$layer_rc eq "kit" ? "the kit's wire RC alone" : "the flow's set_parasitics"}]
  lappend lines "Stage margins of $block, func mode, setup at SS (ps); $parasitics; run $db_dir"
  lappend lines "figure: (stage WNS - margin) - routed WNS, limit $limit ps; endpoints: slack below $near ps at the stage or routed"
  set rule [list ====== ====== ========= ====== ========== ====== ========= ====== ====== ====== ====== ============= =======]
  set titles [list stage margin "stage WNS" report "routed WNS" figure endpoints median p90 p99 over "margin 99/all" verdict]
  set format "%-6s %6s %9s %6s %10s %6s %9s %6s %6s %6s %6s %13s %s"
  lappend lines [format $format {*}$rule] [format $format {*}$titles] [format $format {*}$rule]
  set routed_ok [dict exists $summary routed]
  if {$routed_ok} {
    set routed_wns [dict get $summary routed wns]
    set unannotated [dict get $summary routed unannotated]
    if {$unannotated > 0} {
      fail "routed: $unannotated driver(s) of nets with loads without parasitics in 6_final.spef"
    }
  }
  set hold_rows {}
  set unmatched_text {}
  foreach stage [lrange $stage_names 0 end-1] {
    if {![dict exists $summary $stage] || !$routed_ok} {
      lappend lines [format $format $stage - - [cell [reported $stage]] - - - - - - - - "no figures"]
      fail "$stage: no figures"
      continue
    }
    set margin [dict get $summary $stage margin]
    set wns [dict get $summary $stage wns]
    set figure [expr {($wns - $margin) - $routed_wns}]
    # Endpoints near failing at either end
    set diffs {}
    set hold_diffs {}
    set over 0
    set unmatched 0
    dict for {name stages} $slack {
      if {![dict exists $stages $stage] || ![dict exists $stages routed]} {
        incr unmatched
        continue
      }
      lassign [dict get $stages $stage] stage_setup stage_hold
      lassign [dict get $stages routed] routed_setup routed_hold
      if {$stage_setup ne "" && $routed_setup ne "" && ($stage_setup < $near || $routed_setup < $near)} {
        set d [expr {$stage_setup - $routed_setup}]
        lappend diffs $d
        if {$d - $margin > $limit} {
          incr over
        }
      }
      if {$stage_hold ne "" && $routed_hold ne "" && ($stage_hold < $near || $routed_hold < $near)} {
        lappend hold_diffs [expr {$stage_hold - $routed_hold}]
      }
    }
    set diffs [lsort -real $diffs]
    set n [llength $diffs]
    if {$n > 0} {
      set stats [list [cell [percentile $diffs 0.5]] [cell [percentile $diffs 0.9]] [cell [percentile $diffs 0.99]] \
        [format "%.1f%%" [expr {100.0 * $over / $n}]] \
        "[cell [expr {[percentile $diffs 0.99] - $limit}] 0]/[cell [expr {[lindex $diffs end] - $limit}] 0]"]
    } else {
      set stats {- - - - -}
      fail "$stage: no endpoint matched with routed"
    }
    set ok [expr {$figure <= $limit}]
    lappend lines [format $format $stage [cell $margin] [cell $wns] [cell [reported $stage]] \
      [cell $routed_wns] [cell $figure] $n {*}$stats \
      [expr {$ok ? "pass" : "fail"}]]
    if {!$ok} {
      fail [format "%s: (WNS %.1f - margin %.1f) - routed WNS %.1f = %.1f ps, over %.0f ps" \
        $stage $wns $margin $routed_wns $figure $limit]
    }
    lappend unmatched_text "$stage $unmatched"
    set hold_diffs [lsort -real $hold_diffs]
    lappend hold_rows [list $stage [dict get $summary $stage hold_wns] [llength $hold_diffs] \
      [expr {[llength $hold_diffs] ? [percentile $hold_diffs 0.5] : ""}] \
      [expr {[llength $hold_diffs] ? [percentile $hold_diffs 0.9] : ""}] \
      [expr {[llength $hold_diffs] ? [lindex $hold_diffs end] : ""}]]
  }
  lappend lines [format $format {*}$rule]
  if {$routed_ok} {
    lappend lines [format "routed: WNS %.1f (report %s), hold WNS at FF %.1f; %d setup and %d hold endpoints, %d drivers with loads unannotated" \
      $routed_wns [reported routed] [dict get $summary routed hold_wns] [dict get $summary routed setup_endpoints] \
      [dict get $summary routed hold_endpoints] [dict get $summary routed unannotated]]
  }
  set sources {}
  foreach stage $stage_names {
    if {[dict exists $summary $stage]} {
      lappend sources "$stage [dict get $summary $stage margin_source] = [dict get $summary $stage margin]"
    }
  }
  lappend lines "margin: -setup_margin of the stage's repair_timing -setup ([join $sources {, }]; routed: the routed ECO's)"
  if {$override ne ""} {
    lappend lines "margins replaced by MARGINS: $override"
  }
  lappend lines "endpoints without a match: [join $unmatched_text {, }]"
  lappend lines "report: setup WNS in the stage's own report (place_timing.txt: wns max, 0 when positive)"
  lappend lines "median, p90, p99: stage slack - routed slack; over: share with stage slack - margin more than $limit ps above routed"
  lappend lines "margin 99/all: the margin that would hold at 99% and at all of these endpoints"
  lappend lines ""
  lappend lines "Hold at FF, for information: stage slack - routed slack over the endpoints with less than $near ps of hold slack at either end"
  set hold_format "%-6s %9s %10s %9s %6s %6s %6s"
  set hold_rule [list ====== ========= ========== ========= ====== ====== ======]
  lappend lines [format $hold_format {*}$hold_rule]
  lappend lines [format $hold_format stage "stage WNS" "routed WNS" endpoints median p90 max]
  lappend lines [format $hold_format {*}$hold_rule]
  foreach row $hold_rows {
    lassign $row stage hold_wns n median p90 max
    lappend lines [format $hold_format $stage [cell $hold_wns] [cell [dict get $summary routed hold_wns]] $n \
      [cell $median] [cell $p90] [cell $max]]
  }
  lappend lines [format $hold_format {*}$hold_rule]
  set times {}
  foreach stage $stage_names {
    if {[dict exists $summary $stage]} {
      lappend times "$stage [format %.0f [dict get $summary $stage seconds]] s"
    }
  }
  lappend lines [format "sessions: %s; %d at once, %d thread(s) each; in all %.0f s" [join $times ", "] \
    $jobs $session_threads [expr {([clock milliseconds] - $t_start) / 1000.0}]]
  set text [join $lines "\n"]
  set fh [open $out_dir/${block}_margins.txt w]
  puts $fh $text
  close $fh
  puts $text
  puts "tables in $out_dir/${block}_margins.txt, endpoints in $out_dir/${block}_endpoints.csv"
} message]
if {$status} {
  fail $message
}
foreach problem $problems {
  puts "FAIL $problem"
}
if {[llength $problems] > 0} {
  puts "STAGE_MARGINS FAIL ($block: [lindex $problems 0][expr {[llength $problems] > 1 ? "; [expr {[llength $problems] - 1}] more" : ""}])"
  exit 1
}
puts "STAGE_MARGINS PASS"
exit 0
