source flow/settings.tcl
source flow/views_liberty.tcl
suppress_message STA 1212

set mode $::env(VIEWS_MODE)
set views_dir $::env(VIEWS_DIR)

read_db $::env(VIEWS_SOURCE).odb
foreach lib [timer_libs SS] { read_liberty $lib }
read_spef $views_dir/${design}_SS.spef

# MODE CONSTRAINTS
# The mode SDC places each port budget at the register whose clock arrival is nearest
# the mean, which needs the built tree. The written copy names that register directly.
set ::clock_tree_built 1
read_sdc flow/constraints/${design}_$mode.sdc
foreach clock {clk axi_clk} {
  puts [format "views: %s %s mean register arrival at SS %.1f ps with the port driver of the constraints" $mode $clock [mean_clock_arrival $clock]]
}
write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
puts "views: wrote $views_dir/${design}_$mode.sdc"
