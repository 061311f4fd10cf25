# Macro rows are placed on a grid that both the standard-cell rows and the M4 tracks
# share, so the SRAM pins, all on M4, land on tracks.

# The SRAMs are found by master, then told apart by the wrapper instance in their
# name. The data banks stand in a generate loop, so bank b is g_bank[b].u_dbuf.
set sram_roles {
  u_tagq0 u_tagq0  u_tagq1 u_tagq1  u_tags0 u_tags0  u_tags1 u_tags1
  u_ctx0 u_ctx0  u_ctx1 u_ctx1  u_bias u_bias
  u_dbuf0 {g_bank\[0\]\.u_dbuf}  u_dbuf1 {g_bank\[1\]\.u_dbuf}
  u_dbuf2 {g_bank\[2\]\.u_dbuf}  u_dbuf3 {g_bank\[3\]\.u_dbuf}
}

proc sram {role} {
  global sram_roles
  set pattern "(^|\[./\])([dict get $sram_roles $role])(\[./\]|\$)"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "sram $role: [llength $found] macros match" }
  return [lindex $found 0]
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc on_grid {value step origin mode} {
  set steps [expr {($value - $origin) / $step}]
  set steps [expr {$mode eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  return [format %.3f [expr {$origin + $steps * $step}]]
}

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# COLUMNS
# Both macro blocks share two columns, one on each side of a central channel that
# holds the compares, the window and the data staging. The strips outside the
# columns hold the CHI logic in the west and the CXL logic in the east.
lassign [size_of [sram u_tagq0]] wide_width wide_height
set strip [expr {($core_right - $core_left - 2 * $wide_width - $tag_channel) / 2}]
set west_column [on_grid [expr {$core_left + $strip}] $site_width $core_left down]
set east_column [on_grid [expr {$core_right - $strip - $wide_width}] $site_width $core_left up]

# NORTH BAND
# The band sits against the north edge. The bias SRAM faces the request decode in
# the west strip, and the context SRAMs face each other over the channel.
lassign [size_of [sram u_bias]] narrow_width narrow_height
set band_bottom [on_grid [expr {$core_top - $narrow_height}] $macro_step_y 0 down]
set channel_middle [expr {($west_column + $wide_width + $east_column) / 2}]
set context_gap 10.0
place_macro -macro_name [[sram u_bias] getName] -orientation R0 \
  -location [list $west_column $band_bottom]
place_macro -macro_name [[sram u_ctx0] getName] -orientation MY \
  -location [list [on_grid [expr {$channel_middle - $context_gap / 2 - $narrow_width}] $site_width $core_left down] $band_bottom]
place_macro -macro_name [[sram u_ctx1] getName] -orientation R0 \
  -location [list [on_grid [expr {$channel_middle + $context_gap / 2}] $site_width $core_left up] $band_bottom]

# TAG BLOCK
# Request copy in the west column facing east, snoop copy in the east column facing west.
set tag_top [expr {$band_bottom - $band_gap}]
set tag_upper [on_grid [expr {$tag_top - $wide_height}] $macro_step_y 0 down]
set tag_lower [on_grid [expr {$tag_upper - $wide_height}] $macro_step_y 0 down]
place_macro -macro_name [[sram u_tagq0] getName] -orientation MY -location [list $west_column $tag_upper]
place_macro -macro_name [[sram u_tagq1] getName] -orientation MY -location [list $west_column $tag_lower]
place_macro -macro_name [[sram u_tags0] getName] -orientation R0 -location [list $east_column $tag_upper]
place_macro -macro_name [[sram u_tags1] getName] -orientation R0 -location [list $east_column $tag_lower]

# DATA BLOCK
# Against the south edge, with all four data banks facing the channel.
set data_lower $core_bottom
set data_upper [on_grid [expr {$data_lower + $wide_height}] $macro_step_y 0 up]
place_macro -macro_name [[sram u_dbuf0] getName] -orientation MY -location [list $west_column $data_upper]
place_macro -macro_name [[sram u_dbuf1] getName] -orientation MY -location [list $west_column $data_lower]
place_macro -macro_name [[sram u_dbuf2] getName] -orientation R0 -location [list $east_column $data_upper]
place_macro -macro_name [[sram u_dbuf3] getName] -orientation R0 -location [list $east_column $data_lower]

# CORRIDOR
set corridor [expr {$tag_lower - ($data_upper + $wide_height)}]
puts [format "macros: strips %.2f um, channel %.2f um, corridor %.2f um" \
  $strip [expr {$east_column - $west_column - $wide_width}] $corridor]
if {$corridor < $corridor_min} {
  error [format "corridor between the macro blocks is %.2f um, under %.1f um" $corridor $corridor_min]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
