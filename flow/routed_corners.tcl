read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

# Both modes are timed in one session, so both corners read the clock gate views
# without the shift condition. That condition only matters where ENA and SE are held
# constant, so functional timing is the same with either view.
source flow/views_liberty.tcl
define_corners slow fast
foreach lib [timer_libs SS] { read_liberty -corner slow $lib }
foreach lib [timer_libs FF] { read_liberty -corner fast $lib }

set_thread_count $eco_thread_count
# The kit Liberty has timing groups on output pins, which STA skips.
suppress_message STA 1212
