source flow/settings.tcl
source flow/corners.tcl

read_db $build_dir/3_place.odb
read_sdc flow/constraints/anole_cxb_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of
# the registers. Their pins come off the net now and join the register tree below.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clock_pins $pin
  $pin disconnect
}

# CLOCK TREES
puts "time: [clock format [clock seconds] -format %T] clock trees"
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance

# REGISTERS ON BRANCH NETS
# The tree builder leaves a few registers on nets that also drive the next level's
# buffers. In run 24 u_chi_tx.link_ack sat 100 um from such a driver with 255 ps of
# clock slew. Each such register moves to the leaf below that branch whose driver
# lies nearest, so it keeps its clock gate and gets a leaf's arrival and slew.
proc drives_buffer {pin} {
  set inst [$pin getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} { return "NULL" }
  set output [$inst findITerm Y]
  if {$output eq "NULL"} { return "NULL" }
  return [$output getNet]
}

proc leaves_below {net} {
  set leaves {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set next_nets {}
    foreach pin [$current getITerms] {
      if {[$pin isOutputSignal]} continue
      set next [drives_buffer $pin]
      if {$next ne "NULL"} { lappend next_nets $next }
    }
    if {[llength $next_nets]} {
      lappend frontier {*}$next_nets
    } elseif {$current ne $net} {
      lappend leaves $current
    }
  }
  return $leaves
}

set branch_registers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set has_buffer 0
  set registers {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set master [[$pin getInst] getMaster]
    if {[drives_buffer $pin] ne "NULL"} {
      set has_buffer 1
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
      lappend registers $pin
    }
  }
  if {!$has_buffer || ![llength $registers]} continue
  set leaves [leaves_below $net]
  foreach pin $registers {
    lassign [[$pin getInst] getLocation] x y
    set best ""
    set best_distance ""
    foreach leaf $leaves {
      foreach driver [$leaf getITerms] {
        if {![$driver isOutputSignal]} continue
        lassign [[$driver getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} continue
    $pin disconnect
    $pin connect $best
    incr branch_registers
  }
}
puts "cts: $branch_registers registers moved from branch nets to the nearest leaf below"

# Leaf nets of clk that no clock gate drives, found by walking down through the tree's buffers.
# A net that also drives buffers is a branch, whose slew an SRAM's 25 fF pin would spoil.
set leaves {}
set frontier [list [$block findNet clk]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  set has_register 0
  set has_buffer 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set master [[$pin getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set next [[[$pin getInst] findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend frontier $next
        set has_buffer 1
      }
    } elseif {[$master isSequential]} {
      set has_register 1
    }
  }
  if {$has_register && !$has_buffer} { lappend leaves $net }
}

# Each SRAM takes the leaf whose driver lies nearest its clock pin.
foreach sram_pin $sram_clock_pins {
  set box [$sram_pin getBBox]
  set best ""
  set best_distance ""
  foreach net $leaves {
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} continue
      lassign [$pin getAvgXY] found x y
      set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  $sram_pin connect $best
  puts [format "cts: %s clocked from %s, %.1f um away" [[$sram_pin getInst] getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# SCAN ORDER
source flow/scan_reorder.tcl

# PROPAGATED CLOCKS
# The port budgets count from the mean arrival, so the constraints are read again.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc flow/constraints/anole_cxb_func.sdc
estimate_parasitics -placement

# CLOCK DRIVERS
# Drivers of register and SRAM clock pins whose slew is over the target are sized up
# (flow/clock_drivers.tcl). On run 39's placement the tree with this step read clk
# -124.7 ps after repair, and the same tree without it -165.8 ps (run 40), though it
# left 18 of 20 such drivers over the target, whose long wires set their slew.
# CTS_CLOCK_DRIVERS=0 leaves it out; the stamps do not follow it.
if {![info exists ::env(CTS_CLOCK_DRIVERS)] || $::env(CTS_CLOCK_DRIVERS)} {
  source flow/clock_drivers.tcl
}

# USEFUL SKEW
# CTS_USEFUL_SKEW=1 delays the clock gate groups that capture failing paths and
# launch slack to spare (flow/useful_skew.tcl); the stamps do not follow it.
if {[info exists ::env(CTS_USEFUL_SKEW)] && $::env(CTS_USEFUL_SKEW)} {
  source flow/useful_skew.tcl
}

# AXI_CLK INSERTION DELAY
# axi_clk is timed with clk, but its tree of a few dozen sinks is about 400 ps shorter,
# which fails hold on every crossing. A chain of buffers at its root brings its mean
# arrival to that of clk.
set clk_mean [mean_clock_arrival clk slow]
set axi_mean [mean_clock_arrival axi_clk slow]
set chain_length [expr {int(round(($clk_mean - $axi_mean) / $axi_delay_stage_ps))}]
for {set stage 0} {$stage < $chain_length} {incr stage} {
  insert_buffer -buffer_cell $axi_delay_buffer -net [get_nets axi_clk] \
    -buffer_name axi_clk_delay_$stage -net_name axi_clk_delayed_$stage
}

# SCAN ENDS
# The new order ends each chain on another flop, often far from its port, and the
# wire to the port was left unbuffered at 1.5 ns of slew in run 22.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
puts [format "cts: axi_clk chain of %d buffers, mean arrival %.1f ps against %.1f ps for clk" $chain_length \
  [mean_clock_arrival axi_clk slow] [mean_clock_arrival clk slow]]

# SETUP AND HOLD REPAIR
# CTS_SETUP_REPAIR=0 leaves setup repair out, for a pass that only looks at routing,
# the grid and the layout checks; its timing figures are not the design's.
if {![info exists ::env(CTS_SETUP_REPAIR)] || $::env(CTS_SETUP_REPAIR)} {
  puts "time: [clock format [clock seconds] -format %T] setup repair"
  repair_timing -setup -repair_tns 100 -skip_gate_cloning -max_passes 100
} else {
  puts "cts: setup repair left out (CTS_SETUP_REPAIR=0)"
}
puts "time: [clock format [clock seconds] -format %T] hold repair"
# Most hold repair is on SRAM inputs, whose views ask 50 ps at every corner, and on
# shift paths. The kit's delay cells give each about three buffers' worth, so they
# are freed for this step alone: on run 13's database the repair then needed 6,255
# cells (638 um2) where it had placed 13,734 BUFx2 (1,001 um2).
unset_dont_use [get_lib_cells [lmap cell $hold_delay_cells { string cat */ $cell }]]
repair_timing -hold -hold_margin $hold_margin_ps
set_dont_use [get_lib_cells [lmap cell $hold_delay_cells { string cat */ $cell }]]
global_connect

# SLEW AFTER REPAIR
# The cloned clock gates hang their SE pins on the old scan enable net, which
# run 24 ended with at 488 ps of slew against 320.
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/4_cts.odb
write_verilog $build_dir/4_cts.v

# REPORTS
estimate_parasitics -placement
source flow/reports.tcl
report_clock_trees $report_dir/cts
report_placed $report_dir/cts
