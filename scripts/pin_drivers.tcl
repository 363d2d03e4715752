# Where the drivers of the partitions' header data pins stand: for each named
# partition, the offset of each hb_data net's driving cell from its pin (um,
# 10th, 50th and 90th percentile), and the cells by unit in one box.
# Environment: SETUP, BLOCK, OUT_DIR, THREADS, PART_VIEWS as the flow's stages;
# ODB (a placed top database).
set lib_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow lib]
source $lib_dir/common.tcl
read_physical
read_db $::env(ODB)
set blk [ord::get_db_block]
foreach pname {u_eng6 u_eng2 u_eng5 u_eng1} {
  set inst [$blk findInst $pname]
  set dx {}; set dy {}; set n 0; set far 0
  foreach it [$inst getITerms] {
    set mt [$it getMTerm]
    if {![string match hb_data* [$mt getName]]} continue
    set net [$it getNet]; if {$net eq "NULL"} continue
    foreach o [$net getITerms] {
      if {[$o isOutputSignal]} {
        set oi [$o getInst]
        lassign [$oi getLocation] x y
        lassign [$it getAvgXY] ok px py
        lappend dx [expr {($x-$px)/1000.0}]
        lappend dy [expr {($y-$py)/1000.0}]
        incr n
      }
    }
  }
  set dx [lsort -real $dx]; set dy [lsort -real $dy]
  puts [format "%s: %d hb_data pins; driver dx p10 %.1f p50 %.1f p90 %.1f; dy p10 %.1f p50 %.1f p90 %.1f" $pname $n [lindex $dx [expr {$n/10}]] [lindex $dx [expr {$n/2}]] [lindex $dx [expr {9*$n/10}]] [lindex $dy [expr {$n/10}]] [lindex $dy [expr {$n/2}]] [lindex $dy [expr {9*$n/10}]]]
}
# cell count by unit in the band in front of u_eng6's hb pins
set cnt [dict create]
foreach i [$blk getInsts] {
  if {[[$i getMaster] isBlock]} continue
  lassign [$i getLocation] x y
  set x [expr {$x/1000.0}]; set y [expr {$y/1000.0}]
  if {$x>=340 && $x<=395 && $y>=128 && $y<=140} {
    set u [lindex [split [$i getName] /] 0]
    if {[string first / [$i getName]] < 0} {set u top}
    dict incr cnt $u
  }
}
puts "cells in x 340-395 y 128-140: $cnt"
