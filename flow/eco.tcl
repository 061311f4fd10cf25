source flow/settings.tcl
source flow/corners.tcl

read_db $build_dir/4_cts.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc flow/constraints/anole_cxb_func.sdc
estimate_parasitics -placement

# Cells as they were, so that only new and resized cells move at legalization.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# SETUP AND HOLD
# Gate cloning and pin swaps, which the clock-tree stage leaves out for run time,
# are allowed here on the endpoints that still fail. Unbounded, this took 101 minutes
# for 1,200 iterations on run 13's database, so the iterations are capped at about
# 25 minutes' worth.
puts "time: [clock format [clock seconds] -format %T] setup repair"
set eco_setup_passes 100
set eco_setup_iterations 300
repair_timing -setup -repair_tns 100 -max_passes $eco_setup_passes -max_iterations $eco_setup_iterations
puts "time: [clock format [clock seconds] -format %T] hold repair"
unset_dont_use [get_lib_cells [lmap cell $hold_delay_cells { string cat */ $cell }]]
repair_timing -hold -hold_margin $hold_margin_ps
set_dont_use [get_lib_cells [lmap cell $hold_delay_cells { string cat */ $cell }]]
global_connect

# LEGALIZATION
# The clock tree and the cells around the changes stay where they were.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[dict get $before $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

write_db $build_dir/4_eco.odb
write_verilog $build_dir/4_eco.v

# REPORTS
estimate_parasitics -placement
source flow/reports.tcl
report_clock_trees $report_dir/eco
report_placed $report_dir/eco
