Run 19: clock gate enables from flops
=====================================

Run 13 showed that a gate's clock pin sees the edge about 200 ps before the registers behind it, so an enable decided late in the cycle misses by the gap. Its worst classes were the per-entry data gates of the context queue, row write queues, replay queue, window and snoop trackers, whose enables came from the stage 3 decision or the context read. The RTL of commit c20d8f0 changes two things:

- Each of those entries is written a cycle after the decision from staging flops, with its gate enabled from a flop, and every reader of the entry in that cycle takes the staged value. Window entries load while their select flop is set, and the snoop tracker data gate is enabled from a one-hot flop of the free index. The bypasses are described in the specification.
- Stage 3 of both pipelines, snoop stage 2, the snoop set select flops and the two H2D data stages are split over several gates by field, way or group of 16 sets. The stage 3 gates have their own copies of the stage 2 valid flop. Synthesis gives 725 gates against 670.

The same commit ANDs the handshake outputs with the reset synchronizer outputs, which adds a timed path from each synchronizer to those ports.

The flow is that of run 13 (``make cts``), run from synthesis at four threads on a shared machine. Setup repair took 98 minutes and hold repair 28.

Placement
---------

::

    clock      wns_ps    tns_ps  failing  endpoints
    clk         -71.8   -2139.6       88      50606
    axi_clk     571.5       0.0        0        231

The worst path runs from ``ack_slot[0]`` to the D2H response skid buffer in ``cxb_cxl_tx`` (-71.8 ps). In run 12 the paths from ``ack_slot`` were at -4.1 ps, and the difference is within the spread between placements of one RTL. The path from the core reset synchronizer to ``cxl_d2h_data_valid`` meets with 11.1 ps.

Clock trees
-----------

::

    clock    corner  mean_arrival_ps
    clk      slow       504.2
    clk      fast       308.3
    axi_clk  slow       500.8
    axi_clk  fast       286.3

    clock      wns_ps    tns_ps  failing  endpoints
    clk        -176.9  -12876.8      555      50606
    axi_clk     452.3       0.0        0        231

    [INFO RSZ-0094] Found 1997 endpoints with setup violations.
    [INFO RSZ-0046] Found 6197 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 11037 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13 (2a73a01)
     - run 19 (c20d8f0)
   * - clock gates
     - 670
     - 725
   * - placed clk WNS / TNS
     - -27.4 ps / -1.3 ns (run 12)
     - -71.8 ps / -2.1 ns
   * - clk WNS / TNS after the trees
     - -144.9 ps / -56.8 ns
     - -176.9 ps / -12.9 ns
   * - failing endpoints after the trees
     - 1,584 (157 gate enables)
     - 555 (25 gate enables)
   * - hold at FF after repair
     - met, +2.6 ps
     - -5.0 ps, 4 scan inputs, TNS -11.8 ps
   * - hold buffers
     - 7,312
     - 11,037
   * - cells after the trees, without taps
     - 170,071
     - 173,846
   * - design area with macros
     - 37,429 um2
     - 37,955 um2
   * - SLVT share of all cells
     - 7.0%
     - 6.9%

The classes left (worst slack, endpoints, start)::

    -176.9     1  gate  u_cxl_rx.u_data_skid.u_head_gate        u_chi_tx.link_ack
    -158.7     1  gate  u_cxl_rx.u_data_stage_gate              u_chi_tx.link_ack
    -137.5     1  gate  u_cxl_rx.u_data_skid.u_skid_gate        u_chi_tx.link_ack
    -123.5    31  flop  u_conflict_table.forward_data_q[]       u_chi_tx.link_ack
    -117.3     1  gate  u_cxl_tx.u_rsp_skid.u_head_gate         ack_slot[]
    -111.9     1  gate  u_cxl_rx.u_data_upper_gate              u_chi_tx.link_ack
     -78.9     9  flop  u_resp_engine.pick_entry[]              retire_entry[]
     -78.9     2  flop  u_snp_pipe.stage3_hit_entry[]           u_conflict_table.entry_state[]
     -77.0     1  flop  u_snp_pipe.stage3_hit                   u_conflict_table.entry_state[]
     -68.9     1  gate  u_resp_engine.u_beat_gate               u_chi_tx.link_ack
     -31.9   231  flop  u_conflict_table.entry_state[]          rsp_slot_valid
     -21.8     1  port  cxl_d2h_data_valid                      u_core_reset_sync.stages[1]

None of the per-entry data gates fails any more, and the entry state flops (-106.8 ps over 463 endpoints in run 13) and the replay output copy (-109.5 ps) are within -32 ps. The worst classes now start at one flop, ``u_chi_tx.link_ack``, whose clock arrives at 634.8 ps against a mean of 504.2 ps, while the H2D data gates that its paths reach are clocked at about 280 ps. Its paths run through the TXDAT ready into the H2D data stage and the context read, as the ``install_entry`` paths of run 13 did. They need a copy of the flop near each consumer or a tree that does not leave it on a late leaf. The reset path to ``cxl_d2h_data_valid`` crosses from the north band to the east edge and misses by 21.8 ps.

Not run: the ECO stage, routing, extraction and sign-off timing on this database. The figures above use placement parasitics.
