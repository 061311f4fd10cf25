Run 10: gathers and scatters in separate cycles
===============================================

Run 09 left clk at -326.7 ps with 7,411 failing endpoints. The RTL timed at +103 ps with no wires (run 02), so about 400 ps went into wires. Every large class in run 09 gathered from a register array spread over the core (512 entry-state flops, 128 slot records) and scattered the result back into a spread array in the same cycle:

::

    -326.7  4978  pull_slot[]                 128:1 slot owner read, then the context port, install and slot take
    -290.8     9  req_state_set[]             512:1 way-state read into the stage 3 hit
    -286.6    56  u_chi_rx.u_req_queue.head[] queue head select, then the window compare
    -281.8   522  alloc_line[]                stage 3 compares into the replay entries
    -280.5    12  snp_stage2_line[]           512:1 state read by a binary set
    -226.8   944  u_window.g_entry[].valid_q  window compose into the row queues

We changed the RTL in three parts, each placed on its own first, and then placed them together.

- Response side. The pull pick carries the slot owner up its priority tree, so the owner comes from a flop. The slot bind reaches the slot records a cycle late, with the slot kept out of the allocation picks meanwhile. A CompAck retires on a new slot state (``SLOT_READ_DONE``) instead of an entry-state read. ``ST_RD_WAIT_ACK`` and ``ST_OT_PULLED`` are written a cycle late from registers in the table. TXRSP is picked from the work stage's offer, not from the context SRAM.
- Request pipe. The RXREQ and RXRSP queues give their head from a flop. The request lookup reads only a busy bit for each way, gathered in stage 1 for each group of 16 sets and each source, and picked in stage 2 with the writes of the stage 1 cycle applied. The stage 3 line compares are made in stage 2 and registered.
- Snoop pipe and window. The stage 2 line has register copies for the tag compares, the stage 3 compares and the port. The snoop stage 2 set is also held one-hot beside each set's state flops, so the state read is an AND-OR. The hold compares are made in stage 2, and the window gathers its composed row a cycle early.

The specification's list of decisions made in the RTL describes each change. Request and snoop latency stay at 5 cycles.

The flow got a second setup repair pass (``flow/place.tcl``) that reaches every failing endpoint with Vt swaps and upsizing only. On run 09's database it took -326.7 ps to -291.2 ps and TNS from -1,438 ns to -1,006 ns in about 8 minutes. In this run it resized 1,879 cells (1,250 Vt swaps) in 12 minutes.

Results
-------

Each row is ``make place`` and ``flow/reports.tcl`` at SS with the func constraints.

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS clk (ps)
     - TNS clk (ns)
     - failing endpoints
   * - run 09 (039235e)
     - -326.7
     - -1,438.2
     - 7,411
   * - response side alone (df82a10)
     - -139.2
     - -42.2
     - 1,743
   * - request pipe alone (a6335a4)
     - -294.5
     - -959.6
     - 7,268
   * - snoop pipe and window alone (e49d74b)
     - -216.9
     - -320.0
     - 4,754
   * - all three, second repair pass (3ff066d)
     - -141.1
     - -7.8
     - 174

Each part alone still showed the other parts' classes, and their worst slack moved by up to 100 ps from one placement to the next. A further snoop-side step (560433b) placed at -362.9 ps on its own, with global placement ending at "could not reach target" after 43 routability iterations, but it is part of the merged RTL of 3ff066d. Every run here ends its routability mode with that message, at a weighted congestion of 1.02 to 1.25.

The classes left in 3ff066d::

    -141.1    62  u_conflict_table.alloc_write_entry[]  allocation overlay on a state read, into the slot bind
    -116.4    55  snp_stage2_valid                      snoop valid into the replay entries' wait id
     -38.8     1  u_resp_engine.pick_respond            respond pick masks
     -31.8     4  retire_entry[]                        retire compare into the snoop hold count
     -31.2     8  req_valid                             stage 1 line against the tracker

``axi_clk`` is met at +519.5 ps. The own checks pass on this database: SLVT 7.5% of 159,341 cells, placed utilization 49.9%, the floorplan rules, 16 chains, and every func and shift endpoint constrained. Synthesis gives 146,422 cells with 23,209 flops.

The merged RTL of 3ff066d gives the same bench items as main: lock and design pass, and 13 of 14 bench items, with ``streams`` failing as before. Requests and snoops a cycle moved from 0.617 and 0.640 to 0.612 and 0.624, and the data rates from 21.85 and 18.62 to 21.82 and 18.47 GB/s. Commit 3d08336 adds the last response-side change (d70f0a0, which counts a slot with a bind in flight as taken for the DBID reserve again) and gives main's figures exactly, with the same 13 of 14 items.

``signoff run --early`` on this database, with ideal clocks and no parasitics::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 38 s
    PASS  exceptions   3 of 3 items passed, 337 s
    PASS  constrained  19 of 19 items passed, 338 s
    PASS  sdc          21 of 21 items passed, 341 s

A synthesis merge was found on the way. Every unit registers the core reset from the same input, and synthesis merged the twelve flops into one, which drove 1,271 failing endpoints in one of the single-part runs. Each unit now keeps its own reset flop (commit 3d08336, not placed in this run).
