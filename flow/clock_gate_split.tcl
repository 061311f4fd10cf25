# A clock gate whose registers spread wide gets a subtree of its own behind it, and
# the subtree's delay separates those registers from the rest of the tree. Such a
# gate is copied, one copy per group of nearby registers, so that each copy drives
# its group directly. Gates whose enable arrives late keep one copy, because the
# copies lengthen the enable net.
set block [ord::get_db_block]

set enable_slack [dict create]
foreach path [find_timing_paths -path_delay max -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"] \
                -group_path_count 100000 -endpoint_path_count 1] {
  dict set enable_slack [get_full_name [get_property $path endpoint]] [get_property $path slack]
}

# Groups by halving along the longer side until each is small enough.
proc register_groups {points} {
  global gate_split_sinks gate_split_span
  set done {}
  set work [list $points]
  while {[llength $work]} {
    set group [lindex $work 0]
    set work [lrange $work 1 end]
    set xs [lmap point $group { lindex $point 1 }]
    set ys [lmap point $group { lindex $point 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $group] <= $gate_split_sinks && $width + $height <= [ord::microns_to_dbu $gate_split_span]} {
      lappend done $group
      continue
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $group]
    set half [expr {[llength $sorted] / 2}]
    lappend work [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $done
}

proc centroid {group} {
  set sum_x 0
  set sum_y 0
  foreach point $group {
    incr sum_x [lindex $point 1]
    incr sum_y [lindex $point 2]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

set split_gates 0
set added_copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gate_name [$gate getName]
  # Timing names carry no escapes. An enable that no path reaches is a constant.
  set timing_name "[string map {\\ {}} $gate_name]/ENA"
  if {[dict exists $enable_slack $timing_name] && [dict get $enable_slack $timing_name] < $gate_split_enable_slack_ps} continue

  set gated_net [[$gate findITerm GCLK] getNet]
  set points {}
  foreach pin [$gated_net getITerms] {
    if {[$pin isOutputSignal]} continue
    lassign [[$pin getInst] getLocation] x y
    lappend points [list $pin $x $y]
  }
  if {[llength $points] < 2} continue
  set groups [register_groups $points]
  if {[llength $groups] == 1} continue

  # The gate keeps the group nearest to it, and each other group gets a copy.
  lassign [$gate getLocation] gate_x gate_y
  set ranked [lsort -integer -index 0 [lmap group $groups {
    lassign [centroid $group] x y
    list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $group
  }]]
  set copy 0
  foreach entry [lrange $ranked 1 end] {
    set group [lindex $entry 1]
    incr copy
    set clone [odb::dbInst_create $block [$gate getMaster] ${gate_name}_copy$copy]
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} { [$clone findITerm $pin] connect $net }
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_copy$copy"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach point $group {
      set pin [lindex $point 0]
      $pin disconnect
      $pin connect $net
    }
    $clone setLocation {*}[centroid $group]
    $clone setPlacementStatus PLACED
    incr added_copies
  }
  $gate setLocation {*}[centroid [lindex $ranked 0 1]]
  incr split_gates
}
puts "clock gates: $split_gates split into $added_copies more copies"
detailed_placement
