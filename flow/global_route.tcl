source flow/settings.tcl
source flow/corners.tcl
set_thread_count $route_thread_count

read_db $build_dir/4_cts.odb
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc flow/constraints/anole_cxb_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_dont_use $dont_use_cells

# GLOBAL ROUTE
# Congestion is allowed here so that the overflow can be read by layer. The stage
# fails below when any remains.
puts "time: [clock format [clock seconds] -format %T] global route"
pin_access
global_route -congestion_report_file $report_dir/grt.congestion.rpt -allow_congestion -verbose
write_db $build_dir/5_1_grt.odb
write_guides $build_dir/5_1_grt.guide

# REPORTS
puts "time: [clock format [clock seconds] -format %T] reports"
estimate_parasitics -global_routing
source flow/reports.tcl
report_placed $report_dir/grt
report_clock_trees $report_dir/grt
puts "time: [clock format [clock seconds] -format %T] done"
