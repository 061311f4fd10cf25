source flow/settings.tcl
source flow/libraries.tcl

read_verilog $build_dir/1_synth.v
link_design $design
read_sdc flow/constraints/anole_cxb_func.sdc
source $platform_dir/setRC.tcl

# OUTLINE
# The core holds the cells and macros at the starting utilization, 1.5 times taller than wide.
set block [ord::get_db_block]
if {$sized_area eq ""} {
  set sized_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set sized_area [expr {$sized_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set core_area [expr {$sized_area / $target_utilization}]
set core_width [expr {round(sqrt($core_area / $aspect_ratio) / $site_width) * $site_width}]
set rows [expr {round($aspect_ratio * $core_width / $row_height)}]

# The north band SRAMs can only be flush with the core top where the top, less their
# height, falls on the macro grid, so the row count moves by up to four to get closest.
set band_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram7_256x32] getHeight]]
set best_rows $rows
set best_gap $macro_step_y
for {set candidate [expr {$rows - 4}]} {$candidate <= $rows + 4} {incr candidate} {
  set bottom [expr {$core_margin + $candidate * $row_height - $band_height}]
  set gap [expr {$bottom - floor($bottom / $macro_step_y + 1e-9) * $macro_step_y}]
  if {$gap < $best_gap - 1e-6} {
    set best_rows $candidate
    set best_gap $gap
  }
}
set core_height [expr {$best_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: sized area %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $sized_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/make_tracks.tcl

# MACROS
source flow/macros.tcl

# PINS
source flow/pins.tcl

# TAPS

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source flow/pdn.tcl

write_db $build_dir/2_floorplan.odb
