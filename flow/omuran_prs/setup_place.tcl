# omuran_prs: placement variables
set place_density 0.62
set cell_pad 0
# Longest wire without a buffer (um). At 150 um (run 7) spine nets of 136 to
# 146 um, driven by a BUFx5 and routed on the lower layers of the channel,
# read 9.6 kOhm and 55 fF once extracted: 707 ps of slew at sign-off
set max_wire_length 80
# Timing repair at placement: endpoints to repair (%), buffers it may add (% of
# instances), utilization of the core it may reach (%)
set repair_tns_percent 100
set repair_buffer_percent 5
set repair_max_utilization 75

# Chains 32..39 hold the top's registers: inputs west, outputs east
set scan_layout west_east
set scan_in_ports {}
set scan_out_ports {}
for {set i 32} {$i < 40} {incr i} {
  lappend scan_in_ports "scan_in\[$i\]"
  lappend scan_out_ports "scan_out\[$i\]"
}

# Chains 4p..4p+3 pass through u_eng<p> (partitions in name order)
set parts [lsort -dictionary [lmap inst [macros_of prs_engine] {$inst getName}]]
set scan_links {}
for {set p 0} {$p < 8} {incr p} {
  set pins [list scan_en scan_en]
  for {set j 0} {$j < 4} {incr j} {
    set k [expr {4 * $p + $j}]
    lappend pins "scan_in\[$j\]" "scan_in\[$k\]" "scan_out\[$j\]" "scan_out\[$k\]"
  }
  lappend scan_links [lindex $parts $p] $pins
}
