source /opt/signoff/sdc.tcl

# CLOCKS
# Both clock ports carry the 100 MHz tester clock in shift.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift: every scan flop takes SI, the clock gates are open and the reset
# synchronizers are bypassed, with both resets held inactive by the tester.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports axi_rst_n]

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

# SCAN PORTS
set_input_delay {*}[at_mean_arrival clk] -max 2000 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival clk] -max 2000 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# Outputs still toggle while the chains shift, so they keep their functional budgets.
set chi_inputs [get_ports -filter "direction == input" chi_*]
set chi_outputs [get_ports -filter "direction == output" chi_*]
set_input_delay {*}[at_mean_arrival clk] -max 400 $chi_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $chi_inputs
set_output_delay {*}[at_mean_arrival clk] -max 400 $chi_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $chi_outputs

set cxl_inputs [get_ports -filter "direction == input" cxl_*]
set cxl_outputs [get_ports -filter "direction == output" cxl_*]
set_input_delay {*}[at_mean_arrival clk] -max 500 $cxl_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $cxl_inputs
set_output_delay {*}[at_mean_arrival clk] -max 500 $cxl_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $cxl_outputs

set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}[at_mean_arrival axi_clk] -max 900 $axi_inputs
set_input_delay {*}[at_mean_arrival axi_clk] -min 0 $axi_inputs
set_output_delay {*}[at_mean_arrival axi_clk] -max 900 $axi_outputs
set_output_delay {*}[at_mean_arrival axi_clk] -min 0 $axi_outputs
