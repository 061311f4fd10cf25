source flow/settings.tcl
source flow/libraries.tcl
source flow/reports.tcl
set_thread_count $eco_thread_count

read_db $build_dir/5_3_eco_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# DETAILED ROUTE
# The router can stop with DRT-1231 on a pin of a net that the ECO did not touch,
# whose old wire no longer meets an access point beside the new cells. Those nets
# lose their wires too and the route starts again, at most twice.
set route_log $::env(ROUTE_ECO_LOG)
set drc_report $report_dir/eco_drt.drc.rpt
for {set attempt 1} {1} {incr attempt} {
  step_time "detailed route, attempt $attempt"
  if {![catch {detailed_route -output_drc $drc_report -output_maze $build_dir/logs/5_3_eco_maze.log \
      -droute_end_iter $route_end_iteration -drc_report_iter_step 1 -verbose 1} message]} break
  if {![string match *DRT-1231* $message] || $attempt == 3} { error $message }
  set stream [open $route_log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
  close $stream
  set cleared 0
  foreach {line name} $pins {
    set separator [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$separator - 1}]]]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm [string range $name [expr {$separator + 1}] end]] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  if {!$cleared} { error "route eco: DRT-1231 named no routed net: $message" }
  puts "route eco: DRT-1231, $cleared more nets lose their wires"
}
set violations 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  set violations [regexp -all {violation type:} [read $stream]]
  close $stream
}
puts "route eco: $violations violations after detailed route"

# FILL
step_time fill
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $build_dir/5_3_eco.odb
write_verilog $build_dir/5_3_eco.v

# ANTENNAS
# The seven-layer technology has no antenna rules, so this only reports.
check_antennas -report_file $report_dir/eco_drt.antennas.rpt
step_time done
