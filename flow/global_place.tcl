source flow/settings.tcl
source flow/libraries.tcl

read_db $build_dir/2_floorplan.odb
read_sdc flow/constraints/anole_cxb_func.sdc
source $platform_dir/setRC.tcl
# Clock wires are estimated on M5, whose resistance is far below the platform's clock figure.
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_dont_use $dont_use_cells

# SCAN FLOPS
source flow/scan_swap.tcl

# PORT BUFFERS
# The synthesis buffers go first, since repair after placement sizes and places its own.
remove_buffers
buffer_ports -inputs -outputs
# buffer_ports passes over inputs under case analysis, so the test pins get theirs by hand.
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets $port] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole netlist, so each constant
# pin gets a tie cell of its own before placement.
repair_tie_fanout -separation 2 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 2 [lindex $tie_low 0]/[lindex $tie_low 1]

# GLOBAL PLACEMENT
puts "time: [clock format [clock seconds] -format %T] global placement"
global_placement -timing_driven -routability_driven -density $place_density \
  -timing_driven_net_reweight_overflow $timing_overflow

# SCAN CHAINS
puts "time: [clock format [clock seconds] -format %T] scan chains"
source flow/scan_stitch.tcl
global_connect

# REPAIR
puts "time: [clock format [clock seconds] -format %T] repair"
estimate_parasitics -placement
# repair_design passes over nets held constant by case analysis, which would leave
# scan_en to drive every scan flop from one buffer. The test pins are freed for it.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_connect

# The cells are not legal yet. Detailed placement waits for setup repair, which
# would otherwise move them again.
write_db $build_dir/3_1_gpl.odb
write_verilog $build_dir/3_1_gpl.v
