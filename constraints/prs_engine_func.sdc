# prs_engine, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Functional mode: scan shift is off, so the scan enable is held at 0
set_case_analysis 0 [get_ports scan_en]

source constraints/prs_engine_ports.sdc
