# Routed session: OpenRCX on the routed database as read (rules and corner of
# scripts/rc_correlation.tcl), then per net and routing layer: ground and coupling
# capacitance of the layer's RC segments (layer of each segment from its wire shape),
# coupling to nets of the spine buses and of u_column*; routed length per layer and
# vias per cut from drt::route_layer_lengths. Env: ODB, RULES, OUT (prefix), LIMIT
set t0 [clock milliseconds]
set_thread_count 4
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(OUT)
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 0}]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
puts "extracted [expr {([clock milliseconds] - $t0) / 1000.0}] s"
set names {}
foreach layer [$tech getLayers] { lappend names [$layer getName] }
set fl [open ${out}_lengths.txt w]
puts $fl "net [join $names { }]"
set fr [open ${out}_rcx.txt w]
puts $fr "net layer tot_fF gnd_fF cc_fF cc_bus_fF cc_col_fF nseg"
set fn [open ${out}_nets.txt w]
puts $fn "net total_fF gnd_node_fF cc_fF ncc"
set n 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set name [$net getName]
  puts $fl "[list $name] [drt::route_layer_lengths $wire]"
  array unset node_layer
  array unset gnd
  array unset cc
  array unset ccb
  array unset ccc
  array unset nseg
  array unset tot
  set gnd_r 0.0
  foreach rseg [$net getRSegs] {
    set sid [$rseg getShapeId]
    set lname "?"
    if {$sid >= 0} {
      set shape [$wire getShape $sid]
      set tl [$shape getTechLayer]
      if {[$shape isVia]} {
        set lname via
      } elseif {$tl ne "NULL"} {
        set lname [$tl getName]
      }
    }
    set node_layer([$rseg getTargetNode]) $lname
    # with miller 1: ground plus coupling, as the STA reads the SPEF; with 0: ground
    set g [$rseg getCapacitance 0 1.0]
    set g0 [$rseg getCapacitance 0 0.0]
    set gnd_r [expr {$gnd_r + $g}]
    if {![info exists gnd($lname)]} {
      set gnd($lname) 0.0; set cc($lname) 0.0; set ccb($lname) 0.0; set ccc($lname) 0.0; set nseg($lname) 0; set tot($lname) 0.0
    }
    set gnd($lname) [expr {$gnd($lname) + $g0}]
    set tot($lname) [expr {$tot($lname) + $g}]
    incr nseg($lname)
  }
  set gnd_n 0.0
  set cc_t 0.0
  set ncc 0
  foreach cap [$net getCapNodes] {
    set gnd_n [expr {$gnd_n + [$cap getCapacitance]}]
    set id [$cap getId]
    set lname [expr {[info exists node_layer($id)] ? $node_layer($id) : "node"}]
    if {![info exists cc($lname)]} {
      set gnd($lname) 0.0; set cc($lname) 0.0; set ccb($lname) 0.0; set ccc($lname) 0.0; set nseg($lname) 0; set tot($lname) 0.0
    }
    set cid [$cap getId]
    foreach seg [$cap getCCSegs] {
      set c [$seg getCapacitance 0]
      set src [$seg getSourceCapNode]
      set other [expr {[$src getId] == $cid ? [$seg getTargetCapNode] : $src}]
      set oname [[$other getNet] getName]
      set cc($lname) [expr {$cc($lname) + $c}]
      set cc_t [expr {$cc_t + $c}]
      incr ncc
      if {[regexp {rv_data|chain_data|lane_data|hdr_data} $oname]} {
        set ccb($lname) [expr {$ccb($lname) + $c}]
      }
      if {[string match u_column* $oname]} {
        set ccc($lname) [expr {$ccc($lname) + $c}]
      }
    }
  }
  foreach lname [array names cc] {
    puts $fr [format "%s %s %.6f %.6f %.6f %.6f %.6f %d" [list $name] $lname $tot($lname) $gnd($lname) $cc($lname) $ccb($lname) $ccc($lname) $nseg($lname)]
  }
  puts $fn [format "%s %.6f %.6f %.6f %d" [list $name] $gnd_r $gnd_n $cc_t $ncc]
  incr n
  if {$limit > 0 && $n >= $limit} { break }
}
close $fl
close $fr
close $fn
puts "ROUTED_RC_DONE $n nets [expr {([clock milliseconds] - $t0) / 1000.0}] s"
