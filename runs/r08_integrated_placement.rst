Run 08: placement of the integrated RTL
=======================================

This run places the RTL after the fixes of the second plan review and the registered state reads came together (commit ea22faa): the flip sequencer and the quiet period, both tag copies written on every allocation, pulls that wait for a slot, the flip-line retire queue and the registered reads of run 06. The flow is that of run 07, with the setup repair after ``repair_design``. It ran on 4 threads beside two bench builds and took 38 minutes (global placement 14, setup repair 12).

::

    clock      wns_ps    tns_ps  failing  endpoints
    clk        -385.0 -1957830.9     7851      47604
    axi_clk     466.6       0.0        0        231

    Design area 35148 um^2 50% utilization.

Synthesis gave 146,956 cells (131,497 logic cells without buffers and ties, 22,254 flops, 663 clock gates) and 14.5% SLVT, against 127,246 cells in run 02. The new paths of the review fixes and the 256-bit data register of the H2D path (merged after this run) account for most of the growth.

The 3,000 worst endpoints by startpoint:

.. list-table::
   :header-rows: 1

   * - startpoint
     - worst (ps)
     - endpoints
     - path
   * - ``pull_slot``
     - -385
     - 2,949
     - the slot picked for a GO_WritePull, through the 128:1 read of its owner (``slot_owner[pull_slot]`` in ``cxb_data_buffer``), into the 128 slot records and the context forwarding register
   * - ``ack_slot``
     - -384
     - 17
     - the slot of a CompAck into the registered CompAck state read
   * - ``alloc_entry``
     - -343
     - 28
     - the late allocation write into the state flops
   * - ``snp_stage2_line``, ``u_chi_rx.u_req_queue.entry_flit``, ``req_state_set``
     - -319 to -309
     - 6
     - snoop stage 2, the request input queue into stage 1, request stage 2

The state reads of runs 03 to 06 no longer appear. The pull path is the same shape as they were: a wide read by a registered index whose result fans out to every slot record in the same cycle. The next RTL step is to carry the owner with the pick (read a cycle ahead, as run 06 did for the state), and to register the ``ack_slot`` and allocation decisions before they reach their flops.

``signoff run --early`` on this database, with ideal clocks and no parasitics::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 45 s
    PASS  exceptions   3 of 3 items passed, 574 s
    PASS  constrained  19 of 19 items passed, 575 s
    PASS  sdc          21 of 21 items passed, 579 s
    SIGNOFF PARTIAL anole_cxb (not signed off): 5 passed
