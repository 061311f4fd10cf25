source flow/settings.tcl
suppress_message STA 1212

set corner $::env(VIEWS_CORNER)
set faults {}

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $::env(VIEWS_LEF)
foreach lib [corner_libs $corner $synth_flavours] { read_liberty $lib }
read_liberty $::env(VIEWS_LIB)

# ABSTRACT
# Obstructions and the pins with two tracks of clearance must cover each routing layer.
set master [[ord::get_db] findMaster $design]
set outline [expr {double([$master getWidth]) * [$master getHeight]}]
set covered {}
set blocked {}
foreach obstruction [$master getObstructions] {
  set layer [[$obstruction getTechLayer] getName]
  dict incr covered $layer [expr {[$obstruction getDX] * [$obstruction getDY]}]
  dict lappend blocked $layer [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
}
set signal_pins 0
set supply_pins 0
set pin_layers {}
foreach term [$master getMTerms] {
  set term_layers {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [$box getTechLayer]
      set clear [expr {2 * [$layer getPitch]}]
      dict set term_layers [$layer getName] 1
      dict incr covered [$layer getName] [expr {([$box getDX] + 2 * $clear) * ([$box getDY] + 2 * $clear)}]
      if {![dict exists $blocked [$layer getName]]} continue
      foreach rect [dict get $blocked [$layer getName]] {
        lassign $rect left bottom right top
        if {$left < [$box xMax] && $right > [$box xMin] && $bottom < [$box yMax] && $top > [$box yMin]} {
          lappend faults "[$term getName] lies under an obstruction on [$layer getName]"
          break
        }
      }
    }
  }
  if {[$term getSigType] in {POWER GROUND}} {
    incr supply_pins
    if {[dict keys $term_layers] ne "M7"} { lappend faults "[$term getName] has shapes on [dict keys $term_layers]" }
    puts [format "views: LEF %s %s on M7, %d shapes" [$term getSigType] [$term getName] [llength [[lindex [$term getMPins] 0] getGeometry]]]
  } else {
    incr signal_pins
    foreach layer [dict keys $term_layers] { dict incr pin_layers $layer }
  }
}
if {$supply_pins != 2} { lappend faults "$supply_pins supply pins, expected VDD and VSS" }
set shares {}
foreach number {1 2 3 4 5 6 7} {
  set share [expr {[dict exists $covered M$number] ? [dict get $covered M$number] / $outline : 0.0}]
  if {$share < 0.999} { lappend faults [format "obstructions and pins cover %.2f%% of M%d" [expr {100 * $share}] $number] }
  lappend shares [format "M%d %.2f%%" $number [expr {100 * $share}]]
}
puts [format "views: LEF %s %.3f x %.3f um, %d signal pins (%s)" $design \
  [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] $signal_pins $pin_layers]
puts "views: LEF covered [join $shares {, }]"

# SMALL TOP
read_verilog $::env(VIEWS_TOP)
link_design views_top
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name axi_clk -period 2000 [get_ports axi_clk]
set_propagated_clock [all_clocks]

# PATHS THROUGH THE BLOCK
foreach {label through} {
  "into chi_rxreq_flitv" u_block/chi_rxreq_flitv
  "out of cxl_d2h_req_valid" u_block/cxl_d2h_req_valid
  "into s_axi_aw_valid" u_block/s_axi_aw_valid
  "out of s_axi_aw_ready" u_block/s_axi_aw_ready
} {
  foreach side {max min} {
    set paths [find_timing_paths -through [get_pins $through] -path_delay $side]
    if {![llength $paths]} {
      lappend faults "no $side path $label"
      continue
    }
    set path [lindex $paths 0]
    puts [format "views: %s %s %s, %s to %s, slack %.1f ps" $corner $side $label \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
  }
}
report_checks -through [get_pins u_block/chi_rxreq_flitv] -format full_clock_expanded

foreach fault $faults { puts "FAIL views: $fault" }
if {[llength $faults]} { exit 1 }
puts "PASS views: $corner abstract and timing model read back"
