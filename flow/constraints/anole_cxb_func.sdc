source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name axi_clk -period 2000 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional operation: shift is off and both reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]

# CHI PORTS
set chi_inputs [get_ports -filter "direction == input" chi_*]
set chi_outputs [get_ports -filter "direction == output" chi_*]
set_input_delay {*}[at_mean_arrival clk] -max 400 $chi_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $chi_inputs
set_output_delay {*}[at_mean_arrival clk] -max 400 $chi_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $chi_outputs

# CXL PORTS
set cxl_inputs [get_ports -filter "direction == input" cxl_*]
set cxl_outputs [get_ports -filter "direction == output" cxl_*]
set_input_delay {*}[at_mean_arrival clk] -max 500 $cxl_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $cxl_inputs
set_output_delay {*}[at_mean_arrival clk] -max 500 $cxl_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $cxl_outputs

# AXI4-LITE PORTS
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}[at_mean_arrival axi_clk] -max 900 $axi_inputs
set_input_delay {*}[at_mean_arrival axi_clk] -min 0 $axi_inputs
set_output_delay {*}[at_mean_arrival axi_clk] -max 900 $axi_outputs
set_output_delay {*}[at_mean_arrival axi_clk] -min 0 $axi_outputs

# SCAN PORTS
# The tester reads the chains only in shift. In functional operation the chain ends
# are still register outputs, so they keep a small budget and most of the period,
# because a chain can end far from the north edge.
set_input_delay {*}[at_mean_arrival clk] -max 100 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival clk] -max 100 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_out*]

# RESETS
# Both resets are asserted asynchronously and reach only the first stages of their
# synchronizers. The bound keeps the wire from the pin to those stages within one
# period of their clock, and hold does not apply to an asynchronous assertion. The
# zero input delay only names the clock of each pin, which the bound then replaces.
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival axi_clk] 0 [get_ports axi_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
