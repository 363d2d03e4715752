# Wire RC per routing layer, fitted to OpenRCX on routed databases
# Run from the repository root. Measure one level (OpenRCX, lengths, a table per net):
#   SETUP=build/setup/setup.tcl BLOCK=prs_engine ODB=build/prs_engine/6_final.odb \
#     SDC=constraints/prs_engine_func.sdc OUT_DIR=build/own/rc \
#     openroad -no_splash -exit scripts/layer_rc_fit.tcl
# The top also needs PART_VIEWS="prs_engine build/prs_engine/views" (as in the flow).
# Fit the levels' tables, each alone and together, and write the RC file of the flow:
#   SETUP=build/setup/setup.tcl OUT_DIR=build/own/rc RUN="run 6" OUT=flow/lib/layer_rc.tcl \
#     TABLES="build/own/rc/layer_fit_prs_engine.csv build/own/rc/layer_fit_omuran_prs.csv" \
#     openroad -no_splash -exit scripts/layer_rc_fit.tcl
# Other variables: THREADS (4), RCX_RULES (the kit's rules), FIT_MIN_UM (10: nets
# shorter than this are left out of the fit; their capacitance is mostly pins and vias),
# USE (the fit written to OUT: levels, the default, is each level's own fit, chosen by
# the variable block where the file is sourced; pooled, or one block name, is one set
# for all), REPORT (text of the fit). The resistance fits of both levels agree; the
# capacitance ones do not (coupling to neighbours: run 6 had up to 25% on M3 and M5).
#
# Per signal or clock net: routed length per layer and vias per cut layer from the
# database wires; the Steiner length of the placement estimate, horizontal and vertical
# (estimate_parasitics -placement at unit RC); OpenRCX total resistance (sum of the
# net's resistors) and capacitance (ground plus coupling, as the STA reads the SPEF).
# Fits, each by non-negative least squares on the relative error of each net:
#   capacitance = sum over layers of c(layer) * length(layer)
#   resistance  = sum over layers of r(layer) * length(layer) + sum over cuts of r(cut) * vias(cut)
#   placement (signal and clock apart): value = h * Steiner horizontal + v * Steiner vertical
# OpenRCX takes the via resistance from the database's cut layers (the technology LEF has
# none; set_layer_rc -via of an earlier stage wrote them), so the via figures only confirm
# what the database holds. Extraction here runs on the database as read.
# The last line is LAYER_RC_FIT DONE, or LAYER_RC_FIT FAIL (reason) with exit 1.

set t0 [clock milliseconds]
set status [catch {
  source $::env(SETUP)
  set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/own/rc"}]
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  set rules [expr {[info exists ::env(RCX_RULES)] ? $::env(RCX_RULES) : "$platform_dir/rcx_patterns.rules"}]
  set fit_min [expr {[info exists ::env(FIT_MIN_UM)] ? $::env(FIT_MIN_UM) : 10.0}]
  set use [expr {[info exists ::env(USE)] ? $::env(USE) : "levels"}]
  set long_net 20.0
  # A layer or cut enters a fit with at least this much data
  set min_length 100.0
  set min_vias 100
  set min_nets 20
  file mkdir $out_dir
  set_thread_count $threads

  # Linear system by Gauss elimination with partial pivoting
  proc solve {a b} {
    set n [llength $b]
    for {set i 0} {$i < $n} {incr i} {
      lset a $i [concat [lindex $a $i] [lindex $b $i]]
    }
    for {set c 0} {$c < $n} {incr c} {
      set pivot $c
      for {set r [expr {$c + 1}]} {$r < $n} {incr r} {
        if {abs([lindex $a $r $c]) > abs([lindex $a $pivot $c])} {
          set pivot $r
        }
      }
      if {abs([lindex $a $pivot $c]) < 1e-300} {
        error "singular fit matrix"
      }
      set row [lindex $a $pivot]
      lset a $pivot [lindex $a $c]
      lset a $c $row
      for {set r 0} {$r < $n} {incr r} {
        if {$r == $c} {
          continue
        }
        set f [expr {[lindex $a $r $c] / [lindex $a $c $c]}]
        if {$f == 0} {
          continue
        }
        set new {}
        foreach x [lindex $a $r] y [lindex $a $c] {
          lappend new [expr {$x - $f * $y}]
        }
        lset a $r $new
      }
    }
    set x {}
    for {set i 0} {$i < $n} {incr i} {
      lappend x [expr {[lindex $a $i $n] / [lindex $a $i $i]}]
    }
    return $x
  }

  # Non-negative least squares (Lawson and Hanson) on the normal equations g x = h
  proc nnls {g h} {
    set n [llength $h]
    set x [lrepeat $n 0.0]
    set passive {}
    set scale 0.0
    foreach v $h {
      set scale [expr {max($scale, abs($v))}]
    }
    set tol [expr {1e-12 * $scale}]
    for {set outer 0} {$outer < 3 * $n + 10} {incr outer} {
      # Gradient w = h - g x
      set best -1
      set best_w $tol
      for {set j 0} {$j < $n} {incr j} {
        if {$j in $passive} {
          continue
        }
        set w [lindex $h $j]
        for {set k 0} {$k < $n} {incr k} {
          set w [expr {$w - [lindex $g $j $k] * [lindex $x $k]}]
        }
        if {$w > $best_w} {
          set best $j
          set best_w $w
        }
      }
      if {$best < 0} {
        break
      }
      lappend passive $best
      while {1} {
        set sub_g {}
        set sub_h {}
        foreach i $passive {
          set row {}
          foreach k $passive {
            lappend row [lindex $g $i $k]
          }
          lappend sub_g $row
          lappend sub_h [lindex $h $i]
        }
        set z [lrepeat $n 0.0]
        foreach i $passive v [solve $sub_g $sub_h] {
          lset z $i $v
        }
        set alpha 1.0
        set blocked 0
        foreach i $passive {
          if {[lindex $z $i] <= 0} {
            set blocked 1
            set xi [lindex $x $i]
            set a [expr {$xi / ($xi - [lindex $z $i])}]
            set alpha [expr {min($alpha, $a)}]
          }
        }
        if {!$blocked} {
          set x $z
          break
        }
        set kept {}
        for {set i 0} {$i < $n} {incr i} {
          lset x $i [expr {[lindex $x $i] + $alpha * ([lindex $z $i] - [lindex $x $i])}]
        }
        set largest 0.0
        foreach v $x {
          set largest [expr {max($largest, abs($v))}]
        }
        foreach i $passive {
          if {[lindex $x $i] > 1e-12 * $largest} {
            lappend kept $i
          } else {
            lset x $i 0.0
          }
        }
        set passive $kept
      }
    }
    return $x
  }

  proc median {values} {
    set values [lsort -real $values]
    set n [llength $values]
    if {$n == 0} {
      return ""
    }
    if {$n % 2} {
      return [lindex $values [expr {$n / 2}]]
    }
    return [expr {([lindex $values [expr {$n / 2 - 1}]] + [lindex $values [expr {$n / 2}]]) / 2.0}]
  }

  # Fit of one quantity: rows {vector target length offset}, columns named; columns with
  # too little data are left out. The offset (the pins, for capacitance) is added to both
  # sides: the error weighed is that of the load the driver sees. Returns a dict:
  # coefficient per column ("" when left out), and the residual figures over all rows and
  # over those longer than long_net.
  proc fit {rows names minimum} {
    set n [llength $names]
    set total [lrepeat $n 0.0]
    set users [lrepeat $n 0]
    foreach row $rows {
      set j 0
      foreach v [lindex $row 0] {
        if {$v > 0} {
          lset total $j [expr {[lindex $total $j] + $v}]
          lset users $j [expr {[lindex $users $j] + 1}]
        }
        incr j
      }
    }
    set cols {}
    for {set j 0} {$j < $n} {incr j} {
      if {[lindex $total $j] >= [lindex $minimum $j] && [lindex $users $j] >= $::min_nets} {
        lappend cols $j
      }
    }
    set k [llength $cols]
    if {$k == 0} {
      error "no column with enough data among $names"
    }
    # Normal equations, each net weighted by 1/(target + offset)^2 (relative error)
    set g {}
    for {set i 0} {$i < $k} {incr i} {
      lappend g [lrepeat $k 0.0]
    }
    set h [lrepeat $k 0.0]
    set used 0
    foreach row $rows {
      lassign $row vector target length offset
      if {$target <= 0 || $length < $::fit_min} {
        continue
      }
      incr used
      set w [expr {1.0 / ($target + $offset) ** 2}]
      set a {}
      foreach j $cols {
        lappend a [lindex $vector $j]
      }
      for {set i 0} {$i < $k} {incr i} {
        set ai [lindex $a $i]
        if {$ai == 0} {
          continue
        }
        lset h $i [expr {[lindex $h $i] + $w * $ai * $target}]
        for {set m 0} {$m < $k} {incr m} {
          set am [lindex $a $m]
          if {$am != 0} {
            lset g $i $m [expr {[lindex $g $i $m] + $w * $ai * $am}]
          }
        }
      }
    }
    if {$used == 0} {
      error "no net of $::fit_min um or more to fit"
    }
    set x [nnls $g $h]
    set coef [lrepeat $n ""]
    foreach j $cols v $x {
      lset coef $j $v
    }
    return [dict merge [dict create coef $coef total $total users $users used $used] [residuals $rows $coef]]
  }

  # Residuals of coefficients on rows: ratio fit/extracted per net
  proc residuals {rows coef} {
    set ratios {}
    set long 0
    set within10 0
    set within20 0
    set sq 0.0
    foreach row $rows {
      lassign $row vector target length offset
      if {$target <= 0} {
        continue
      }
      set value $offset
      foreach v $vector c $coef {
        if {$c ne ""} {
          set value [expr {$value + $c * $v}]
        }
      }
      set ratio [expr {$value / ($target + $offset)}]
      lappend ratios $ratio
      if {$length > $::long_net} {
        incr long
        set sq [expr {$sq + ($ratio - 1.0) ** 2}]
        if {abs($ratio - 1.0) <= 0.1} {
          incr within10
        }
        if {abs($ratio - 1.0) <= 0.2} {
          incr within20
        }
      }
    }
    return [dict create nets [llength $ratios] median [median $ratios] long $long \
      within10 $within10 within20 $within20 rms [expr {$long ? sqrt($sq / $long) : ""}]]
  }

  # ---------------------------------------------------------------- measure one level
  if {[info exists ::env(ODB)]} {
    set block_name $::env(BLOCK)
    set table $out_dir/layer_fit_$block_name.csv
    foreach path [list $::env(ODB) $::env(SDC) $rules] {
      if {![file exists $path]} {
        error "no file $path"
      }
    }
    source $platform_dir/liberty_suppressions.tcl
    set partitions {}
    if {[info exists ::env(PART_VIEWS)]} {
      set partitions $::env(PART_VIEWS)
    }
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $sram_lefs] {
      read_lef $lef
    }
    foreach {name dir} $partitions {
      read_lef $dir/$name.lef
    }
    foreach lib [concat $lib_files(ss) $sram_lib_files(ss)] {
      read_liberty $lib
    }
    foreach {name dir} $partitions {
      read_liberty $dir/${name}_SS.lib
    }
    read_db $::env(ODB)
    set block [ord::get_db_block]
    if {$block eq "NULL" || [$block getName] ne $block_name} {
      error "$::env(ODB) does not hold $block_name"
    }
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    set scene [sta::cmd_scene]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]

    # Routing layers and the cut layer above each; their index in the layer list
    set layer_names {}
    set layer_index {}
    set cut_names {}
    set cut_index {}
    set cut_res {}
    set index 0
    set all_layers [$tech getLayers]
    foreach layer $all_layers {
      if {[$layer getRoutingLevel] > 0} {
        lappend layer_names [$layer getName]
        lappend layer_index $index
        set upper [$layer getUpperLayer]
        if {$upper ne "NULL" && [$upper getType] eq "CUT"} {
          lappend cut_names [$upper getName]
          lappend cut_index [lsearch -exact $all_layers $upper]
          lappend cut_res [$upper getResistance]
        }
      }
      incr index
    }

    # Nets: as in rc_correlation.tcl (not supply, a driver and a load, a routed wire)
    set nets {}
    foreach net [get_nets *] {
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net getSigType] in {POWER GROUND} || [$db_net isSpecial]} {
        continue
      }
      set drivers 0
      set count 0
      foreach iterm [$db_net getITerms] {
        incr count
        if {[$iterm isOutputSignal]} {
          incr drivers
        }
      }
      foreach bterm [$db_net getBTerms] {
        incr count
        if {[$bterm getIoType] in {INPUT INOUT}} {
          incr drivers
        }
      }
      if {$drivers == 0 || $count < 2} {
        continue
      }
      set wire [$db_net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      set lengths [drt::route_layer_lengths $wire]
      set per_layer {}
      foreach i $layer_index {
        lappend per_layer [expr {double([lindex $lengths $i]) / $dbu}]
      }
      set per_cut {}
      foreach i $cut_index {
        lappend per_cut [lindex $lengths $i]
      }
      set clock [expr {[$db_net getSigType] eq "CLOCK"}]
      if {!$clock} {
        set pin [lindex [get_pins -quiet -of_objects $net] 0]
        set clock [expr {$pin ne "" && [sta::is_clock $pin]}]
      }
      lappend nets [list $net $db_net [get_full_name $net] $clock $per_layer $per_cut]
    }
    if {[llength $nets] == 0} {
      error "no routed signal net in $::env(ODB)"
    }
    puts [format "measure: %d nets, %.1f s" [llength $nets] [expr {([clock milliseconds] - $t0) / 1000.0}]]

    # OpenRCX on the database as read
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    set ext {}
    foreach n $nets {
      set db_net [lindex $n 1]
      set res 0.0
      foreach rseg [$db_net getRSegs] {
        set res [expr {$res + [$rseg getResistance 0]}]
      }
      set cap [expr {[$db_net getTotalCapacitance] + [$db_net getTotalCouplingCap]}]
      lappend ext [list $res $cap]
    }
    puts [format "extract: %.1f s" [expr {([clock milliseconds] - $t0) / 1000.0}]]

    # Steiner length of the placement estimate, horizontal then vertical: unit RC in one
    # direction, a negligible one in the other (1 fF/um reads as the length in um)
    set steiner {}
    foreach {h v} {1.0 1e-9 1e-9 1.0} {
      set_wire_rc -h_resistance $h -h_capacitance $h -v_resistance $v -v_capacitance $v
      estimate_parasitics -placement
      set column {}
      foreach n $nets {
        lappend column [expr {[[lindex $n 0] wire_capacitance $scene max] / [sta::capacitance_ui_sta 1.0]}]
      }
      lappend steiner $column
    }

    # Table per net
    set fh [open $table w]
    puts $fh "# block $block_name; database $::env(ODB); rules $rules"
    puts $fh "# units: lengths um, resistance ohm, capacitance fF; Liberty units: resistance [sta::unit_scale resistance] ohm, capacitance [sta::unit_scale capacitance] F"
    puts $fh "# cut resistance in the database (ohm): [join [lmap c $cut_names r $cut_res {format %s=%g $c $r}] { }]"
    puts $fh "net,kind,routed_um,[join $layer_names ,],[join $cut_names ,],steiner_h_um,steiner_v_um,ext_res_ohm,ext_cap_fF,pin_fF"
    foreach n $nets e $ext h [lindex $steiner 0] v [lindex $steiner 1] {
      lassign $n net db_net name clock per_layer per_cut
      set name [expr {[string first , $name] >= 0 ? "\"$name\"" : $name}]
      set routed [tcl::mathop::+ 0.0 {*}$per_layer]
      puts $fh [join [concat [list $name [expr {$clock ? "clock" : "signal"}] [format %.3f $routed]] \
        [lmap x $per_layer {format %.3f $x}] $per_cut \
        [list [format %.3f $h] [format %.3f $v] [format %.3f [lindex $e 0]] [format %.5f [lindex $e 1]] \
        [format %.5f [expr {[$net pin_capacitance $scene max] / [sta::capacitance_ui_sta 1.0]}]]]] ,]
    }
    close $fh
    puts "table: $table"
    if {![info exists ::env(TABLES)]} {
      set ::env(TABLES) $table
    }
  }

  # ---------------------------------------------------------------- fit
  if {![info exists ::env(TABLES)]} {
    error "neither ODB nor TABLES given"
  }
  set levels {}
  set sources {}
  set header ""
  set res_scale ""
  set cap_scale ""
  foreach table $::env(TABLES) {
    set fh [open $table r]
    set level ""
    set rows {}
    while {[gets $fh line] >= 0} {
      if {[string match "# block *" $line]} {
        regexp {^# block ([^;]+); database ([^;]+);} $line -> level db
        lappend sources $db
      } elseif {[string match "# units:*" $line]} {
        regexp {resistance ([0-9.e+-]+) ohm, capacitance ([0-9.e+-]+) F} $line -> rs cs
        if {$res_scale ne "" && ($rs != $res_scale || $cs != $cap_scale)} {
          error "$table: Liberty units differ from the other tables"
        }
        set res_scale $rs
        set cap_scale $cs
      } elseif {[string match "#*" $line]} {
        continue
      } elseif {[string match "net,*" $line]} {
        if {$header ne "" && $line ne $header} {
          error "$table: columns differ from the other tables"
        }
        set header $line
      } else {
        # The net name may be quoted and hold commas: the figures are the last fields
        set fields [split $line ,]
        lappend rows [lrange $fields end-[expr {[llength [split $header ,]] - 2}] end]
      }
    }
    close $fh
    if {$level eq "" || $res_scale eq ""} {
      error "$table: no header lines"
    }
    dict set levels $level $rows
  }
  set columns [lrange [split $header ,] 1 end]
  set layer_names [lsearch -all -inline -regexp $columns {^M[0-9]+$}]
  set cut_names [lsearch -all -inline -regexp $columns {^V[0-9]+$}]
  set first_layer [lsearch -exact $columns [lindex $layer_names 0]]
  set first_cut [lsearch -exact $columns [lindex $cut_names 0]]
  set col_h [lsearch -exact $columns steiner_h_um]
  set col_res [lsearch -exact $columns ext_res_ohm]
  set col_cap [lsearch -exact $columns ext_cap_fF]
  set col_pin [lsearch -exact $columns pin_fF]
  set nl [llength $layer_names]
  set nc [llength $cut_names]

  # The fits' rows of a level's table, by part (cap, res, place_cap_signal, ...)
  proc fit_rows {rows} {
    global first_layer first_cut nl nc col_h col_res col_cap col_pin layer_names cut_names min_length min_vias
    set sets [dict create]
    foreach r $rows {
      set kind [lindex $r 0]
      set routed [lindex $r 1]
      set lengths [lrange $r $first_layer [expr {$first_layer + $nl - 1}]]
      set vias [lrange $r $first_cut [expr {$first_cut + $nc - 1}]]
      set res [lindex $r $col_res]
      set cap [lindex $r $col_cap]
      set pin [lindex $r $col_pin]
      set steiner [lrange $r $col_h [expr {$col_h + 1}]]
      dict lappend sets cap [list $lengths $cap $routed $pin]
      dict lappend sets res [list [concat $lengths $vias] $res $routed 0.0]
      dict lappend sets place_cap_$kind [list $steiner $cap $routed $pin]
      dict lappend sets place_res_$kind [list $steiner $res $routed 0.0]
    }
    foreach kind {signal clock} {
      if {![dict exists $sets place_cap_$kind] || [llength [dict get $sets place_cap_$kind]] < $::min_nets} {
        error "too few $kind nets"
      }
    }
    return $sets
  }
  set parts {cap res place_cap_signal place_res_signal place_cap_clock place_res_clock}
  set part_names [dict create cap $layer_names res [concat $layer_names $cut_names]]
  set part_minimum [dict create cap [lrepeat $nl $min_length] \
    res [concat [lrepeat $nl $min_length] [lrepeat $nc $min_vias]]]
  foreach part [lrange $parts 2 end] {
    dict set part_names $part {H V}
    dict set part_minimum $part [list $min_length $min_length]
  }

  # A fit per level, and of all levels together
  set fits [dict create]
  set level_sets [dict create]
  set pooled [dict create]
  dict for {level rows} $levels {
    set sets [fit_rows $rows]
    dict set level_sets $level $sets
    foreach part $parts {
      dict set fits $level $part [fit [dict get $sets $part] [dict get $part_names $part] [dict get $part_minimum $part]]
      dict lappend pooled $part {*}[dict get $sets $part]
    }
  }
  if {[dict size $levels] > 1} {
    foreach part $parts {
      dict set fits pooled $part [fit [dict get $pooled $part] [dict get $part_names $part] [dict get $part_minimum $part]]
    }
  }
  if {$use ne "levels" && ![dict exists $fits $use]} {
    error "no fit named $use"
  }

  # Report: per layer side by side (ohm/um, fF/um, ohm per via), then the residuals
  set names [dict keys $fits]
  set lines {}
  lappend lines "Layer RC fitted to OpenRCX ($rules), relative least squares, non-negative; nets of $fit_min um or more fitted"
  lappend lines "databases: [join $sources {, }]"
  set head [format "%-6s" layer]
  foreach name $names {
    append head [format " | %-28s" $name]
  }
  lappend lines $head
  set head [format "%-6s" ""]
  foreach name $names {
    append head [format " | %9s %9s %8s" ohm/um fF/um um]
  }
  lappend lines $head
  proc cell {pattern value} {
    return [expr {$value eq "" ? "-" : [format $pattern $value]}]
  }
  for {set i 0} {$i < $nl} {incr i} {
    set line [format "%-6s" [lindex $layer_names $i]]
    set any 0
    foreach name $names {
      set f [dict get $fits $name]
      set r [lindex [dict get $f res coef] $i]
      set c [lindex [dict get $f cap coef] $i]
      set len [lindex [dict get $f cap total] $i]
      if {$len > 0} {
        set any 1
      }
      append line [format " | %9s %9s %8.0f" [cell %.2f $r] [cell %.4f $c] $len]
    }
    if {$any} {
      lappend lines $line
    }
  }
  for {set i 0} {$i < $nc} {incr i} {
    set line [format "%-6s" [lindex $cut_names $i]]
    set any 0
    foreach name $names {
      set f [dict get $fits $name]
      set r [lindex [dict get $f res coef] [expr {$nl + $i}]]
      set count [lindex [dict get $f res total] [expr {$nl + $i}]]
      if {$count > 0} {
        set any 1
      }
      append line [format " | %9s %9s %8.0f" [cell %.2f $r] "ohm/via" $count]
    }
    if {$any} {
      lappend lines $line
    }
  }
  foreach kind {signal clock} {
    foreach dir {H V} k {0 1} {
      set line [format "%-6s" [string range $kind 0 2]-$dir]
      foreach name $names {
        set f [dict get $fits $name]
        set r [lindex [dict get $f place_res_$kind coef] $k]
        set c [lindex [dict get $f place_cap_$kind coef] $k]
        set len [lindex [dict get $f place_cap_$kind total] $k]
        append line [format " | %9s %9s %8.0f" [cell %.2f $r] [cell %.4f $c] $len]
      }
      lappend lines $line
    }
  }
  lappend lines "(sig-H, sig-V, clk-H, clk-V: per um of the placement estimate's Steiner tree, horizontal and vertical)"
  lappend lines "residuals, fit/extracted (capacitance with the pins on both sides): median over all nets; nets over $long_net um: count, within 10%, within 20%, rms"
  proc residual_line {label part d} {
    set long [dict get $d long]
    return [format "  %-24s %-17s nets %6d median %6s | long %5d within10 %6s within20 %6s rms %6s" \
      $label $part [dict get $d nets] [cell %.3f [dict get $d median]] $long \
      [cell %.1f%% [expr {$long ? 100.0 * [dict get $d within10] / $long : ""}]] \
      [cell %.1f%% [expr {$long ? 100.0 * [dict get $d within20] / $long : ""}]] \
      [cell %.3f [dict get $d rms]]]
  }
  foreach name $names {
    foreach part $parts {
      lappend lines [residual_line $name $part [dict get $fits $name $part]]
    }
  }
  # Each level's data with the coefficients of the other fits
  if {[dict size $levels] > 1} {
    lappend lines "each level with the other fits' coefficients:"
    dict for {level sets} $level_sets {
      foreach name $names {
        if {$name eq $level} {
          continue
        }
        foreach part {cap place_cap_signal place_cap_clock} {
          lappend lines [residual_line "$level, fit $name" $part \
            [residuals [dict get $sets $part] [dict get $fits $name $part coef]]]
        }
      }
    }
  }
  puts [join $lines "\n"]
  set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$out_dir/layer_fit_[join [dict keys $levels] _].txt"}]
  set fh [open $report w]
  puts $fh [join $lines "\n"]
  close $fh
  puts "report: $report"

  # Lines of one fit, in Liberty units (per um; vias per cut)
  proc rc_lines {f indent} {
    global nl nc layer_names cut_names res_scale cap_scale
    set to_res [expr {1.0 / $res_scale}]
    set to_cap [expr {1e-15 / $cap_scale}]
    set out {}
    for {set i 0} {$i < $nl} {incr i} {
      set r [lindex [dict get $f res coef] $i]
      set c [lindex [dict get $f cap coef] $i]
      if {$r eq "" || $c eq "" || $r <= 0 || $c <= 0} {
        continue
      }
      lappend out [format "%sset_layer_rc -layer %s -resistance %.4e -capacitance %.4e" $indent \
        [lindex $layer_names $i] [expr {$r * $to_res}] [expr {$c * $to_cap}]]
    }
    for {set i 0} {$i < $nc} {incr i} {
      set r [lindex [dict get $f res coef] [expr {$nl + $i}]]
      if {$r eq "" || $r <= 0} {
        continue
      }
      lappend out [format "%sset_layer_rc -via %s -resistance %.4e" $indent [lindex $cut_names $i] [expr {$r * $to_res}]]
    }
    # Clock nets keep the kit's estimate over their layers: the fit follows
    # the short leaf nets on the lower layers, and made the top's long trunk
    # branches, which route high, three times as resistive (run 7 trial)
    foreach kind {signal} {
      set rc [dict get $f place_res_$kind coef]
      set cc [dict get $f place_cap_$kind coef]
      if {"" in [concat $rc $cc] || 0.0 in [concat $rc $cc]} {
        error "placement $kind fit left a direction out"
      }
      lappend out [format "%sset_wire_rc -%s -h_resistance %.4e -h_capacitance %.4e -v_resistance %.4e -v_capacitance %.4e" \
        $indent $kind [expr {[lindex $rc 0] * $to_res}] [expr {[lindex $cc 0] * $to_cap}] \
        [expr {[lindex $rc 1] * $to_res}] [expr {[lindex $cc 1] * $to_cap}]]
    }
    return $out
  }

  # RC file of the flow: one fit, or with USE=levels each level's own, chosen by the
  # variable block (the block name) where the file is sourced
  if {[info exists ::env(OUT)]} {
    set run [expr {[info exists ::env(RUN)] ? $::env(RUN) : "an unnamed run"}]
    set out [list "# Generated by scripts/layer_rc_fit.tcl from the routed databases of $run ([join $sources {, }]); do not edit."]
    lappend out "# OpenRCX with [file tail $rules]. Values per um of wire in the units of the Liberty read first (resistance [format %g $res_scale] ohm, capacitance [format %g $cap_scale] F); via resistance per cut."
    lappend out "# Layers and cuts with too little routed data are left out."
    if {$use eq "levels"} {
      lappend out "# Capacitance holds the coupling to neighbours, which differs between levels: each level has its own fit."
      set keyword if
      dict for {level sets} $level_sets {
        lappend out [format "%s \x7b\$block eq \"%s\"\x7d \x7b" $keyword $level]
        lappend out {*}[rc_lines [dict get $fits $level] "  "]
        set keyword "\x7d elseif"
      }
      lappend out "\x7d else \x7b"
      lappend out [format "  error \"%s: no fit for \$block\"" [file tail $::env(OUT)]]
      lappend out "\x7d"
    } else {
      lappend out {*}[rc_lines [dict get $fits $use] ""]
    }
    set fh [open $::env(OUT) w]
    puts $fh [join $out "\n"]
    close $fh
    puts "written: $::env(OUT)"
  }
  puts [format "time: %.1f s" [expr {([clock milliseconds] - $t0) / 1000.0}]]
} err]

if {$status} {
  puts "LAYER_RC_FIT FAIL (error: [lindex [split $err \n] 0])"
  puts $::errorInfo
  exit 1
}
puts "LAYER_RC_FIT DONE"
exit 0
