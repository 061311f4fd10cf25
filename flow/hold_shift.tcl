source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
# The kit's clock gate view passes no edge with SE held at 1, so the timer reads a
# copy without that condition, as the views do.
source flow/views_liberty.tcl
foreach lib [timer_libs FF] { read_liberty $lib }
set_thread_count $thread_count
suppress_message STA 1212

# SHIFT MODE HOLD
# The clock-tree stage repairs hold with the functional constraints. In shift every
# chain hop from Q to SI is timed against the same tree, at the fast corner and with
# the mode's own 8 ps of uncertainty, so it is checked and repaired here alone.
read_db $build_dir/4_cts.odb
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc flow/constraints/anole_cxb_shift.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
estimate_parasitics -placement

report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $report_dir/cts.hold_shift_before.txt
set worst [sta::worst_slack_cmd min]
puts [format "hold shift: worst hold slack %.1f ps at FF before repair" [expr {$worst * 1e12}]]
if {$worst < 0} {
  unset_dont_use [get_lib_cells [lmap cell $hold_delay_cells { string cat */ $cell }]]
  repair_timing -hold -hold_margin 0
  global_connect
  detailed_placement
  check_placement -verbose
  write_db $build_dir/4_cts.odb
  write_verilog $build_dir/4_cts.v
}
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $report_dir/cts.hold_shift.txt
puts [format "hold shift: worst hold slack %.1f ps at FF" [expr {[sta::worst_slack_cmd min] * 1e12}]]
