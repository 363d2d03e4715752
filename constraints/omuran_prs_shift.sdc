# omuran_prs, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift mode: the scan enable is held at 1, so every flop loads its scan input
set_case_analysis 1 [get_ports scan_en]

source constraints/omuran_prs_ports.sdc
