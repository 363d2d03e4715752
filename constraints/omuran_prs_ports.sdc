# omuran_prs ports, derates and loads, shared by both modes

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads: every input, the clock and reset too
set period [get_property [get_clocks clk] period]
set inputs [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set outside [at_mean_arrival clk]

# header link, west edge
set header_inputs [get_ports {hdr_valid hdr_data[*] hdr_meta[*]}]
set_input_delay {*}$outside -max [expr {0.45 * $period}] $header_inputs
set_input_delay {*}$outside -min 0 $header_inputs
set_output_delay {*}$outside -max [expr {0.45 * $period}] [get_ports hdr_ready]
set_output_delay {*}$outside -min 0 [get_ports hdr_ready]

# vector link, east edge
set vector_outputs [get_ports {vec_valid vec_data[*] vec_meta[*] vec_kind[*]}]
set_input_delay {*}$outside -max [expr {0.5 * $period}] [get_ports vec_ready]
set_input_delay {*}$outside -min 0 [get_ports vec_ready]
set_output_delay {*}$outside -max [expr {0.5 * $period}] $vector_outputs
set_output_delay {*}$outside -min 0 $vector_outputs

# Scan pins: the tester drives and samples them at the package, so 10% of the
# period lies outside. In func the chains carry no function (scan_en is 0), but
# their paths stay timed at the full clock.
set scan_ports [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.1 * $period}] $scan_ports
set_input_delay {*}$outside -min 0 $scan_ports
set_output_delay {*}$outside -max [expr {0.1 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset is asynchronous at the pin and meets only the two-flop synchronizer, whose
# first stage may go metastable by design. Bound the wire, drop the hold check.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
