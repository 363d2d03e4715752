# Generate the flow set-up from the installed ASAP7 platform.
# Usage: tclsh setup_gen.tcl <platform_dir> <out_dir> <block_file> ...
# Writes <out_dir>/setup.tcl (sourced by every later stage), <out_dir>/layout.tcl
# (routing and later) and <out_dir>/setup_summary.txt. Before any file is
# written, each item of the set-up, and each cell that a block file names
# (flow/<block>/*.tcl), is compared with the kit's own value, read from the
# installed platform (see "Comparison with the kit" below); an item that adds
# to the kit or loosens it stops the generation with an error, unless it is
# one of the departures that kit_departures declares.

set block_files [lassign $argv platform_dir out_dir]
if {$platform_dir eq "" || $out_dir eq "" || [llength $block_files] == 0} {
  puts stderr "usage: tclsh setup_gen.tcl <platform_dir> <out_dir> <block_file> ..."
  exit 1
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

proc need_file {path} {
  if {![file exists $path]} {
    puts stderr "setup_gen: missing kit file $path"
    exit 1
  }
  return $path
}

# Cell names of a Liberty file (plain or gzip); each file is read once
proc liberty_cells {path} {
  global liberty_cache
  if {[info exists liberty_cache($path)]} {
    return $liberty_cache($path)
  }
  if {[file extension $path] eq ".gz"} {
    set text [exec zcat $path]
  } else {
    set fh [open $path r]
    set text [read $fh]
    close $fh
  }
  set liberty_cache($path) [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
  return $liberty_cache($path)
}

# Liberty files per corner: same file names as the platform's templates
set vts {L R SL}
set families {
  AO     asap7sc7p5t_AO_%sVT_%s_nldm_211120.lib.gz
  INVBUF asap7sc7p5t_INVBUF_%sVT_%s_nldm_220122.lib.gz
  OA     asap7sc7p5t_OA_%sVT_%s_nldm_211120.lib.gz
  SIMPLE asap7sc7p5t_SIMPLE_%sVT_%s_nldm_211120.lib.gz
  SEQ    asap7sc7p5t_SEQ_%sVT_%s_nldm_220123.lib
}
set corner_tag {ss SS tt TT ff FF}
set sram_masters {fakeram7_64x256 fakeram_256x64}

set all_cells {}
foreach {corner tag} $corner_tag {
  set libs($corner) {}
  foreach vt $vts {
    foreach {family pattern} $families {
      set path $lib_dir/[format $pattern $vt $tag]
      lappend libs($corner) [need_file $path]
      if {$corner eq "ss"} {
        foreach {match cell} [liberty_cells $path] { lappend all_cells $cell }
      }
    }
  }
  # SRAM models are typical only: the same file at every corner, read last (ns, pF units)
  set sram_libs($corner) {}
  foreach m $sram_masters {
    lappend sram_libs($corner) [need_file $lib_dir/$m.lib]
  }
}

# Operating points, read from the Liberty headers
foreach {corner tag} $corner_tag {
  set fh [open [lindex $libs($corner) end] r]
  set text [read $fh]
  close $fh
  regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> volt($corner)
  regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> temp($corner)
}

# LEF
set tech_lef [need_file $lef_dir/asap7_tech_1x_201209.lef]
set cell_lefs {}
foreach vt $vts {
  lappend cell_lefs [need_file $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
set sram_lefs {}
foreach m $sram_masters {
  lappend sram_lefs [need_file $lef_dir/$m.lef]
}
set make_tracks [need_file $platform_dir/openRoad/make_tracks.tcl]
set set_rc [need_file $platform_dir/setRC.tcl]

# Don't-use: the platform's list plus cells the design must not get
set dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
lappend dont_use DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_*
lappend dont_use DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* SDFL*_ASAP7_75t_*
# Synthesis may not infer scan flops or clock gates (instantiated ones stay)
set synth_dont_use [concat $dont_use SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*]

# Cell lists (LVT is the main flavour)
set tie_hi {TIEHIx1_ASAP7_75t_L H}
set tie_lo {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_L
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
set decap_cells {DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_inverters {CKINVDCx8_ASAP7_75t_L CKINVDCx10_ASAP7_75t_L CKINVDCx12_ASAP7_75t_L CKINVDCx16_ASAP7_75t_L}
set hold_buffers {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set min_buffer {BUFx2_ASAP7_75t_L A Y}
# Scan: plain flop -> scan flop of the same drive (SDFH has QN only)
set scan_map {}
foreach vt $vts {
  foreach x {1 2 3} {
    lappend scan_map DFFHQNx${x}_ASAP7_75t_$vt SDFHx${x}_ASAP7_75t_$vt
  }
}
set scan_pins {clock CLK data D enable SE input SI output QN}

# Every listed cell must exist in the SS Liberty
set listed [concat [lindex $tie_hi 0] [lindex $tie_lo 0] $cts_buffers $cts_root_buffer \
  $cts_inverters $hold_buffers [lindex $min_buffer 0] $scan_map]
foreach cell $listed {
  if {[lsearch -exact $all_cells $cell] < 0} {
    puts stderr "setup_gen: cell $cell not in the kit's Liberty"
    exit 1
  }
}
foreach cell [concat $tap_cell $fill_cells $decap_cells] {
  if {[catch {exec grep -q "^MACRO $cell\$" [lindex $cell_lefs 0]}]} {
    puts stderr "setup_gen: cell $cell not in [lindex $cell_lefs 0]"
    exit 1
  }
}

# Layers per level: signal range, clock range, power layers
set site asap7sc7p5t
set row_height 0.270
set levels {prs_engine omuran_prs}
set signal_layers(prs_engine) {M2 M6}
set clock_layers(prs_engine) {M4 M6}
set power_layers(prs_engine) {M1 M2 M5 M6}
set signal_layers(omuran_prs) {M2 M7}
set clock_layers(omuran_prs) {M4 M7}
set power_layers(omuran_prs) {M1 M2 M5 M6 M7 M8 M9}
# M8 and M9 have no resistance in the platform
set extra_layer_rc {M8 8.4e-3 M9 8.9e-3}

# Fillers of every flavour, for the routing stages on (layout.tcl): repair
# swaps Vt in place, and each row then needs fillers of the implant that its
# neighbours have
set fill_all {}
foreach vt $vts {
  lappend fill_all FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}

# ----------------------------------------------------------------------------
# Comparison with the kit
#
# The kit's own values are read here, at generation, from the installed
# platform: its config.mk as make evaluates it (in a clean environment, with
# the kit's ASAP7_USE_VT option set to this set-up's flavours, the first one
# primary), its track file and setRC.tcl, and the cells of the Liberty and
# LEF files that config.mk lists. Each item of the set-up must equal the
# kit's value, remove from it or tighten it. Anything else stops the
# generation with an error before a file is written, unless kit_departures
# declares it.

# Departures from the kit that the design needs, by item: the cells that the
# item may leave usable although the kit's don't-use list bars them. Any other
# cell that the kit bars fails the comparison, and so does a departure that no
# item needs any more.
#   scan:     every flop becomes its SDFH scan twin (Omuran-PRS specification,
#             section "Scan and clock gates"); the kit's list bars SDF*.
#   dont_use: from placement on, the resizer may size the SDFH scan flops and
#             the ICG clock gates of the netlist; the kit's list bars SDF* and
#             ICG*. Synthesis keeps the kit's whole list.
set kit_departures {
  scan     {SDFH*_ASAP7_75t_*}
  dont_use {SDFH*_ASAP7_75t_* ICG*_ASAP7_75t_*}
}

# Variables of the kit's config.mk as make evaluates them: a dict
proc kit_config {platform_dir use_vt names} {
  set rule {kit-values: ; @printf '%s\n' $(foreach v,$(KIT_VARS),'$(v)=$($(v))')}
  set text [exec env -i PATH=$::env(PATH) make -s --no-print-directory \
    -f $platform_dir/config.mk --eval $rule PLATFORM_DIR=$platform_dir \
    ASAP7_USE_VT=$use_vt KIT_VARS=$names kit-values 2>@ stderr]
  set values {}
  foreach line [split $text "\n"] {
    if {[regexp {^([A-Z0-9_]+)=(.*)$} $line -> name value]} {
      dict set values $name [string trim $value]
    }
  }
  foreach name $names {
    if {![dict exists $values $name]} {
      error "no value for $name"
    }
  }
  return $values
}

proc in_list {item list} {
  return [expr {[lsearch -exact $list $item] >= 0}]
}

# Members of a that are not in b
proc minus {a b} {
  set out {}
  foreach item $a {
    if {![in_list $item $b]} {
      lappend out $item
    }
  }
  return $out
}

# Cells that match any of the patterns
proc barred_cells {patterns cells} {
  set out {}
  foreach cell $cells {
    foreach pattern $patterns {
      if {[string match $pattern $cell]} {
        lappend out $cell
        break
      }
    }
  }
  return $out
}

# Short text of a cell list: base names, then the flavours they come in
proc cells_text {cells} {
  set bases {}
  foreach cell $cells {
    if {[regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $cell -> base vt]} {
      dict lappend bases $base $vt
    } else {
      dict lappend bases $cell ""
    }
  }
  set flavours [lsort -unique [lmap {base vt} $bases {set vt}]]
  if {[llength $flavours] == 1} {
    return "[join [dict keys $bases] { }] ([join [lindex $flavours 0] { }])"
  }
  set parts {}
  dict for {base vt} $bases {
    lappend parts "$base ([join $vt { }])"
  }
  return [join $parts " "]
}

# Metal layer number (M4 -> 4)
proc layer_number {name} {
  if {![regexp {^M([0-9]+)$} $name -> number]} {
    error "not a metal layer: $name"
  }
  return $number
}

# make_tracks lines of a track file, blanks folded
proc track_lines {path} {
  set fh [open $path r]
  set lines {}
  foreach line [split [read $fh] "\n"] {
    set line [string trim $line]
    if {[string match "make_tracks *" $line]} {
      lappend lines [regsub -all {\s+} $line " "]
    }
  }
  close $fh
  return $lines
}

set kit_rows {}
set kit_failures {}
set kit_departures_used {}
proc kit_row {item kit_text generated_text relation} {
  lappend ::kit_rows [list $item $kit_text $generated_text $relation]
}
proc kit_fail {text} {
  lappend ::kit_failures $text
}

# Cells of an item that the kit bars and the item's declared departure does
# not cover
proc undeclared {item cells} {
  global kit_departures kit_departures_used
  set patterns {}
  if {[dict exists $kit_departures $item]} {
    set patterns [dict get $kit_departures $item]
  }
  set left {}
  foreach cell $cells {
    set covered 0
    foreach pattern $patterns {
      if {[string match $pattern $cell]} {
        set covered 1
        dict set kit_departures_used $item 1
      }
    }
    if {!$covered} {
      lappend left $cell
    }
  }
  return $left
}

# A cell list against the kit. kit_list: the kit's own list for the item, or
# "" when the kit has none (its tools then take any cell that its don't-use
# list leaves). With a list of the kit's, the item must equal it or remove
# from it; without one, every cell must be one that the don't-use list leaves
# (the set-up then tightens the kit's choice). Every cell must be in the kit.
proc compare_cells {item label cells kit_list kit_text {generated_suffix ""}} {
  global kit_cells kit_barred
  set relation [expr {$kit_list eq "" ? "tightens" : "equal"}]
  set unknown [minus $cells $kit_cells]
  if {[llength $unknown] > 0} {
    kit_fail "$label: [join $unknown {, }] not in the kit's libraries"
    set relation adds
  }
  if {$kit_list ne ""} {
    set outside [minus [minus $cells $kit_list] $unknown]
    if {[llength $outside] > 0} {
      kit_fail "$label: [join $outside {, }] not in the kit's own list ([join $kit_list {, }])"
      set relation adds
    } elseif {$relation eq "equal" && [llength [minus $kit_list $cells]] > 0} {
      set relation removes
    }
  } else {
    set barred [barred_cells $kit_barred $cells]
    set left [undeclared $item $barred]
    if {[llength $left] > 0} {
      kit_fail "$label: [join $left {, }] barred by the kit's don't-use list"
      set relation loosens
    } elseif {[llength $barred] > 0 && $relation eq "tightens"} {
      set relation "loosens, declared"
    }
  }
  kit_row $label $kit_text "[cells_text $cells]$generated_suffix" $relation
}

# The kit's values
set kit_names {DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
  MAKE_TRACKS SET_RC_TCL TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS
  HOLD_BUF_CELL TAP_CELL_NAME FILL_CELLS CTS_BUF_LIST SC_LEF ADDITIONAL_LEFS
  WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES
  WC_VOLTAGE TC_VOLTAGE BC_VOLTAGE WC_TEMPERATURE TC_TEMPERATURE BC_TEMPERATURE}
set kit_use_vt [lmap vt $vts {string cat $vt VT}]
if {[catch {kit_config $platform_dir $kit_use_vt $kit_names} kit]} {
  puts stderr "setup_gen: cannot read the kit's config.mk: $kit"
  exit 1
}

# The kit's cells: its Liberty (slow corner lists) and cell LEF files
set kit_cells {}
foreach path [dict get $kit WC_NLDM_LIB_FILES] {
  foreach {match cell} [liberty_cells [need_file $path]] {
    dict set kit_cells $cell 1
  }
}
foreach path [concat [dict get $kit SC_LEF] [dict get $kit ADDITIONAL_LEFS]] {
  set fh [open [need_file $path] r]
  set text [read $fh]
  close $fh
  foreach {match cell} [regexp -all -inline -line {^MACRO\s+(\S+)} $text] {
    dict set kit_cells $cell 1
  }
}
set kit_cells [dict keys $kit_cells]
set kit_dont_use [dict get $kit DONT_USE_CELLS]
set kit_barred [barred_cells $kit_dont_use $kit_cells]

# Corners: each of the set-up's is one of the kit's, by its Liberty files
set kit_corner_names {WC TC BC}
set kit_matched {}
set corner_row [llength $kit_rows]
foreach {corner tag} $corner_tag {
  set found ""
  foreach name $kit_corner_names {
    if {[llength [minus $libs($corner) [dict get $kit ${name}_NLDM_LIB_FILES]]] == 0} {
      set found $name
      break
    }
  }
  if {$found eq ""} {
    kit_fail "corner $corner: its Liberty files are not those of a kit corner ([join $kit_corner_names {, }])"
    kit_row "corner $corner" none "[llength $libs($corner)] libraries" adds
    continue
  }
  lappend kit_matched $found
  set kit_libs [dict get $kit ${found}_NLDM_LIB_FILES]
  set relation [expr {[llength [minus $kit_libs $libs($corner)]] == 0 ? "equal" : "removes"}]
  set kit_volt [dict get $kit ${found}_VOLTAGE]
  if {$kit_volt != $volt($corner)} {
    kit_fail "corner $corner: $volt($corner) V, the kit's $found corner $kit_volt V"
    set relation differs
  }
  # The temperature is the Liberty header's, as the set-up's is; config.mk
  # labels its BC and TC corners the other way round
  set kit_text "$found: [llength $kit_libs] libraries, $kit_volt V, $temp($corner) C"
  set label_temp [string trimright [dict get $kit ${found}_TEMPERATURE] C]
  if {$label_temp != $temp($corner)} {
    append kit_text " (config.mk: $label_temp C)"
  }
  kit_row "corner $corner" $kit_text \
    "[llength $libs($corner)] libraries, $volt($corner) V, $temp($corner) C" $relation
}
set relation [expr {[llength [lsort -unique $kit_matched]] == [llength $kit_corner_names] ? "equal" : "removes"}]
if {[llength [lsort -unique $kit_matched]] != [llength $kit_matched]} {
  kit_fail "corners: two corners of the set-up are one kit corner"
  set relation adds
}
set kit_rows [linsert $kit_rows $corner_row \
  [list corners [join $kit_corner_names ", "] [join [dict keys $corner_tag] ", "] $relation]]

# Layer ranges: within the kit's, on layers that the kit's setRC.tcl gives values
set fh [open [dict get $kit SET_RC_TCL] r]
set kit_rc_layers [lmap {match layer} [regexp -all -inline {set_layer_rc\s+-layer\s+(M[0-9]+)} [read $fh]] {set layer}]
close $fh
set kit_ranges [list signal [list [dict get $kit MIN_ROUTING_LAYER] [dict get $kit MAX_ROUTING_LAYER]] \
  clock [list [dict get $kit MIN_CLK_ROUTING_LAYER] [dict get $kit MAX_ROUTING_LAYER]]]
foreach level $levels {
  foreach kind {signal clock} {
    lassign [dict get $kit_ranges $kind] kit_lo kit_hi
    lassign [set ${kind}_layers($level)] lo hi
    set label "$kind layers $level"
    set relation equal
    if {[layer_number $lo] > [layer_number $hi]} {
      kit_fail "$label: $lo-$hi is empty"
      set relation differs
    } elseif {[layer_number $lo] < [layer_number $kit_lo] || [layer_number $hi] > [layer_number $kit_hi]} {
      kit_fail "$label: $lo-$hi is wider than the kit's $kit_lo-$kit_hi"
      set relation loosens
    } elseif {$lo ne $kit_lo || $hi ne $kit_hi} {
      set relation tightens
    }
    for {set n [layer_number $lo]} {$n <= [layer_number $hi]} {incr n} {
      if {![in_list M$n $kit_rc_layers]} {
        kit_fail "$label: M$n has no values in the kit's setRC.tcl"
        set relation loosens
      }
    }
    kit_row $label "$kit_lo-$kit_hi" "$lo-$hi" $relation
  }
}

# Tracks: every line of the set-up's track file is one of the kit's
set kit_tracks [track_lines [dict get $kit MAKE_TRACKS]]
set generated_tracks [track_lines $make_tracks]
set extra [minus $generated_tracks $kit_tracks]
if {[llength $extra] > 0} {
  kit_fail "tracks: [llength $extra] line(s) not in the kit's track file, first: [lindex $extra 0]"
  set relation adds
} elseif {[llength [minus $kit_tracks $generated_tracks]] > 0} {
  set relation removes
} else {
  set relation equal
}
set track_layers [lsort -unique [lmap line $kit_tracks {lindex $line 1}]]
kit_row tracks "[file tail [dict get $kit MAKE_TRACKS]]: [llength $kit_tracks] lines ([join $track_layers { }])" \
  "[file tail $make_tracks]: [llength $generated_tracks] lines" $relation

# Don't-use lists: every cell that the kit bars stays barred
foreach {item label list} [list synth_dont_use "don't-use, synthesis" $synth_dont_use \
                                dont_use "don't-use, placement on" $dont_use] {
  set barred [barred_cells $list $kit_cells]
  set missing [minus $kit_barred $barred]
  set generated_text "[llength $list] entries, [llength $barred] cells"
  if {[llength $missing] == 0} {
    set relation [expr {[llength $barred] > [llength $kit_barred] ? "tightens" : "equal"}]
  } else {
    set omitted {}
    foreach entry $kit_dont_use {
      set left [minus [barred_cells [list $entry] $kit_cells] $barred]
      if {[llength $left] > 0} {
        lappend omitted "``$entry`` ([llength $left] cells)"
      }
    }
    append generated_text "; leaves [join $omitted {, }]"
    set left [undeclared $item $missing]
    if {[llength $left] > 0} {
      kit_fail "$label: leaves [llength $left] cell(s) that the kit's don't-use list bars,\
        first: [join [lrange $left 0 4] {, }]"
      set relation loosens
    } else {
      set relation "loosens, declared"
    }
  }
  kit_row $label "[join [lmap entry $kit_dont_use {string cat `` $entry ``}] { }]: [llength $kit_barred] cells" \
    $generated_text $relation
}

# Cell lists
set kit_cts [dict get $kit CTS_BUF_LIST]
set kit_choice "none: any cell not barred"
compare_cells cts "clock tree buffers" [concat $cts_buffers $cts_root_buffer] $kit_cts \
  [expr {$kit_cts eq "" ? $kit_choice : [cells_text $kit_cts]}]
compare_cells cts "clock tree inverters" $cts_inverters $kit_cts \
  [expr {$kit_cts eq "" ? $kit_choice : [cells_text $kit_cts]}]
compare_cells hold "hold buffers" $hold_buffers "" \
  "any cell not barred (HOLD_BUF_CELL [cells_text [dict get $kit HOLD_BUF_CELL]] is not read)"
foreach {label generated name} [list "tie high" $tie_hi TIEHI_CELL_AND_PORT \
                                     "tie low" $tie_lo TIELO_CELL_AND_PORT \
                                     "synthesis buffer" $min_buffer MIN_BUF_CELL_AND_PORTS] {
  set kit_value [dict get $kit $name]
  compare_cells tie $label [lrange $generated 0 0] [lrange $kit_value 0 0] \
    "[cells_text [lrange $kit_value 0 0]], pins [join [lrange $kit_value 1 end] { }]" \
    ", pins [join [lrange $generated 1 end] { }]"
  if {[lrange $generated 1 end] ne [lrange $kit_value 1 end]} {
    kit_fail "$label: pins [lrange $generated 1 end], the kit's [lrange $kit_value 1 end]"
  }
}
compare_cells tap tap [list $tap_cell] [dict get $kit TAP_CELL_NAME] [cells_text [dict get $kit TAP_CELL_NAME]]
set kit_fill [dict get $kit FILL_CELLS]
foreach {label cells} [list "filler" $fill_cells "filler, routed" $fill_all "decap" $decap_cells] {
  compare_cells filler $label $cells $kit_fill [cells_text $kit_fill]
}
set scan_cells [lmap {plain scan} $scan_map {set scan}]
compare_cells scan "scan" [concat [lmap {plain scan} $scan_map {set plain}] $scan_cells] "" \
  "none; the don't-use list bars ``SDF*``"

# Cells that the block files name outside comments (a name with a wildcard
# stands for the kit's cells that it matches). The stages read them from the
# clock tree on, under the don't-use list of placement on: each must be in the
# kit's libraries, left usable by that list, and, where the kit's list bars
# it, covered by that list's declared departure.
set block_cells {}
foreach path $block_files {
  set fh [open [need_file $path] r]
  set number 0
  foreach line [split [read $fh] "\n"] {
    incr number
    if {[string match "#*" [string trim $line]]} {
      continue
    }
    foreach name [regexp -all -inline {[A-Za-z0-9_*?]*_ASAP7_75t_[A-Za-z*?]+} $line] {
      set cells [expr {[string match {*[*?]*} $name] ? [barred_cells [list $name] $kit_cells] : [list $name]}]
      if {[llength $cells] == 0} {
        kit_fail "$path:$number: $name matches no cell of the kit's libraries"
      }
      foreach cell $cells {
        dict lappend block_cells $cell "$path:$number"
      }
    }
  }
  close $fh
}
set relation tightens
dict for {cell places} $block_cells {
  set place [lindex $places 0]
  if {![in_list $cell $kit_cells]} {
    kit_fail "$place: $cell not in the kit's libraries"
    set relation adds
  } elseif {[llength [undeclared dont_use [barred_cells $kit_barred [list $cell]]]] > 0} {
    kit_fail "$place: $cell barred by the kit's don't-use list"
    set relation loosens
  } elseif {[llength [barred_cells $dont_use [list $cell]]] > 0} {
    kit_fail "$place: $cell barred by the set-up's don't-use list"
    set relation loosens
  } elseif {[in_list $cell $kit_barred] && $relation eq "tightens"} {
    set relation "loosens, declared"
  }
}
kit_row "block files" "none: any cell not barred" [cells_text [lsort [dict keys $block_cells]]] $relation

# A declared departure that no item needs
foreach item [dict keys $kit_departures] {
  if {![dict exists $kit_departures_used $item]} {
    kit_fail "declared departure $item is not needed: remove it from kit_departures"
  }
}

if {[llength $kit_failures] > 0} {
  foreach failure $kit_failures {
    puts stderr "setup_gen: FAIL $failure"
  }
  puts stderr "setup_gen: the set-up adds to or loosens the kit in [llength $kit_failures] place(s); no file written"
  exit 1
}
set declared [lsearch -all -inline -index 3 $kit_rows "loosens, declared"]
puts "setup_gen: kit comparison: [expr {[llength $kit_rows] - [llength $declared]}] items equal, remove or\
  tighten the kit's; [llength $declared] loosen it as declared ([join [lmap row $declared {lindex $row 0}] {; }])"

# Write setup.tcl
file mkdir $out_dir
set fh [open $out_dir/setup.tcl w]
puts $fh "# Generated by flow/lib/setup_gen.tcl from $platform_dir; do not edit."
puts $fh "set platform_dir [list $platform_dir]"
puts $fh "set corners {ss tt ff}"
puts $fh "set corner_use(ss) {setup hold}"
puts $fh "set corner_use(tt) {power ir}"
puts $fh "set corner_use(ff) {hold}"
foreach {corner tag} $corner_tag {
  puts $fh "set corner_voltage($corner) $volt($corner)"
  puts $fh "set corner_temperature($corner) $temp($corner)"
  puts $fh "set lib_files($corner) {\n  [join $libs($corner) "\n  "]\n}"
  puts $fh "set sram_lib_files($corner) {\n  [join $sram_libs($corner) "\n  "]\n}"
}
puts $fh "set vt_flavours [list $vts]"
puts $fh "set tech_lef [list $tech_lef]"
puts $fh "set cell_lefs {\n  [join $cell_lefs "\n  "]\n}"
puts $fh "set sram_lefs {\n  [join $sram_lefs "\n  "]\n}"
puts $fh "set sram_masters [list $sram_masters]"
puts $fh "set make_tracks [list $make_tracks]"
puts $fh "set set_rc [list $set_rc]"
puts $fh "set extra_layer_rc [list $extra_layer_rc]"
puts $fh "set site $site"
puts $fh "set row_height $row_height"
foreach level $levels {
  puts $fh "set signal_layers($level) [list $signal_layers($level)]"
  puts $fh "set clock_layers($level) [list $clock_layers($level)]"
  puts $fh "set power_layers($level) [list $power_layers($level)]"
}
puts $fh "set dont_use [list $dont_use]"
puts $fh "set synth_dont_use [list $synth_dont_use]"
foreach var {tie_hi tie_lo tap_cell fill_cells decap_cells cts_buffers cts_root_buffer
             cts_inverters hold_buffers min_buffer scan_map scan_pins} {
  puts $fh "set $var [list [set $var]]"
}
close $fh

# Layout outputs: extraction rules, cell layouts for the GDS, KLayout technology
# (read by the routing, final and GDS stages only, so that earlier stages keep
# their inputs)
set rcx_rules [need_file $platform_dir/rcx_patterns.rules]
set gds_files {}
foreach vt $vts {
  lappend gds_files [need_file $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds]
}
set klayout_tech [need_file $platform_dir/KLayout/asap7.lyt]
set fh [open $out_dir/layout.tcl w]
puts $fh "# Generated by flow/lib/setup_gen.tcl from $platform_dir; do not edit."
puts $fh "set rcx_rules [list $rcx_rules]"
puts $fh "set gds_files [list $gds_files]"
puts $fh "set klayout_tech [list $klayout_tech]"
puts $fh "set gds_allow_empty {fakeram.*}"
puts $fh "set fill_cells_all [list $fill_all]"
close $fh

# Readable summary
set fh [open $out_dir/setup_summary.txt w]
puts $fh "Flow set-up generated from $platform_dir"
puts $fh ""
puts $fh "Corners"
foreach {corner tag} $corner_tag {
  puts $fh [format "  %-3s %s V %s C  %d cell libraries + %d SRAM (typical) libraries" \
    $corner $volt($corner) $temp($corner) [llength $libs($corner)] [llength $sram_libs($corner)]]
}
puts $fh "  ss: setup and hold; tt: power and IR; ff: hold"
puts $fh ""
puts $fh "Vt flavours: $vts (LVT main; SLVT by repair only)"
puts $fh "Tech LEF: [file tail $tech_lef]"
puts $fh "Cell LEFs: [join [lmap f $cell_lefs {file tail $f}] {, }]"
puts $fh "SRAM LEFs: [join [lmap f $sram_lefs {file tail $f}] {, }]"
puts $fh "Tracks: [file tail $make_tracks] (platform)"
puts $fh ""
puts $fh "Layers"
foreach level $levels {
  puts $fh "  $level: signals [join $signal_layers($level) ..], clock [join $clock_layers($level) ..], power $power_layers($level)"
}
puts $fh "  Added RC: $extra_layer_rc"
puts $fh ""
puts $fh "Don't use: $dont_use"
puts $fh "Synthesis also excludes: SDF*, ICG* (inferred only; instantiated cells stay)"
puts $fh ""
puts $fh "Tie: [lindex $tie_hi 0], [lindex $tie_lo 0]"
puts $fh "Tap: $tap_cell"
puts $fh "Filler: $fill_cells"
puts $fh "Decap: $decap_cells"
puts $fh "Clock buffers: $cts_buffers (root $cts_root_buffer)"
puts $fh "Clock inverters: $cts_inverters"
puts $fh "Hold buffers: $hold_buffers"
puts $fh "Scan flops:"
foreach {plain scan} $scan_map { puts $fh "  $plain -> $scan" }

# Comparison with the kit, as a reStructuredText table
proc wrap_text {text width} {
  set lines {}
  set line ""
  foreach word [split $text " "] {
    if {$line eq ""} {
      set line $word
    } elseif {[string length "$line $word"] <= $width} {
      append line " $word"
    } else {
      lappend lines $line
      set line $word
    }
  }
  lappend lines $line
  return $lines
}
proc rst_table {widths header rows} {
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set out [list $rule]
  foreach row [concat [list $header] $rows] {
    set cells {}
    set height 1
    foreach text $row width $widths {
      set wrapped [wrap_text $text $width]
      lappend cells $wrapped
      set height [expr {max($height, [llength $wrapped])}]
    }
    for {set i 0} {$i < $height} {incr i} {
      set line ""
      foreach wrapped $cells width $widths {
        append line [format "%-*s  " $width [lindex $wrapped $i]]
      }
      lappend out [string trimright $line]
    }
    if {$row eq $header} {
      lappend out $rule
    }
  }
  lappend out $rule
  return [join $out "\n"]
}
puts $fh ""
puts $fh "Comparison with the kit: config.mk (ASAP7_USE_VT=$kit_use_vt), its track file,"
puts $fh "setRC.tcl and the cells of its Liberty and LEF files, read at generation"
puts $fh ""
puts $fh [rst_table {26 38 38 17} {Item "Kit's value" "Generated value" Relation} $kit_rows]
puts $fh ""
puts $fh "Declared departures (kit_departures in setup_gen.tcl): [join [lmap {item patterns} $kit_departures {string cat $item ": " [join $patterns " "]}] {; }]"
close $fh
puts "setup_gen: wrote $out_dir/setup.tcl, $out_dir/layout.tcl and $out_dir/setup_summary.txt"
