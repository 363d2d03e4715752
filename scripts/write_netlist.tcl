# Verilog netlist of a database for scripts/flat_timing.tcl
source $::env(SETUP)
set block $::env(BLOCK)

# routing layer names from first to last
proc layer_range {first last} {
  set names {}
  for {set i [string range $first 1 end]} {$i <= [string range $last 1 end]} {incr i} {
    lappend names M$i
  }
  return $names
}

# physical views; PART_LEF for the top
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
if {[info exists ::env(PART_LEF)] && $::env(PART_LEF) ne ""} {
  read_lef $::env(PART_LEF)
}
read_db $::env(ODB)

# netlist without physical-only cells
file mkdir [file dirname $::env(NETLIST)]
write_verilog -remove_cells [concat $tap_cell $fill_cells $decap_cells] $::env(NETLIST)

# SPEF: estimated parasitics at SS, development only
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat $lib_files(ss) $sram_lib_files(ss)] {
    read_liberty $lib
  }
  source $set_rc
  foreach {layer res} $extra_layer_rc {
    set_layer_rc -layer $layer -resistance $res
  }
  set_wire_rc -signal -layers [layer_range {*}$signal_layers($block)]
  set_wire_rc -clock -layers [layer_range {*}$clock_layers($block)]
  source [file dirname [info script]]/../flow/lib/layer_rc.tcl
  estimate_parasitics -placement -spef_file $::env(SPEF)
}
