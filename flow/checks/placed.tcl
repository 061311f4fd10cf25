source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(PLACED_DB)

# SUPPLIES
# Supply pins are counted per master and compared with what the supply nets hold,
# and only a mismatch is searched pin by pin.
if {$::env(PLACED_SUPPLIES)} {
  set block [ord::get_db_block]
  array set expected {POWER 0 GROUND 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![info exists power_pins($master)]} {
      array set counted {POWER 0 GROUND 0 SIGNAL 0 CLOCK 0 ANALOG 0 RESET 0 TIEOFF 0 SCAN 0}
      foreach mterm [$master getMTerms] { incr counted([$mterm getSigType]) }
      set power_pins($master) $counted(POWER)
      set ground_pins($master) $counted(GROUND)
    }
    incr expected(POWER) $power_pins($master)
    incr expected(GROUND) $ground_pins($master)
  }
  set open 0
  foreach {name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    set held [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
    incr open [expr {abs($expected($type) - $held)}]
  }
  if {$open} {
    set shown 0
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" && [incr shown] <= 10} {
          puts "OPEN [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  puts "SUPPLY_OPEN $open"
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { puts "GRID_FAULT $net $message" }
  }
}

# CONSTRAINTS
source $platform_dir/setRC.tcl
puts "SDC_BEGIN"
read_sdc $::env(PLACED_SDC)
puts "SDC_END"
estimate_parasitics -placement
check_setup -verbose > $::env(PLACED_REPORT)

# GATED ENDPOINTS
# OpenSTA passes no edge through an ICG whose enable is held at 1, so in shift the
# registers behind clock gates launch nothing and their loads show as unconstrained.
# Those are listed apart, and every other unconstrained endpoint stands as a fault.
proc behind_gate {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} { return 0 }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return 0 }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} { return 1 }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set block [ord::get_db_block]
set section ""
set unexplained 0
set stream [open $::env(PLACED_REPORT)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} { set section endpoints; continue }
  if {![string match "  *" $line]} { set section ""; continue }
  if {$section ne "endpoints"} continue
  set name [string trim $line]
  set sink [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins -quiet $name]}]
  set explained 0
  if {[llength $sink]} {
    set starts [get_fanin -to $sink -flat -startpoints_only]
    set explained [llength $starts]
    foreach start $starts {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
      if {$inst eq "NULL" || ![behind_gate $inst]} { set explained 0 }
    }
  }
  puts [expr {$explained ? "GATED $name" : "UNCONSTRAINED $name"}]
  # A handful of real misses decides the check, so the search stops there.
  if {!$explained && [incr unexplained] >= 20} break
}
close $stream
