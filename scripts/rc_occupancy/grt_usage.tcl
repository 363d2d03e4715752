# Global-route track capacity and usage of each gcell and routing layer M2..M7,
# as saved by the global router in the database. Env: GRT_ODB, OUT
read_db $::env(GRT_ODB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set tech [ord::get_db_tech]
set nx [llength [$grid getGridX]]
set ny [llength [$grid getGridY]]
set fh [open $::env(OUT) w]
puts $fh "grid $nx $ny [join [lrange [$grid getGridX] 0 1] { }] [join [lrange [$grid getGridY] 0 1] { }]"
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  for {set y 0} {$y < $ny} {incr y} {
    set cap {}
    set use {}
    for {set x 0} {$x < $nx} {incr x} {
      lappend cap [expr {int([$grid getCapacity $layer $x $y])}]
      lappend use [expr {int([$grid getUsage $layer $x $y])}]
    }
    puts $fh "cap $name $y $cap"
    puts $fh "use $name $y $use"
  }
}
close $fh
puts GRT_USAGE_DONE
