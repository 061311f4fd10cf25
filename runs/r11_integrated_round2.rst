Run 11: the last long classes, and the streams rate
===================================================

Run 10 left two classes beyond 100 ps. Both were removed by moving a compare a cycle earlier:

- The late allocation write was compared with the GO and data read entries in the cycle of use, and the result decided the context read, the install and the slot take (-141.1 ps). Three flops now hold that compare, made a cycle ahead from the values that both sides will hold. The respond pick mask got its own copies of ``pick_respond`` and ``work_valid``.
- The snoop stage 2 valid reached the replay entries' wait id through the stage 3 priority chain (-116.4 ps). The wait id now defaults to the set, and an early snoop hazard only overrides the wait kind and the ready bit. The held count of the snoop pipe is made for both outcomes of stage 3, and the tracker match is registered and encoded in request stage 2.

The same RTL also takes the ``streams`` run over its floor. A measurement of the random phase with counters in a scratch copy showed three causes, each fixed in turn:

.. list-table::
   :header-rows: 1

   * - cycles of 1,400 (1,200 after)
     - before
     - after
   * - stage 1 stalled on row queue space
     - 246
     - 222
   * - stage 1 stalled on replay queue room
     - 133
     - 0
   * - RXRSP head held by a CompAck waiting for the retire port
     - 168
     - 2
   * - snoops stalled on a full snoop tracker
     - 349
     - 172

- The work stage sent one Comp every two cycles, so evictions piled up, sets filled and replays followed. A Comp now hands over to the next work in the cycle it is offered, because it ends in that cycle whether its context read shows a flip line or not.
- Faster Comps kept the retire port busier, and a CompAck waiting for it at the RXRSP head held back every snoop response. A retiring CompAck now waits in a two-entry queue.
- A row queue entry is freed in the cycle of its second write, one cycle sooner.

``streams`` now gives 0.806 requests and 0.828 snoops a cycle on random sets (floor 0.80), and every bench run passes. In ``workload`` the snoop rate rose from 0.640 to 0.725 a cycle, and the request rate fell from 0.617 to 0.607, D2H from 21.85 to 21.66 and H2D from 18.62 to 18.23 GB/s, because snoop responses take a larger share of the full RXRSP channel.

Results
-------

``make place`` and ``flow/reports.tcl`` at SS with the func constraints. The two single-part rows were placed from commit 3d08336 with one part each.

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS clk (ps)
     - TNS clk (ns)
     - failing endpoints
   * - run 10 (3ff066d)
     - -141.1
     - -7.8
     - 174
   * - response side round 2 alone (6e8a7c5)
     - -11.6
     - -0.07
     - 12
   * - request and snoop pipes round 2 alone (d763d43)
     - -48.5
     - -2.1
     - 175
   * - both, with the streams changes (872e6fa)
     - -63.6
     - -52.5
     - 2,376

The classes of 872e6fa::

    -63.6     7  u_conflict_table.entry_state[]   in-use gather into the snoop stage 3 hit entry
    -58.1  1950  core_ready                       one flop into the admit paths of every unit
    -54.9    16  h2d_req_address[]                snoop stage 1 line against stage 3, into a replay ready bit
    -51.1    74  u_req_pipe.output_valid[]
    -45.2   227  u_data_buffer.head_data[]

The ``core_ready`` class was not in run 10's merged placement, but it showed at -100.3 ps in one of run 10's single-part placements, so it moves with the placement. Like the reset flops in run 10, it is one flop that reaches the whole core, so commit c3c9646 gives six large consumers kept copies of it (placed as run 12). ``axi_clk`` is met at +257.0 ps.

The own checks pass on this database: SLVT 7.1% of 160,269 cells, placed utilization 50.0%, the floorplan rules, 16 chains (15 on ``clk`` of 1,545 to 1,546 flops), and every func and shift endpoint constrained. Synthesis gives 147,442 cells with 23,274 flops.

``signoff run --early`` on this database, with ideal clocks and no parasitics::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 36 s
    PASS  exceptions   3 of 3 items passed, 646 s
    PASS  constrained  19 of 19 items passed, 648 s
    PASS  sdc          21 of 21 items passed, 651 s

Mutants ran for the first time, on the same RTL: 18 of 20 caught in control logic (14 needed) and 21 of 30 in the whole draw (26 needed). The nine survivors are listed in the verification note and stand in the pending list.
