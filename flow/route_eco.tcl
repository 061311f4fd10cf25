source flow/settings.tcl
source flow/routed_corners.tcl
source flow/reports.tcl

read_db $build_dir/5_2_route.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# PARASITICS
# The SPEF comes from the report of the routed database, which extracts with the
# platform's rules. Nets that the repairs change keep no parasitics of their own
# until they are routed and extracted again.
step_time parasitics
foreach corner {slow fast} { read_spef -corner $corner $build_dir/5_2_route.spef }
set ::clock_tree_built 1
read_sdc flow/constraints/anole_cxb_func.sdc
set_propagated_clock [all_clocks]
timing_line func routed

# A Vt swap keeps the cell's outline and pin shapes, so its nets keep their wires.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master {}
}

# Every signal net with the cells on its pins, their footprints and places.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set places {}
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      lappend places [list [$inst getName] [[$pin getMTerm] getName] [footprint [[$inst getMaster] getName]] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

# ROUTED STATE
step_time fillers
remove_fillers
set block [ord::get_db_block]
set routed_pins [net_pins $block]
set routed_masters [dict create]
foreach inst [$block getInsts] {
  dict set routed_masters [$inst getName] [footprint [[$inst getMaster] getName]]
}
global_route -start_incremental

# ELECTRICAL
step_time "repair design"
repair_design
timing_line func "repair design"

# SETUP
# Setup repair works on the worst share of the failing endpoints with a few passes
# each. An iteration cap aborted the session in dbDatabase::commitEco once it was
# reached, so none is given. On run 42's database 1% of them took 2.5 minutes and
# -112.0 to -86.7 ps, so the share is 5% here, over the settings' 0.1%.
# ROUTE_ECO_SETUP=0 leaves the repair out, and ROUTE_ECO_SETUP_SHARE sets the share.
set setup_share 5
if {[info exists ::env(ROUTE_ECO_SETUP_SHARE)]} { set setup_share $::env(ROUTE_ECO_SETUP_SHARE) }
if {![info exists ::env(ROUTE_ECO_SETUP)] || $::env(ROUTE_ECO_SETUP)} {
  step_time "setup repair"
  repair_timing -setup -repair_tns $setup_share -max_passes $eco_setup_passes -skip_last_gasp -verbose
  timing_line func "setup repair"
} else {
  puts "route eco: setup repair left out (ROUTE_ECO_SETUP=0)"
}

# HOLD
step_time "hold repair"
set delay_cells [get_lib_cells [lmap cell $hold_delay_cells { string cat */ $cell }]]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin_ps
timing_line func "hold repair"

# SHIFT MODE HOLD
# The shift constraints are read over the functional ones (see route_eco_report.tcl),
# and chain hops are repaired at both corners without margin, as at the clock-tree stage.
step_time "shift hold repair"
read_sdc flow/constraints/anole_cxb_shift.sdc
timing_line shift "before shift repair"
repair_timing -hold -hold_margin 0
timing_line shift "shift hold repair"
set_dont_use $delay_cells
global_connect

# LEGALIZATION
# Unchanged cells and Vt swaps are locked, so that only new and resized cells move.
step_time legalization
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_masters $name]} {
    incr added
    continue
  }
  if {[dict get $routed_masters $name] ne [footprint [[$inst getMaster] getName]]} {
    incr resized
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
set removed 0
dict for {name master} $routed_masters {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts "route eco: $added cells added, $resized resized, $removed removed"

# REROUTED NETS
# A net is rerouted when any pin on it is new, gone, resized or moved.
set rerouted 0
dict for {name places} [net_pins $block] {
  if {[dict exists $routed_pins $name] && [dict get $routed_pins $name] eq $places} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "route eco: $rerouted nets to reroute"

# GLOBAL ROUTE
step_time "global route"
global_route -end_incremental -congestion_report_file $report_dir/eco_grt.congestion.rpt
write_db $build_dir/5_3_eco_grt.odb
step_time done
