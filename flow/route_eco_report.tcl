source flow/settings.tcl
source flow/routed_corners.tcl
source flow/reports.tcl

set stage $::env(ROUTED_STAGE)
read_db $build_dir/$stage.odb
source $platform_dir/setRC.tcl

# PARASITICS
# The extraction rules hold one process corner, so one SPEF serves both timing corners.
step_time extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
foreach corner {slow fast} { read_spef -corner $corner $build_dir/$stage.spef }

# FUNCTIONAL MODE
# The port budgets count from the clock arrival, so the constraints are read after the parasitics.
step_time "func reports"
set ::clock_tree_built 1
read_sdc flow/constraints/anole_cxb_func.sdc
set_propagated_clock [all_clocks]
report_routed $report_dir/$stage func

# SHIFT MODE
# The shift constraints are read over the functional ones. They redefine both clocks,
# every port budget and the mode's case values, and the reset budgets that they leave
# behind start at ports that shift holds constant.
step_time "shift reports"
read_sdc flow/constraints/anole_cxb_shift.sdc
report_routed $report_dir/$stage shift
step_time done
