Run 42: the port mends laid out
===============================

The RTL of commit 5ea11d1 carries five mends found by directed tests at the ports: the TXSNP output entry of a hold release, snoop answers only for a sent tracker, a UQID register for every waiting GO_WritePull, counters that add each cycle's events, and the CompAck that meets the last CompData beat (specification, section RTL freeze). The flow is that of run 41 (commit 1147110 for the flow files, settings without the unused global-route margins). Every stage ran from synthesis in a new build folder.

Synthesis
---------

::

    standard cells                           161473
    flip-flops                               29722
    clock gates                              1229
    SLVT share of standard cells             12.6%
    standard-cell area (um2)                 21892.8

.. list-table::
   :header-rows: 1

   * - figure
     - run 41 (RTL d64b60a)
     - run 42 (RTL 5ea11d1)
   * - standard cells
     - 148,886
     - 161,473
   * - flip-flops
     - 23,859
     - 29,722
   * - clock gates
     - 725
     - 1,229
   * - standard-cell area (um2)
     - 19,381
     - 21,893

The UQID registers of the 512 entries (6,144 flops, one clock gate an entry) account for nearly all of the growth.

Placement and clock trees
-------------------------

::

    timing: clk wns -31.1 ps tns -450.4 ps, 89 of 63093 endpoints failing
    Design area 38701 um^2 55% utilization.
    timing: clk wns -65.8 ps tns -12099.6 ps, 978 of 63096 endpoints failing
    Design area 41141 um^2 58% utilization.

Placement reads -31.1 ps (run 41: -34.0). After the trees, their setup repair (39 minutes) and hold repair (1,378 hold buffers), the block reads -65.8 ps on 978 endpoints, against -124.7 ps on 2,167 in run 41. The tree steps are those of run 41, so the gain comes from the new placement and tree, not from a change of method. The worst class after the trees is new: the counter add of ``cxb_csr`` from ``count_step`` into the upper bits of a counter (-65.8 ps at ``counters[190]``), which now adds a 3-bit step where it added one. The snoop address compares into ``forward_select_q`` follow (-55.4 ps).

Global route
------------

::

    Total          8951988       3220637           35.98%             0 /  0 /  0
    timing: func global route: setup slow -171.0 ps (2107, tns -54402.2), hold slow -27.5 ps (62, tns -239.0), hold fast -18.4 ps (293, tns -2086.2)
    timing: func setup repair: setup slow -93.1 ps (1551, tns -21909.1), hold slow -27.5 ps (63, tns -265.9), hold fast -23.8 ps (304, tns -2310.2)
    timing: func hold repair: setup slow -93.1 ps (1555, tns -21992.3), hold slow 10.0 ps (0, tns 0.0), hold fast 10.0 ps (0, tns 0.0)
    timing: clk wns -61.8 ps tns -30298.9 ps, 1813 of 63096 endpoints failing
    PASS overflow: total usage 35.98%, overflow 0

No layer overflows. 35.98% of the tracks are used against 33.39% in run 41, with M3 the busiest layer at 57.07% (53.12%). The stage took 33 minutes (00:07 to 00:41). The worst classes at global route are the D2H snoop response UQID from ``ack_slot`` (-61.8 ps), ``rsp_bind_pull`` into ``pick_owner`` as in run 41 (-61.1 ps), and three that the mends brought: the 512-to-1 read of the waiting-pull UQID from ``work_entry`` into ``uqid_fill_value`` (-60.6 ps), the sent bit of an RXDAT beat (``head_data[309]`` of the data buffer's skid head) into the slot states and the data-buffer macro enables (-58.8 ps), and the late CompAck register ``late_ack_slot`` (-52.6 ps). The congestion picture from the route guides is ``runs/congestion_grt_r42.png``.

Detailed route
--------------

The detailed route started at 00:41 at the pinned twelve threads.
It ended clean after nine iterations in 91 minutes (00:41 to 02:12), at twelve threads and a peak of 27.6 GB::

    99041. 21411. 17966. 1049. 83. 12. 4. 4. 0.

The first two iterations took 22 and 26 minutes, against 71 minutes for the whole route of run 41, which started from 90,924 violations on 33.39% of the tracks.

Final database
--------------

The final database, DEF, netlists, extraction and the GDS followed (``make build/anole_cxb/6_final.gds FINAL_SOURCE=build/anole_cxb/5_2_route``, no routed ECO), done at 02:21::

    timing: clk wns -112.0 ps tns -57028.9 ps, 2493 of 63096 endpoints failing
    timing: axi_clk wns 288.0 ps tns 0.0 ps, 0 of 231 endpoints failing

On extracted parasitics the worst class is again ``rsp_bind_pull`` into ``pick_owner`` (-112.0 ps), then the window's row gather from ``gather_set`` into ``row_tag_q`` (-106.9 ps), the output gating of ``cxl_d2h_rsp_valid`` from its reset synchronizer (-88.8 ps), the snoop response UQID from ``ack_slot`` (-86.6 ps) and the snoop row pointer into the write data of the tag SRAM (-84.0 ps). None of the five new classes of the global route is among the ten worst here.

.. list-table::
   :header-rows: 1

   * - stage
     - run 41 (RTL d64b60a)
     - run 42 (RTL 5ea11d1)
   * - placed
     - -34.0 ps
     - -31.1 ps
   * - after the trees
     - -124.7 ps, TNS -136.3 ns
     - -65.8 ps, TNS -12.1 ns
   * - global route, after repair
     - -121.9 ps, TNS -106.9 ns
     - -61.8 ps, TNS -30.3 ns
   * - routed, final stage on extracted parasitics
     - not recorded
     - -112.0 ps, TNS -57.0 ns
   * - track usage at global route
     - 33.39%
     - 35.98%
   * - detailed route
     - 71 min, 0 after nine iterations
     - 91 min, 0 after nine iterations

Sign-off
--------

``make signoff FINAL_SOURCE=build/anole_cxb/5_2_route SIGNOFF_FLAGS=--record SIGNOFF_CORES=10`` ran on the final database from 02:22 to 03:46, the command and our own checks side by side, and wrote ``runs/signoff.csv``::

    SIGNOFF FAIL anole_cxb (not signed off): 24 passed; failed: slack, electrical; open: clocks, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: FAILED: signoff-command routed-checks

Lock, design, size, structure, bench (16 of 16), coverage, mutants (2 of 2, the two survivors of the README), gate simulation (24 of 24), equivalence, rtl, crossings, placement, grid, macros, DRC, LVS, parasitics, power (117.5 mW), static IR drop, corners, routing, sdc, constrained and exceptions pass. Static IR drop is 1.89% on VDD and 2.69% on VSS (run 41: 1.88% and 2.66%), an estimate on the SRAMs' stated power. The misses::

    fail output_setup/func/SS: -0.044594 ns (at least 0), u_cxl_tx_reset_sync.stages[1]$_DFF_PN1_/QN to cxl_d2h_rsp_valid; 1 of 817 endpoints miss
    fail setup/func/SS: -0.091775 ns (at least 0), u_data_buffer.rsp_bind_pull$_DFF_P_/QN to u_resp_engine.pick_owner[2]$_DFFE_PP_/D; 1563 of 62512 endpoints miss, by 27.37 ns in all
    fail hold/func/FF: -0.0032 ns (at least 0), u_req_pipe.g_replay[2].wait_kind_q[2]$_DFF_P_/QN to u_req_pipe.g_replay[14].line_q[3]$_DFF_P_/SI; 3 of 62510 endpoints miss
    fail capacitance/func/SS: 1 pins over; worst _197878_/Y 23.28 fF (at most 23.04)
    fail slew/func/SS: 1928 pins over; worst _193039_/A2 0.5415 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.053613 ns (at most 0.05), u_req_pipe.stage3_same_last$_DFF_P_/CLK at 0.4462, mean 0.4998; 1 of 2239 port registers over
    fail slew/func/TT: 118.77 ps (at most 60), u_snp_pipe.g_output[3].tracker_q[2]$_DFF_P_/CLK; 62 of 29722 pins over

Setup, hold, slew, port skew, clock slew and the three throughput goals were on the pending list. The output budget and the capacitance were not, because both met their limits in run 41, so the verdict is FAIL rather than OPEN; both rows have been added with these figures. The output port's path runs from the CXL transmit unit's reset synchronizer through five buffer and gate stages to ``cxl_d2h_rsp_valid``, with the synchronizer clocked 62 ps after the reference register.

.. list-table::
   :header-rows: 1

   * - figure
     - run 41
     - run 42
   * - setup at SS
     - -145.5 ps, 2,167 endpoints
     - -91.8 ps, 1,563 endpoints, TNS -27.4 ns
   * - hold
     - -20.1 ps at SS, 4 endpoints
     - -3.2 ps at FF, 3 endpoints
   * - slew at SS
     - 1,550 pins, 0.566 ns
     - 1,928 pins, 0.5415 ns
   * - clock port skew
     - 62.1 ps, 95 registers
     - 53.6 ps, 1 register
   * - clock slew at TT
     - 107.4 ps, 91 pins
     - 118.8 ps, 62 pins
   * - static IR drop
     - 1.88% / 2.66%
     - 1.89% / 2.69%

Our own checks: scan shift through all 16 chains (29,710 flops), the four-state reset check, the views with every read-back (SS, TT and FF, both SDC files) and the flow checks on the legalized placement pass. The clock spread fails at 122.5 ps over the ``clk`` registers at SS (71.0 ps at FF) against 100 ps. That failure stopped the routed-checks part before its GDS layer, utilization and SLVT checks, because the part then ran without ``-k`` (added after this run), so those were run by hand on the same files (``make -k check-gds check-routed``): GDS layers pass (none above M7), utilization passes and the SLVT share is 7.6%.
