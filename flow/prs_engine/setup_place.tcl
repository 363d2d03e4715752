# prs_engine: placement variables
set place_density 0.62
set cell_pad 0
# Longest wire without a buffer (um)
set max_wire_length 100
# Timing repair at placement: endpoints to repair (%), buffers it may add (% of
# instances), utilization of the core it may reach (%)
set repair_tns_percent 100
set repair_buffer_percent 5
set repair_max_utilization 75

# Four scan chains, scan_in[i] -> scan_out[i], ports on the south edge
set scan_layout south
set scan_in_ports {}
set scan_out_ports {}
for {set i 0} {$i < 4} {incr i} {
  lappend scan_in_ports "scan_in\[$i\]"
  lappend scan_out_ports "scan_out\[$i\]"
}
