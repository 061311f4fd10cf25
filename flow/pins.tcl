# Each edge lists its channels in order: west and east from north to south, north from west to east.
set west_channels {
  chi_rx_linkactive* chi_tx_linkactive*
  chi_rxreq_* chi_txsnp_*
  chi_rxrsp_* chi_txrsp_*
  chi_txdat_* chi_rxdat_*
}
set east_channels {
  cxl_h2d_req_* cxl_d2h_req_*
  cxl_h2d_rsp_* cxl_d2h_rsp_*
  cxl_h2d_data_* cxl_d2h_data_*
}
set north_west_channels {scan_in* scan_en test_mode rst_n}
set north_east_channels {
  axi_clk axi_rst_n
  s_axi_aw_* s_axi_w_* s_axi_b_* s_axi_ar_* s_axi_r_*
  scan_out*
}

proc ports_of {patterns} {
  global assigned
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach term [[ord::get_db_block] getBTerms] {
      set name [$term getName]
      if {[string match $pattern $name] && ![info exists assigned($name)]} {
        lappend group $name
        set assigned($name) $pattern
      }
    }
    if {![llength $group]} { error "pins: no port matches $pattern" }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Pins are spread evenly over a span and put on the tracks of their layer.
proc spread {names layer side from to} {
  global die_width die_height
  set count [llength $names]
  if {!$count} return
  set pitch [expr {($to - $from) / $count}]
  set track 0.048
  if {$pitch < 2 * $track} { error "pins: $count pins on the $side edge leave [format %.3f $pitch] um each" }
  set position [expr {$from + $pitch / 2}]
  foreach name $names {
    set snapped [format %.3f [expr {0.012 + round(($position - 0.012) / $track) * $track}]]
    switch $side {
      west  { place_pin -pin_name $name -layer $layer -location [list 0.1 $snapped] -pin_size {0.2 0.024} }
      east  { place_pin -pin_name $name -layer $layer -location [list [expr {$die_width - 0.1}] $snapped] -pin_size {0.2 0.024} }
      north { place_pin -pin_name $name -layer $layer -location [list $snapped [expr {$die_height - 0.1}]] -pin_size {0.024 0.2} }
    }
    set position [expr {$position + $pitch}]
  }
}

array unset assigned
set west_pins [ports_of $west_channels]
set east_pins [ports_of $east_channels]
set clock_pins [ports_of clk]
set north_west_pins [ports_of $north_west_channels]
set north_east_pins [ports_of $north_east_channels]

set unplaced {}
foreach term [$block getBTerms] {
  if {![info exists assigned([$term getName])]} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} { error "pins: no edge for [join $unplaced { }]" }

spread [lreverse $west_pins] $pin_layer_horizontal west $core_bottom $core_top
spread [lreverse $east_pins] $pin_layer_horizontal east $core_bottom $core_top
set middle [expr {$die_width / 2}]
spread $clock_pins $pin_layer_vertical north [expr {$middle - 0.5}] [expr {$middle + 0.5}]
spread $north_west_pins $pin_layer_vertical north $core_left [expr {$middle - 2.0}]
spread $north_east_pins $pin_layer_vertical north [expr {$middle + 2.0}] $core_right
puts "pins: west [llength $west_pins], east [llength $east_pins], north [expr {[llength $north_west_pins] + [llength $north_east_pins] + 1}]"
