# Hold buffers of a clock tree database (instances named hold<N>, as repair_timing
# names them) by class: the terminal loads reached through hold buffers. scan hop:
# an SI pin fed by a flop; scan entry: an SI pin fed from a port; SRAM input;
# other data. Environment: SETUP, ODB.
source $::env(SETUP)
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
read_db $::env(ODB)
set block [ord::get_db_block]
proc is_hold {inst} { return [regexp {(^|/)hold[0-9]+$} [$inst getName]] }
proc is_buf {inst} { return [regexp {^(BUF|HB)} [[$inst getMaster] getName]] }
# the first non-hold-buffer driver upstream of a net
proc source_of {net} {
  for {set i 0} {$i < 50} {incr i} {
    if {[llength [$net getBTerms]] > 0} { return port }
    set drv ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv [$it getInst] } }
    if {$drv eq ""} { return none }
    if {[is_hold $drv] || [regexp {^(input|output)[0-9]+$} [$drv getName]]} {
      set net [[$drv findITerm A] getNet]
      continue
    }
    return [expr {[string match SDFH* [[$drv getMaster] getName]] ? "flop" : "other"}]
  }
  return none
}
set counts {}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  set nets [list [[$inst findITerm Y] getNet]]
  set class other
  set rank 0
  set kinds {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]] > 0} { continue }
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} continue
      set load [$it getInst]
      if {[is_hold $load]} { lappend nets [[$load findITerm Y] getNet]; continue }
      set master [[$load getMaster] getName]
      set pin [[$it getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        set c [expr {[source_of [[$inst findITerm A] getNet]] eq "flop" ? "scan hop" : "scan entry"}]
        set r 3
      } elseif {[string match fakeram* $master]} {
        set c "SRAM input"; set r 2
      } else {
        set c "other data"; set r 1
      }
      if {$r > $rank} { set rank $r; set class $c }
      dict set kinds $r 1
    }
  }
  dict incr counts $class
  if {$rank == 3 && [dict size $kinds] > 1} { dict incr counts "  of which also to data or SRAM" }
}
puts [format "HOLD %s: %d hold buffers" $::env(ODB) $total]
foreach c {"scan hop" "scan entry" "  of which also to data or SRAM" "SRAM input" "other data" other} {
  if {[dict exists $counts $c]} { puts [format "HOLD   %-11s %5d" $c [dict get $counts $c]] }
}
