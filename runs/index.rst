Runs
====

One row for each run that decided something. Slack is at SS with the func constraints. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS clk (ps)
     - TNS clk (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - 01
     - 91e28fc
     - synthesis
     - -2662 (no wires)
     - -9913
     - not run
     - not run
     - not run
     - 143,896 (depth 32)
     - 17,981
     - ``r01_first_synthesis.rst``
   * - 02
     - 8e2f5b5
     - synthesis
     - +103 (no wires)
     - 0
     - not run
     - not run
     - not run
     - 127,257
     - 16,773
     - ``r02_rtl_timing.rst``
   * - 03
     - 8e2f5b5
     - placement
     - -697
     - -3087
     - +11.7
     - not run
     - not run
     - 135,260 placed
     - 16,732 (synthesis)
     - ``r03_placement.rst``
   * - 04
     - 39f57b6
     - bench under sign-off
     -
     -
     -
     -
     -
     -
     -
     - ``r04_bench.rst``
   * - 05
     - a4f1024 (flow)
     - placement
     - -660
     - -3305
     - not run
     - not run
     - not run
     - intermediate RTL
     -
     - ``r05_placement_ties.rst``
   * - 06
     - a11fb3c
     - placement
     - -447.1
     - -757
     - not run
     - not run
     - not run
     - 147,773 (synthesis, integrated)
     -
     - ``r06_state_reads.rst``
   * - 07
     - bed3b44 (flow)
     - placement, setup repair
     - -215.1
     - -282
     - not run
     - not run
     - not run
     - RTL of run 06
     -
     - ``r07_setup_repair.rst``
   * - 08
     - ea22faa
     - placement
     - -385.0
     - -1958
     - not run
     - not run
     - not run
     - 146,956 (synthesis)
     - 18,758 (synthesis)
     - ``r08_integrated_placement.rst``
   * - 09
     - 039235e
     - placement
     - -326.7
     - -1438
     - not run
     - not run
     - not run
     - 148,474 (synthesis), 162,640 placed
     - 18,945 (synthesis)
     - ``r09_rates_placement.rst``
   * - 10
     - 3ff066d
     - placement
     - -141.1
     - -7.8
     - not run
     - not run
     - not run
     - 146,422 (synthesis), 159,341 placed
     - 18,896 (synthesis)
     - ``r10_gather_scatter.rst``
   * - 11
     - 872e6fa
     - placement
     - -63.6
     - -52.5
     - not run
     - not run
     - not run
     - 147,442 (synthesis), 160,269 placed
     - 18,981 (synthesis)
     - ``r11_integrated_round2.rst``
   * - 12
     - c3c9646
     - placement
     - -27.4
     - -1.3
     - not run
     - not run
     - not run
     - 147,516 (synthesis), 159,669 placed
     - 18,986 (synthesis)
     - ``r12_core_ready_copies.rst``
   * - 13
     - 2a73a01
     - clock trees
     - -144.9
     - -56.8
     - +2.6 (FF, after repair)
     - not run
     - not run
     - 170,071 after the trees, without taps
     - 23,638 (after the trees)
     - ``r13_clock_tree.rst``
   * - 14
     - a9d538d
     - local bench copy, ReadOnce workload
     -
     -
     -
     -
     -
     -
     -
     - ``r14_rates_h2d_data.rst``
   * - 15
     - dbc6511, b82646e
     - local bench copy, new workload; synthesis of b82646e
     - +222.9 (no wires)
     - 0
     - not run
     - not run
     - not run
     - 147,298 (synthesis)
     - 18,994 (synthesis)
     - ``r15_rates_read_slots.rst``
   * - 16
     - ee5d37a
     - local bench copy, ``streams`` and a directed stimulus
     -
     -
     -
     -
     -
     -
     -
     - ``r16_rates_row_admission.rst``
   * - 17
     - fcd8348 (flow), 2a73a01 (design)
     - global route; detailed route running
     - -150.8 (global route)
     - -110.7
     - -49.6 (global route)
     - none
     - 89,251 router violations after iteration 0
     - 179,947 with taps, before fill
     -
     - ``r17_first_route.rst``
   * - 18
     - 641f8c5
     - clock trees, hold by class; banded scan order trial
     - -148.4 (trial, not kept)
     - -126.8
     - -0.4 shift, +3.1 after repair
     - not run
     - not run
     - 11,733 hold cells (trial) against 13,734
     -
     - ``r18_hold_classes.rst``
   * - 19
     - c20d8f0
     - clock trees
     - -176.9
     - -12.9
     - -5.0 (FF, after repair)
     - not run
     - not run
     - 173,846 after the trees, without taps
     - about 24,160 (after the trees)
     - ``r19_gate_enables.rst``
   * - 20
     - c20d8f0 (trials), c8a9721 (gate enables)
     - clock-tree trials before repair
     - -313.1 (v4, before repair)
     - -109.4
     - not run
     - not run
     - not run
     - 4,062 clock buffers (v4) against 4,592
     -
     - ``r20_tree_options.rst``
   * - 22
     - c8a9721 (design), b1d303f (flow)
     - clock trees
     - -183.2
     - -109.3
     - -14.7 (SS), shift -3.2 after repair
     - not run
     - not run
     - 140 hold buffers
     - 37,454 with macros
     - ``r22_superset_gates_trees.rst``
   * - 21
     - c8a9721 (design), 66fa6d1 (flow)
     - detailed route, fill
     - -443.2 (global route, no setup repair)
     - -1001.8
     - not read
     - none
     - 0 router violations after iteration 8
     - 139 hold buffers
     -
     - ``r21_first_routed_pass.rst``
   * - 23
     - 38a7f1b (synthesis), 1ea81e6 (RTL)
     - synthesis, logic checks of the sign-off tool
     -
     -
     -
     -
     -
     - 151,266 after synthesis
     - 19,547 (synthesis)
     - ``r23_logic_checks.rst``
   * - 24
     - 69d85ac (design), 5bd3a32 (flow)
     - clock trees
     - -170.6
     - -28.3
     - -3.5, shift -1.5 after repair
     - not run
     - not run
     - 144 hold buffers
     -
     - ``r24_frozen_rtl_trees.rst``
   * - 25
     - 69d85ac (design), 4e60b51 (flow)
     - global route; detailed route stopped by the kernel (out of memory) in its second iteration
     - -119.1 (global route)
     - -128.6
     - not read
     - none
     - 89,318 after iteration 0
     -
     -
     - ``r25_frozen_rtl_route.rst``
   * - 26
     - c8a9721 (design, run 21's route), c020945 (flow)
     - routed ECO: repairs and incremental global route; detailed route stopped in its first iteration
     - -335.1 (routed SPEF, rerouted nets without wires)
     - -737.2
     - +10.0 at FF, shift +9.1
     - no congestion report
     - not ended
     - 1,374 added, 1,439 resized
     -
     - ``r26_routed_eco.rst``
   * - 27
     - 50f90f5 (design), 9b38b32 (flow)
     - clock trees
     - -64.7
     - -32.4
     - +10.0, shift +7.0 after repair
     - not run
     - not run
     - 176,461 after the trees, 2,873 hold buffers
     -
     - ``r27_snoop_gather_trees.rst``
   * - 28
     - c8a9721 (design, run 21's route), 5ad897c (flow)
     - hand-off views of the routed database, each read back
     -
     -
     -
     -
     -
     -
     -
     - ``r28_views_routed.rst``
   * - 29
     - 69d85ac (design, run 24's trees), scratch flow
     - global route and repair on its parasitics; setup repair stopped after 3 h
     - -119.1 (global route, before repair)
     - -128.6
     - not reached
     - none
     - not run
     - 223 buffers from repair_design
     -
     - ``r29_global_route_repair.rst``
   * - 30
     - 7c50d44 (design and flow)
     - clock trees
     - -80.5
     - -41.5
     - +10.0, shift +6.3
     - not run
     - not run
     - 175,233 after the trees, 1,213 hold buffers
     -
     - ``r30_port_synchronizers_trees.rst``
   * - 31
     - 043d01e (design, not merged)
     - placement
     - -90.3 (placed)
     - -17.0
     - not run
     - not run
     - not run
     - 149,336 after synthesis
     -
     - ``r31_skid_loads_placed.rst``
   * - 32
     - eb67fe4 (design, not merged)
     - placement
     - -22.8 (placed)
     - -0.5
     - not run
     - not run
     - not run
     - 148,769 after synthesis
     -
     - ``r32_d2h_ready_placed.rst``
   * - 33
     - 7c50d44 (flow 79c7581)
     - detailed route, lost with its machine in iteration 2
     - -134.6 (global route)
     - -79.2
     - -7.5 (global route)
     - none
     - 17,302 after iteration 2
     - 175,233 after the trees
     -
     - ``r33_frozen_rtl_routed.rst``
   * - 34
     - 7c50d44 (flow 1db65a0, not merged)
     - global route and repair
     - -90.2 (global route)
     - -37.1
     - -1.6 (global route)
     - none
     - not run
     - 173 buffers added by repair (136 for slew, 37 for setup)
     -
     - ``r34_global_route_repair.rst``
   * - 35
     - 9c16a44
     - global route and repair
     - -58.9 (trees), -88.6 (global route)
     - -10.5 (trees), -16.4 (global route)
     - +10.0 func, +0.5 shift at FF
     - none
     - not run
     - 172,533 after the trees
     - 23,793
     - ``r35_merged_global_route.rst``
   * - 36
     - 8cbd7dd
     - global route, stopped during its repairs
     - -91.8 (placed), -157.1 (trees), -200.8 (global route)
     - -3.0 (placed), -170.7 (trees)
     - +10.0 func (5,320 hold buffers)
     - not read
     - not run
     - 149,164 after synthesis
     -
     - ``r36_window_index_trees.rst``
   * - 37
     - d64b60a (main 8f2d4b4)
     - detailed route
     - -22.9 (placed), -86.4 (trees), -95.4 (global route)
     - -0.4 (placed), -58.7 (trees), -47.2 (global route)
     - +10.0 func, +6.2 shift at FF
     - none
     - see record
     - 173,064 after the trees
     - 23,935
     - ``r37_forward_pick_route.rst``
   * - 38
     - 24af933 (trial branch ``skew``, which did not land)
     - clock trees (trial)
     - -139.5 (trees)
     - -105.3 (trees)
     - +10.0 func (2,265 hold buffers)
     - not run
     - not run
     -
     -
     - ``r38_gate_balance_trial.rst``
   * - 39
     - 00d46ba
     - clock trees
     - -34.0 (placed), -166.3 (trees)
     - -0.1 (placed), -232.3 (trees)
     - +2.2 (3,606 hold buffers)
     - not run
     - not run
     -
     -
     - ``r39_grid_clock_drivers.rst``
   * - 40
     - 167d9d8 (A); B and C by the step switches of the record
     - clock trees (three trials)
     - -124.7 (A), -127.2 (B), -165.8 (C)
     - -136.3 (A), -119.1 (B), -270.3 (C)
     - +5.8 (A, 3,059 buffers), -14.4 (B, 46), +3.5 (C, 4,092)
     - not run
     - not run
     -
     -
     - ``r40_tree_trials.rst``
   * - 41
     - a21df8e
     - routed, sign-off stopped after ir (IR drop met)
     - -124.7 (trees), -121.9 (global route), -145.5 (routed, sign-off)
     - -136.3 (trees), -106.9 (global route), -50.0 (routed)
     - -20.1 SS on 4 endpoints (routed)
     - none
     - 0 after nine iterations
     -
     -
     - ``r41_grid_route.rst``
   * - 42
     - 5ea11d1
     - routed, final, GDS
     - -31.1 (placed), -65.8 (trees), -61.8 (global route), -112.0 (routed, final stage)
     - -0.5 (placed), -12.1 (trees), -30.3 (global route), -57.0 (routed)
     - met at global route (+10.0 SS and FF)
     - none (35.98%)
     - 0 after nine iterations
     - 161,473 (synthesis)
     - 21,893 (synthesis)
     - ``r42_port_mends_route.rst``
   * - 43
     - 2ab3918
     - routed, final, GDS
     - -61.5 (placed), -72.5 (trees), -65.6 (global route), -115.8 (routed, final stage), -107.8 (sign-off)
     - -1.7 (placed), -7.6 (trees), -8.7 (global route), -27.2 (routed), -12.2 (sign-off)
     - met at global route (+10.8 SS, +10.0 FF); -3.5 FF at sign-off
     - none (37.11%)
     - 0 after nine iterations
     - 161,031 (synthesis)
     - 21,859 (synthesis)
     - ``r43_retire_mend_route.rst``
