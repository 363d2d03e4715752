# Synthesis of one block with Yosys (run as: yosys -c synth.tcl).
# Environment: BLOCK, SETUP (setup.tcl), FILES (RTL list), OUT_DIR,
#   BLACKBOXES (modules to keep as black boxes), CLOCK_PERIOD (ps),
#   FLOW_HOME.
yosys -import
package require json

set block $::env(BLOCK)
set out_dir $::env(OUT_DIR)
set blackboxes $::env(BLACKBOXES)
set clock_period $::env(CLOCK_PERIOD)
source $::env(SETUP)
file mkdir $out_dir/reports

# Map to LVT at SS; all flavours and the SRAMs are known as black boxes
set map_libs [lsearch -all -inline $lib_files(ss) *_LVT_*]
set seq_lib [lsearch -inline $map_libs *_SEQ_*]
foreach lib [concat $lib_files(ss) $sram_lib_files(ss)] {
  read_liberty -lib $lib
}
set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $synth_dont_use {
  lappend dont_use_args -dont_use $cell
}

# RTL
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $block]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(FILES)
hierarchy -check -top $block

# Registers that the RTL copies on purpose (keep on the variable): one flop per
# bit, kept, so that opt_merge does not join the copies again
splitcells w:* a:keep %i %ci1 t:*dff* %i
setattr -set keep 1 w:* a:keep %i %ci1 t:*dff* %i

# Units: the first level of submodules (also inside generate blocks). Slang
# names each instance's module <module>$<block>.<instance path>. Synchronisers
# are kept too, so that their registers can be found later. The rest is flattened.
set paths {}
foreach module [split [tee -q -s result.string select -list-mod *] "\n"] {
  set module [string trim $module]
  if {[regexp "^(\[^\$\]+)\\\$$block\\.(.+)\$" $module -> name path]} {
    dict set paths $path $module
  }
}
set units {}
set syncs {}
dict for {path module} $paths {
  set nested 0
  dict for {other m} $paths {
    if {[string first "$other." $path] == 0} {
      set nested 1
    }
  }
  if {!$nested} {
    lappend units $path
    setattr -mod -set keep_hierarchy 1 $module
  }
  if {[regexp {^prs_sync\$} $module]} {
    lappend syncs $path
    setattr -mod -set keep_hierarchy 1 $module
  }
}

# Generic synthesis; adders as Kogge-Stone carry logic, no full-adder cells
synth -top $block -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Register names: name flops after the wires they drive
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge

# Flops: DFFHQN (scan twin SDFH); then combinational logic for delay
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero
set constr $out_dir/abc.constr
set fh [open $constr w]
puts $fh "set_driving_cell [lindex $min_buffer 0]"
puts $fh "set_load 3.898"
close $fh
abc -D $clock_period -script $::env(FLOW_HOME)/scripts/abc_speed.script \
  {*}$liberty_args {*}$dont_use_args -constr $constr
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf {*}$min_buffer
tee -o $out_dir/reports/synth_check.txt check -mapped
check -assert -mapped

# Black-box instances carry no parameters (the netlist readers take none)
foreach module $blackboxes {
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# Netlist
write_verilog -noexpr -noattr -nohex -nodec $out_dir/1_synth.v

# Synchroniser registers, by the instance prefix they get in OpenROAD:
# <unit>/<rest of the path> inside a unit, else the path itself
set fh [open $out_dir/sync_regs.txt w]
foreach path $syncs {
  set prefix $path
  foreach unit $units {
    if {$unit ne $path && [string first "$unit." $path] == 0} {
      set prefix "$unit/[string range $path [string length $unit.] end]"
    }
  }
  set flops {}
  foreach line [split [tee -q -s result.string select -list "[dict get $paths $path]/t:DFF*"] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
      lappend flops [string range $line [string first / $line]+1 end]
    }
  }
  puts $fh [concat [list $prefix] $flops]
}
close $fh

# Reports: Yosys statistics and a cell count by unit
set stat_libs {}
foreach lib [concat $lib_files(ss) $sram_lib_files(ss)] {
  lappend stat_libs -liberty $lib
}
# stat reads the Liberty files again: drop its file messages
proc stat_to_file {path args} {
  tee -q -o $path.tmp stat {*}$args
  set fh [open $path.tmp r]
  set lines [split [read $fh] "\n"]
  close $fh
  file delete $path.tmp
  set fh [open $path w]
  puts $fh [join [lsearch -all -inline -not $lines {Found gzip magic*}] "\n"]
  close $fh
}
stat_to_file $out_dir/reports/synth_stat.txt -top $block {*}$stat_libs
stat_to_file $out_dir/reports/synth_stat.json -json -top $block {*}$stat_libs
set fh [open $out_dir/reports/synth_stat.json r]
set text [read $fh]
close $fh
set stat [json::json2dict $text]
set modules [dict get $stat modules]

# Macro areas from the SRAM Liberty files
set macro_area {}
foreach lib $sram_lib_files(ss) {
  set fh [open $lib r]
  set text [read $fh]
  close $fh
  regexp {area\s*:\s*([0-9.]+)} $text -> area
  dict set macro_area [file rootname [file tail $lib]] $area
}

# Cells, flops, macros and macro area of a module with its kept submodules
proc module_totals {modules name macro_area} {
  set cells 0
  set flops 0
  set macros 0
  set macros_um2 0.0
  dict for {type count} [dict get $modules "\\$name" num_cells_by_type] {
    set sub [string trimleft $type "\\"]
    if {[dict exists $modules "\\$sub"]} {
      lassign [module_totals $modules $sub $macro_area] c f mc ma
      incr cells [expr {$count * $c}]
      incr flops [expr {$count * $f}]
      incr macros [expr {$count * $mc}]
      set macros_um2 [expr {$macros_um2 + $count * $ma}]
    } elseif {[dict exists $macro_area $sub]} {
      incr cells $count
      incr macros $count
      set macros_um2 [expr {$macros_um2 + $count * [dict get $macro_area $sub]}]
    } else {
      incr cells $count
      if {[string match {DFF*} $sub] || [string match {SDF*} $sub]} {
        incr flops $count
      }
    }
  }
  return [list $cells $flops $macros $macros_um2]
}

# Standard-cell area: Yosys area (with submodules) less the macros
set fh [open $out_dir/reports/synth_cells.txt w]
puts $fh "Synthesis cell count of $block (mapped at SS, LVT; area in um2 without macros)"
puts $fh [format "%-24s %-20s %8s %7s %6s %10s" unit module cells flops macros std_area]
set unit_cells 0
set unit_area 0.0
foreach inst [lsort $units] {
  set module [dict get $paths $inst]
  lassign [module_totals $modules $module $macro_area] cells flops macros macros_um2
  set area [expr {[dict get $modules "\\$module" area] - $macros_um2}]
  incr unit_cells $cells
  set unit_area [expr {$unit_area + $area}]
  puts $fh [format "%-24s %-20s %8d %7d %6d %10.1f" $inst [lindex [split $module \$] 0] $cells $flops $macros $area]
}
lassign [module_totals $modules $block $macro_area] cells flops macros macros_um2
set area [expr {[dict get $modules "\\$block" area] - $macros_um2}]
puts $fh [format "%-24s %-20s %8d %7s %6s %10.1f" (top-level) $block [expr {$cells - $unit_cells}] "" "" [expr {$area - $unit_area}]]
puts $fh [format "%-24s %-20s %8d %7d %6d %10.1f" total "" $cells $flops $macros $area]
close $fh
puts "synth: wrote $out_dir/1_synth.v"
