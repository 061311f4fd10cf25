# Each chain keeps its flops, but they are taken leaf by leaf of the clock tree:
# within a leaf the clock arrives together, so a shift path from one flop to the next
# needs no hold buffer. Between leaves the chain runs from late clocks to early ones,
# in bands of scan_band_ps at the fast corner, so that a hop never captures on a
# clock later than its launch. Within a band leaves follow one another by nearest
# centroid, and the flops of a leaf in a serpentine over rows. This needs propagated
# clocks and parasitics.
set block [ord::get_db_block]

# Early clock arrival at a register, in ps, which is the fast corner's with both loaded.
proc clock_arrival {flop} {
  set pin [get_pins -quiet "[$flop getName]/CLK"]
  if {![llength $pin]} { error "scan reorder: no clock pin on [$flop getName]" }
  set time [get_property $pin arrival_min_rise]
  if {$time eq "" || $time eq "INF" || $time eq "-INF"} { error "scan reorder: no clock arrival at [$flop getName]" }
  return $time
}

# The flop whose SI the net reaches, through any buffers that repair put on the way.
proc next_flop {net} {
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach pin [$net getITerms] {
      if {[[$pin getMTerm] getName] eq "SI"} { return [$pin getInst] }
    }
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
          && ![string match scan_out_buffer_* [$inst getName]]} {
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc serpentine {flops} {
  set rows {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend rows [list [expr {$y / 2700}] $x $flop]
  }
  set ordered {}
  foreach band [lsort -integer -unique [lmap row $rows { lindex $row 0 }]] {
    set row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $band]]
    if {$band % 2} { set row [lreverse $row] }
    lappend ordered {*}[lmap flop $row { lindex $flop 2 }]
  }
  return $ordered
}

set moved_chains 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set start_net [$scan_in getNet]

  # Walk the chain as stitched.
  set flops {}
  set flop [next_flop $start_net]
  while {$flop ne ""} {
    lappend flops $flop
    set flop [next_flop [[$flop findITerm QN] getNet]]
  }
  if {![llength $flops]} { error "scan reorder: no flop follows scan_in\[$index\]" }
  set end_pin [[$block findInst scan_out_buffer_$index] findITerm A]

  # Leaves in the order of a walk from the chain's first flop.
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set centroids {}
  set latest ""
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    set sum_arrival 0.0
    foreach flop $members {
      lassign [$flop getLocation] x y
      incr sum_x $x
      incr sum_y $y
      set sum_arrival [expr {$sum_arrival + [clock_arrival $flop]}]
    }
    set leaf_arrival [expr {$sum_arrival / [llength $members]}]
    if {$latest eq "" || $leaf_arrival > $latest} { set latest $leaf_arrival }
    lappend centroids [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $leaf_arrival]
  }
  set bands [dict create]
  foreach centroid $centroids {
    dict lappend bands [expr {int(($latest - [lindex $centroid 3]) / $scan_band_ps)}] $centroid
  }
  lassign [[lindex $flops 0] getLocation] here_x here_y
  set ordered {}
  set later_hops 0
  set previous_arrival ""
  foreach band [lsort -integer [dict keys $bands]] {
    set remaining [dict get $bands $band]
    while {[llength $remaining]} {
      set best 0
      set best_distance ""
      for {set i 0} {$i < [llength $remaining]} {incr i} {
        lassign [lindex $remaining $i] leaf x y
        set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
        if {$best_distance eq "" || $distance < $best_distance} { set best $i; set best_distance $distance }
      }
      lassign [lindex $remaining $best] leaf here_x here_y leaf_arrival
      set remaining [lreplace $remaining $best $best]
      if {$previous_arrival ne "" && $leaf_arrival > $previous_arrival} { incr later_hops }
      set previous_arrival $leaf_arrival
      lappend ordered {*}[serpentine [dict get $leaves $leaf]]
    }
  }

  # Stitch again in the new order.
  set previous $start_net
  foreach flop $ordered {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $end_pin disconnect
  $end_pin connect $previous
  puts [format "scan reorder: chain %d, %d flops over %d clock leaves in %d bands, %d hops to a later leaf" \
    $index [llength $ordered] [dict size $leaves] [dict size $bands] $later_hops]
  incr moved_chains
}
