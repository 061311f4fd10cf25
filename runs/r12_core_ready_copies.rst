Run 12: copies of core_ready
============================

In run 11 the single ``core_ready`` flop of the bias table started 1,950 failing paths. It rises once, at the end of the power-up sweep, and every unit uses it in its admit or input logic, so the flop and its buffer tree reached the whole core before any logic (the first two buffers of the worst path took 216 ps). The bias table now keeps six copies of the flop, loaded exactly like the original, one for each large consumer (``cxb_chi_rx``, ``cxb_chi_tx``, ``cxb_cxl_rx``, ``cxb_req_pipe``, ``cxb_snp_pipe``, ``cxb_resp_engine``). Every copy carries a keep attribute, since synthesis merges identical flops otherwise. Register access and ``cxb_axil_if`` still read the original.

The placement of commit c3c9646 meets the goal for this stage:

::

    clock      wns_ps    tns_ps  failing  endpoints
    clk         -27.4   -1279.5      201      49663
    axi_clk     396.2       0.0        0        231

.. list-table::
   :header-rows: 1

   * - figure
     - run 11 (872e6fa)
     - run 12 (c3c9646)
   * - clk WNS / TNS
     - -63.6 ps / -52.5 ns
     - -27.4 ps / -1.3 ns
   * - failing endpoints
     - 2,376
     - 201
   * - cells after synthesis
     - 147,442
     - 147,516
   * - flops
     - 23,274
     - 23,280
   * - SLVT share placed
     - 7.1%
     - 6.7%

The classes left::

    -27.4     3  u_conflict_table.entry_state[]  in-use gather into the snoop stage 3 hit entry
    -17.5     1  retire_entry[]                  into the respond pick mask copy
    -15.1   188  u_req_pipe.local_head[]         local response head into the context port (forward_data, ctx_data)
     -4.4     2  req_valid
     -4.1     2  ack_slot[]

They are within the spread that we saw between placements of one RTL in runs 10 and 11 (up to about 100 ps for a class), so this result must be read as one sample. The slack after clock tree synthesis and routing is still to be measured.

The own checks pass on this database: SLVT 6.7% of 159,669 cells, placed utilization 49.9%, the floorplan rules, 16 chains, and every func and shift endpoint constrained. The bench on this commit passes every run (14 of 14 items), with the figures of run 11.

``signoff run --early`` on this database, with ideal clocks and no parasitics::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 30 s
    PASS  exceptions   3 of 3 items passed, 409 s
    PASS  constrained  19 of 19 items passed, 410 s
    PASS  sdc          21 of 21 items passed, 414 s
