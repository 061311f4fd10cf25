source flow/settings.tcl
source flow/libraries.tcl

read_db $build_dir/3_1_gpl.odb
read_sdc flow/constraints/anole_cxb_func.sdc
source $platform_dir/setRC.tcl
# Clock wires are estimated on M5, whose resistance is far below the platform's clock figure.
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_dont_use $dont_use_cells
estimate_parasitics -placement

# SETUP REPAIR
# Each pass works on the worst endpoint only. A repair of every failing endpoint
# did not finish its first pass in 15 minutes on about 7,900 of them, while this
# form took about 7 minutes and moves many shared paths through Vt swaps.
puts "time: [clock format [clock seconds] -format %T] setup repair"
repair_timing -setup -repair_tns 0 -skip_gate_cloning -max_passes 200
global_connect

# A second pass reaches every failing endpoint with Vt swaps and upsizing only,
# which needs no new buffers and took about 8 minutes on run 09's database.
puts "time: [clock format [clock seconds] -format %T] setup repair of every endpoint"
repair_timing -setup -repair_tns 100 -skip_gate_cloning -skip_buffering -skip_pin_swap -max_passes 50
global_connect

# DETAILED PLACEMENT
puts "time: [clock format [clock seconds] -format %T] detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source flow/reports.tcl
report_placed $report_dir/place

write_db $build_dir/3_place.odb
write_verilog $build_dir/3_place.v
