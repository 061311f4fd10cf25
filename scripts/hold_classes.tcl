# Hold buffers of a database by the kind of path that each serves: DB=path.odb openroad -no_init -exit scripts/hold_classes.tcl
source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(DB)
set block [ord::get_db_block]

# clock source of a net: walk up through buffers and gates
array set root_cache {}
proc clock_kind {net} {
  global root_cache
  set name [$net getName]
  if {[info exists root_cache($name)]} { return $root_cache($name) }
  set gated 0
  set current $net
  set result ""
  for {set step 0} {$step < 200} {incr step} {
    set driver ""
    foreach pin [$current getITerms] { if {[$pin getIoType] eq "OUTPUT"} { set driver $pin } }
    if {$driver eq ""} {
      set bterms [$current getBTerms]
      if {[llength $bterms]} { set result [list [[lindex $bterms 0] getName] $gated] } else { set result [list none $gated] }
      break
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} { set gated 1 ; set input [[$driver getInst] findITerm CLK] } \
    else { set input [[$driver getInst] findITerm A] }
    if {$input eq "NULL" || $input eq ""} { set result [list unknown $gated]; break }
    set current [$input getNet]
  }
  set root_cache($name) $result
  return $result
}

proc flop_clock {inst} {
  foreach name {CLK clk} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL" && $pin ne ""} { return [clock_kind [$pin getNet]] }
  }
  return [list none 0]
}

array set classes {}
proc classify {inst} {
  upvar #0 classes classes
  # downstream sinks through the chain
  set net [[$inst findITerm Y] getNet]
  set frontier [list $net]
  set sinks {}
  while {[llength $frontier]} {
    set n [lindex $frontier 0]; set frontier [lrange $frontier 1 end]
    foreach pin [$n getITerms] {
      if {[$pin getIoType] eq "OUTPUT"} continue
      if {[regexp {^hold[0-9]+$} [[$pin getInst] getName]]} { lappend frontier [[[$pin getInst] findITerm Y] getNet]; continue }
      lappend sinks $pin
    }
    foreach bterm [$n getBTerms] { lappend sinks $bterm }
  }
  # upstream driver through the chain
  set up [[$inst findITerm A] getNet]
  set driver ""
  for {set k 0} {$k < 100} {incr k} {
    set driver ""
    foreach pin [$up getITerms] { if {[$pin getIoType] eq "OUTPUT"} { set driver $pin } }
    if {$driver eq ""} break
    if {![regexp {^hold[0-9]+$} [[$driver getInst] getName]]} break
    set up [[[$driver getInst] findITerm A] getNet]
  }
  set sink [lindex $sinks 0]
  if {$sink eq ""} { incr classes(no_sink); return }
  if {[catch {$sink getInst}]} { incr classes(to_port); return }
  set sink_inst [$sink getInst]
  set sink_master [[$sink_inst getMaster] getName]
  set sink_pin [[$sink getMTerm] getName]
  if {$driver eq ""} { incr classes(from_port); return }
  if {[string match fakeram* $sink_master]} { incr classes(into_sram); return }
  set launch_inst [$driver getInst]
  if {[string match fakeram* [[$launch_inst getMaster] getName]]} { incr classes(from_sram); return }
  if {$sink_pin eq "SI"} { incr classes(scan_shift); return }
  # Through logic to the first register, gate or port that the buffer's path reaches.
  set hops 0
  while {![[$sink_inst getMaster] isSequential] && ![string match ICG* $sink_master] && ![[$sink_inst getMaster] isBlock]} {
    set output ""
    foreach pin [$sink_inst getITerms] { if {[$pin getIoType] eq "OUTPUT"} { set output $pin } }
    if {$output eq "" || [$output getNet] eq "NULL" || [incr hops] > 30} { incr classes(into_logic_unresolved); return }
    set next ""
    foreach pin [[$output getNet] getITerms] { if {[$pin getIoType] ne "OUTPUT"} { set next $pin; break } }
    if {$next eq ""} { incr classes(through_logic_to_port); return }
    set sink $next
    set sink_inst [$sink getInst]
    set sink_master [[$sink_inst getMaster] getName]
    set sink_pin [[$sink getMTerm] getName]
  }
  if {[string match fakeram* $sink_master]} { incr classes(into_sram); return }
  set capture [flop_clock $sink_inst]
  # the launch register: walk back through logic is costly, so take the driver's own clock if it is a flop
  set launch_master [$launch_inst getMaster]
  if {[$launch_master isSequential]} { set launch [flop_clock $launch_inst] } else { set launch [list logic -1] }
  if {[lindex $launch 0] eq "logic"} {
    incr classes(through_logic_to_[lindex $capture 0]_gated[lindex $capture 1]); return
  }
  if {[lindex $launch 0] ne [lindex $capture 0]} { incr classes(crossing_[lindex $launch 0]_to_[lindex $capture 0]); return }
  incr classes([lindex $launch 0]_gated[lindex $launch 1]_to_gated[lindex $capture 1]_$sink_pin)
}
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  if {[catch {classify $inst} message]} { incr classes(error); if {$classes(error) < 5} { puts "error [$inst getName]: $message" } }
}
set total 0
foreach key [lsort [array names classes]] { puts [format "hold class %-40s %6d" $key $classes($key)]; incr total $classes($key) }
puts "hold buffers classified: $total"
