# prs_engine: placement variables
set place_density 0.62
set cell_pad 0
# Longest wire without a buffer (um)
set max_wire_length 100

# Four scan chains, scan_in[i] -> scan_out[i], ports on the south edge
set scan_layout south
set scan_in_ports {}
set scan_out_ports {}
for {set i 0} {$i < 4} {incr i} {
  lappend scan_in_ports "scan_in\[$i\]"
  lappend scan_out_ports "scan_out\[$i\]"
}
