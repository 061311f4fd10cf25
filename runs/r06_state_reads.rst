Run 06: registered reads of the entry state
===========================================

Runs 03 and 05 lost about 800 ps between the netlist with no wires and the placed design, and every failing path started at a 512:1 read of the entry state flops (``hold_state_entry``, ``go_state_entry``, ``data_state_entry``, ``ack_state_entry``). The 2,048 state flops are spread over the whole core, so each read is a mux tree across the die. Its result then went on in the same cycle to the 128 slot records of the data buffer, to the context SRAM pins or back to every state flop.

Each of these reads now takes its index a cycle ahead and gives the state from a flop in the conflict table. The flop takes the state writes of the read cycle, and an entry that is held follows its later writes, so the consumer sees the state that the entry holds in the use cycle.

- Snoop hold. Stage 2 reads the states of the four ways of its set and of its window entry, and stage 3 picks the one that hit. Port timing is unchanged.
- GO, H2D data and CompAck. The index is known a cycle ahead only in the skid head, so ``cxb_cxl_rx`` and ``cxb_resp_engine`` each got one stage behind the skid buffer, and these decisions are made one cycle later. A snoop now sees exactly the GOs that reached the port in its own cycle or earlier. Before, it also saw a GO that came one cycle after it, which the host orders after the snoop. Data still waits for its GO, and a CompAck retires one cycle later, which only delays the snoops and requests that wait for it.
- Allocation. Once the reads were registered, the stage 3 decision was the worst path, because it also reached every state flop in its cycle (-414 ps). The allocation is now written a cycle late. Stage 2 of the request lookup takes the way allocated in the previous cycle out of its free ways, and the GO, data and CompAck outputs apply the pending allocation to their flop.
- Data buffer. The snoop bind, the orphan mark and the slot frees reach the 128 slot records a cycle after their decision. A slot with a bind in flight is kept out of the picks.

The bench found two faults on the way. Delaying the mark after CompDBIDResp as well let the pull pick choose the slot again (``second CompDBIDResp for line 000000020202``), so that mark stays in its cycle. ``same_line`` then failed at cycle 578 with ``CQID 058 reused while line 000000022e5a still holds it``. A writeback retired when its last beat was read from its bank, and the request that waited for the line reached the D2H request port before that beat had left ``cxb_cxl_tx`` (D2H ready is low a quarter of the time in this run). The RTL of commit 127244a has the same fault and passes only because its copy-back comes one cycle later in this run. A writeback now retires when its last beat is accepted at the port.

Results
-------

No wires means OpenSTA on the synthesized netlist with the func constraints. Placed means ``make place`` (global placement, ``repair_design``, detailed placement) and ``flow/reports.tcl``. TNS is in ps.

.. list-table::
   :header-rows: 1

   * - step
     - no wires WNS / TNS / failing
     - placed WNS / TNS / failing
   * - commit 127244a
     - +65.6 / 0 / 0
     - not placed here (run 05: -659.5 / -3,304,760 / 7,917)
   * - registered reads, stages behind the skid buffers
     - +70.6 / 0 / 0
     - -414.2 / -1,321,842 / 7,582
   * - allocation written a cycle late
     - +62.3 / 0 / 0
     - not placed
   * - slot updates a cycle late (with the CompDBIDResp fault)
     - +88.8 / 0 / 0
     - -356.1 / -831,044 / 6,023
   * - final: CompDBIDResp mark in its cycle, writeback retire at the port
     - +88.1 / 0 / 0
     - -447.1 / -756,752 / 6,301

``axi_clk`` ends at +507.5 ps placed, and the final design area is 33,592 um2 (48%). The final placement::

    clock      wns_ps    tns_ps  failing  endpoints
    clk        -447.1 -756752.2     6301      46602
    axi_clk     507.5       0.0        0        231

No failing path starts at a 512:1 read any more. The worst classes of the final placement, by startpoint:

.. list-table::
   :header-rows: 1

   * - startpoint
     - worst (ps)
     - failing
     - path
   * - ``req_state_set``
     - -447
     - 81
     - request stage 2, the 128:1 set read and the hit encode into stage 3
   * - ``pull_slot``
     - -338
     - 107
     - the slot owner read of the next pull into the context read
   * - ``u_chi_rx.u_req_queue.head``
     - -337
     - 40
     - request stage 1, the window compare
   * - ``snp_stage2_valid``, ``alloc_entry``
     - -335
     - 1,932
     - the request stage 3 decision into the row write queues, the window and the replay queue
   * - ``u_resp_engine.g_keep``
     - -240
     - 2,049
     - the H2D data and CompAck decisions into the state flops and the read stage loads
   * - ``core_ready``
     - -172
     - 1,492
     - into the slot records of the data buffer

A write from a flop to all 2,048 state flops also fails: ``u_conflict_table.alloc_write_entry`` to ``entry_state`` ends at -138 ps. The spread of the state array therefore costs about a cycle on any path that reaches all of it, and registering the consumers alone cannot close ``clk``.

The change was then merged onto the integrated RTL, with the flip sequencer, the waiting GO_WritePull and the line retire queue. With no wires the merge before the line retire queue meets ``clk`` at +85.4 ps, with TNS 0 and no failing endpoint. Its worst paths run from ``alloc_line`` in request stage 3 to the replay count ``replay_used``.

Not done
--------

- The target of -50 ps on ``clk`` is not met. No ``repair_timing`` was added, because 6,301 endpoints still fail.
- ``signoff run signoff/anole_cxb.toml --only bench`` on the final RTL passes every run except ``rst_core`` and ``streams``, which fail as on commit 127244a (a writeback that never completes, and the random request rate). The pending row for ``rst_core`` no longer matches the name of its run, which now carries the second plusarg. In ``streams`` the mixed snoop rate fell from 0.786 to 0.751 with the same seed, and the other rates moved by less than 0.01.

::

    FAIL  bench        11 of 14 items passed, 956 s
            fail run/test=rst_core,verilator+rand+reset+2: BENCH FAIL, after: CHECK FAIL cycle 7680: request 878 (requester 21 TxnID 2c opcode 1b line 000000021b16) open since cycle 2583
            fail pending/run/test=rst_core: nothing fails under the pending row anole_cxb:bench:run/test=rst_core: remove the row
            fail run/test=streams: BENCH FAIL, after: CHECK FAIL cycle 2067: random request rate 0.601 below 0.80
    figures: bench_req_latency_cycles=5 bench_snp_latency_cycles=5 bench_req_rate=0.424 bench_snp_rate=0.785 bench_d2h_gbps=16.83 bench_h2d_gbps=12.46 bench_cycles=7522 bench_read_1us_gbps=16.22

- The Murphi pipeline model records the GO in the phase flops in its arrival cycle and was not changed or rerun.
