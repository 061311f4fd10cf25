# PLATFORM
set design anole_cxb
set platform_dir build/platform
set build_dir build/$design
set report_dir $build_dir/reports

set tech_lef $platform_dir/asap7_tech_7m.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram7_64x256 fakeram7_256x32}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]
set macro_libs [lmap master $macro_masters { string cat $platform_dir/lib/$master.lib }]

proc corner_libs {corner flavours} {
  global platform_dir
  set files {}
  foreach flavour $flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files {*}[glob $platform_dir/lib/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib]
    }
  }
  return $files
}

set thread_count 4

# SYNTHESIS
set clock_period_ps 1000
set synth_corner SS
set synth_flavours {LVT SLVT}          ;# first one gives the flops and ties
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
# Scan flops and clock gates come only from the scan swap and the clock gate map.
# DFFHQx4 has no scan twin, so the flops map to DFFHQN.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DHL* DLL*}

# FLOORPLAN
set target_utilization 0.46
set aspect_ratio 1.5                   ;# height over width
# Cells and macros of the first full-size synthesis, in um2, from synth_summary.txt.
# The outline is fixed from it. Left empty, the outline follows the netlist.
set sized_area 32390
set core_margin 2.16
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set macro_halo 2.16
set macro_step_y 2.16                  ;# rows (0.27) and M4 tracks (0.048) meet every 2.16 um
set corridor_min 20.0
set tag_channel 36.0
set band_gap 4.32                      ;# north band to tag block
set pin_layer_horizontal M4
set pin_layer_vertical M5
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# POWER GRID
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# M7: the widest strap of the layer's width table (0.544), one pair every 5.12 um
# (80 tracks), so that each bump reaches several straps of its rail and M7 spreads
# the current north and south. One pair every 50 um (run 37) read 5.59% of drop,
# most of it in the single strap that each feed point sat on.
set m7_strap {width 0.544 spacing 2.016 pitch 5.12 offset 1.0}
set bump_pitch 50.0                    ;# each rail, in x and y
set bump_pad 16.0                      ;# side of the bump pad that joins the M7 straps under it
set m6_m7_cut_pitch {0.078 0.078}
set grid_share_max_m6 0.20
set grid_share_max_m7 0.35

# PLACEMENT
set place_density 0.55
set timing_overflow 64                 ;# one timing-driven pass, since each took over half an hour on the full netlist
set signal_layers M2-M7
set clock_layers M4-M7
set scan_chain_count 16
set routing_adjustment 0.25
set placed_utilization_max 0.65

# CLOCK TREE
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Smaller leaf clusters and a buffer every 60 um keep the far leaves of the H-tree's
# last level from running late (run 20: latest register 642 to 596 ps at SS).
set cts_cluster_size 10
set cts_cluster_diameter 25
set cts_buffer_distance 60
# Clock drivers sized up after the trees until their loads' slew at SS is within the
# target (flow/clock_drivers.tcl); sign-off holds clock pins to 60 ps at TT.
set clock_slew_target_ps 60.0
set clock_gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set clock_buffer_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# Useful skew at the clock gates (flow/useful_skew.tcl), when CTS_USEFUL_SKEW=1.
set useful_skew_buffer BUFx4f_ASAP7_75t_L
set useful_skew_stage_ps 20.0          ;# one BUFx4f ahead of a gate's subtree, slow corner
set useful_skew_max_stages 4
set axi_delay_buffer BUFx4f_ASAP7_75t_L
set axi_delay_stage_ps 17.0            ;# one BUFx4f driving the next, slow corner
set hold_margin_ps 10
# Hold margin at global route, from what the routed wires of run 37 took from the
# clk to axi_clk crossings at SS (23.3 ps, from +10 to -13.3 ps).
set grt_crossing_hold_ps 30            ;# added to the hold uncertainty from clk to axi_clk
# The kit's delay cells, barred with the other xp cells, serve hold repair only.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ROUTING
set route_thread_count 12              ;# pinned, since the router's result follows the thread count
set route_end_iteration 64
set grt_setup_share 5                   ;# percent of the failing endpoints, the worst first
set grt_setup_passes 5                  ;# per endpoint
# Each Vt has its own fillers, since the placer keeps implants apart.
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# ROUTED ECO
set eco_thread_count 4                 ;# pinned for the same reason, also for the ECO's router
set eco_setup_passes 10                ;# per endpoint
set eco_setup_share 0.1                ;# percent of the failing endpoints, the worst first
