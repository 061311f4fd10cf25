source /opt/signoff/sdc.tcl
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name axi_clk -period 2000 [get_ports axi_clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_input_delay {*}[at_mean_arrival clk] -max 400 [get_ports -filter "direction == input" chi_*]
