Anole-CXB specification
=======================

Anole-CXB is one slice of the accelerator's CXL.cache bridge. On the device mesh it is the CHI home node for host-memory lines, and towards the CXL link layer it is the CXL.cache device agent. It translates CHI reads, writebacks and evictions into D2H requests, host snoops into CHI snoops, and the host's GO and data back into CHI responses. The block is built flat as one level, ``anole_cxb``, on ASAP7 cut to seven metal layers (M1 to M7).

The accelerator's x16 CXL port at 64 GT/s moves 128 GB/s in each direction. Four slices share it, and a line belongs to the slice selected by address bits 7:6. One slice therefore carries 32 GB/s each way, which is one 256-bit beat per cycle at 1.0 GHz, or one 64-byte line every two cycles. At full rate the slice accepts one CHI request and one host snoop every cycle.

Every port, flit field, opcode, register and same-line outcome is given in the interface specification. This document describes how the block is built to meet it.

Clocks, resets and modes
------------------------

The core clock ``clk`` runs at 1.0 GHz and clocks every table and pipeline. The AXI4-Lite port runs on ``axi_clk`` at 500 MHz, divided from the same source, so its rising edges coincide with every other rising edge of ``clk``. The two clocks are timed together, with one core period on every path between them. No data crosses between asynchronous clocks, so there are no data synchronizers.

Each reset (``rst_n`` for the core, ``axi_rst_n`` for the AXI4-Lite port) is asserted asynchronously and released through a two-stage ``cxb_reset_sync`` of its own clock. The synchronizers use the asynchronous-reset flop. Every other flop is a scan flop without an asynchronous reset and takes the synchronized reset as a synchronous reset. Each unit registers the synchronized reset once, so the release reaches every unit in the same cycle. Each of ``cxb_chi_rx``, ``cxb_chi_tx``, ``cxb_cxl_rx`` and ``cxb_cxl_tx`` also has a synchronizer of ``rst_n`` of its own, placed beside it, which gates only its ports. These release within a cycle of the core's, while ``core_ready`` still holds every ready low, so the gating matters only from the instant ``rst_n`` falls until the registered reset reaches the unit.

After ``rst_n`` is released, ``cxb_bias_table`` clears the 256 words of the bias SRAM, one word a cycle. The core counts as in reset for these 256 cycles. No CHI link is activated, every CXL ready stays low and the AXI4-Lite port accepts nothing, because the registers behind it are in the core domain. ``STATUS`` bit 0 is set when the sweep is done.

A quiet period of ``RESET_QUIET_CYCLES`` (2,048) cycles follows the sweep. Everything runs except the admission at stage 1 of ``cxb_req_pipe``, which is held by a counter. The CQID is the entry number, so the first request after a reset takes CQIDs that requests from before it may have used. GOs and data of those old requests that the link layer or the host still holds arrive in the quiet period, find no entry and are dropped, instead of completing the new request. The host's part of this bound is stated in the interface specification. ``STATUS`` bit 2 is set during the quiet period.

A reset of one domain leaves the other running:

- ``rst_n`` alone abandons every transaction in flight and clears every table, queue and counter. The CHI links deactivate and come back with fresh credits through the link activation handshake. H2D responses and data for a CQID that is no longer outstanding are dropped and counted.
- ``axi_rst_n`` alone stops only the AXI4-Lite port. Core traffic continues.
- ``cxb_axil_if`` reaches ``cxb_csr`` through a four-phase request and acknowledge handshake. Either reset clears both ends, so an access in flight is never performed twice or from cleared flops.

Every valid, ready, flitv, lcrdv and link activation output is the AND of its flop and the inverse of its domain's synchronizer output. The CHI and CXL outputs use the ``rst_n`` synchronizer and the AXI4-Lite outputs the ``axi_rst_n`` synchronizer. A synchronizer is set asynchronously, so these outputs are low from the first instant of a reset, before any clock edge and whatever the flops behind them hold. The AND adds a path from the last synchronizer flop to each of these ports, which is timed against the port's output budget. A core reset alone lowers the AXI4-Lite readies at the next ``axi_clk`` edge, through their flops, and an access accepted before that edge is answered SLVERR.

The duties of the mesh and the host around a core reset are stated at the ports in the interface specification.

There are two modes:

- ``func``, with ``scan_en`` and ``test_mode`` at 0.
- ``shift``, in which both clock ports carry the 100 MHz tester clock, ``scan_en`` and ``test_mode`` are 1, and both resets are held inactive. ``test_mode`` bypasses the reset synchronizers.

Units
-----

The translator is split over two units. Its request half is in ``cxb_req_pipe`` and its response half in ``cxb_resp_engine``.

.. list-table::
   :header-rows: 1

   * - unit
     - contents
   * - ``cxb_chi_rx``
     - RXREQ, RXRSP and RXDAT flit capture, link credit return, request input queue (8 flits)
   * - ``cxb_chi_tx``
     - TXSNP, TXRSP and TXDAT output flops, mesh credit counters, response arbitration
   * - ``cxb_cxl_rx``, ``cxb_cxl_tx``
     - H2D and D2H skid buffers of two entries, the two-entry D2H data output buffer and the output flops
   * - ``cxb_req_pipe``
     - request decode, bias check, tag lookup in the request copy, hazard decision, way allocation, D2H opcode mapping, replay queue (16 entries, reserved on admission), bias flip sequencer, quiet period after reset
   * - ``cxb_snp_pipe``
     - snoop decode, tag lookup in the snoop copy, hazard decision, CHI snoop mapping, snoop tracker (32 entries), snoop hold queue (8 entries)
   * - ``cxb_conflict_table``
     - the four tag SRAMs and two context SRAMs, valid and phase flops for the 512 entries, row write queues, context write queue
   * - ``cxb_window``
     - snoop-filter window of ``WINDOW_DEPTH`` entries with two compare ports
   * - ``cxb_resp_engine``
     - GO and H2D data to CHI responses, CompAck handling, snoop responses to D2H, entry retire
   * - ``cxb_data_buffer``
     - the four data SRAMs, 128-line slot allocator, bank scheduler, RXDAT staging queue
   * - ``cxb_bias_table``
     - the bias SRAM, read-modify-write for bias flips and register access, the clearing sweep
   * - ``cxb_csr``
     - settings and status counters, in the core domain
   * - ``cxb_axil_if``
     - AXI4-Lite slave in the ``axi_clk`` domain and the four-phase handshake to ``cxb_csr``
   * - wrappers
     - ``cxb_sram_64x256``, ``cxb_sram_256x32``, ``cxb_clock_gate``, ``cxb_reset_sync``

Every input is registered on entry and every output leaves a flop, or a flop and the reset AND gate of its handshake, so each port budget covers a single stage. The D2H data fields are the exception. They leave a two-entry output buffer through a 2:1 mux, selected for every 32 bits by a copy of its read pointer, because a register that holds the port's value must take ``cxl_d2h_data_ready`` into the select of each of its 271 bits, and that input arrives with half of the cycle left. Outbound flit fields that the interface specification fixes are tied rather than registered. TXDAT ``HomeNID`` is driven from the ``SrcID`` flops, and the four ``Poison`` bits from one flop. The pipelines likewise keep only the bits of a value that can change, such as bits 2:1 of a snoop opcode.

Pipelines
---------

Cycle 0 is the cycle in which the flit or request is valid at the port. Both paths load their output flop at the end of stage 4, so the message is valid at the output port in cycle 5.

.. list-table::
   :header-rows: 1

   * - stage
     - request path (RXREQ to D2H request)
     - snoop path (H2D request to TXSNP)
   * - 0
     - input flop
     - skid buffer flop
   * - 1
     - decode, set index to the request tag copy, granule to the bias SRAM, window compare, busy bits of the set in each group of 16 sets
     - decode, set index to the snoop tag copy, window and tracker compare
   * - 2
     - four-way 39-bit compare and hit encode on the SRAM output, merge with the window hit, line compares for stage 3
     - the same on the snoop copy
   * - 3
     - hazard decision, way allocation, window push, context write
     - hazard decision, tracker allocation
   * - 4
     - D2H opcode and CQID into the output flop
     - CHI snoop into the output flop

Latency is 5 cycles on both paths without contention. The bound is 6 cycles, so one stage is held in reserve for the layout.

Stage 2 is the tightest stage, because it holds the SRAM read, the compare and the hit encode. The macro's Liberty view is typical only (0.7 V, 25 C) and gives a clock-to-output delay of 218 ps. We derate it by 10% for the slow corner, so the read is about 240 ps at SS. Of the 1,000 ps period, 30 ps go to setup uncertainty and 240 ps to the read, which leaves 730 ps. After the capture flop's setup, the skew between the macro clock pin and the capture flop, and 5% OCV on the logic, about 600 ps remain for the compare, the encode and the wire from the macro pins. These figures rest on the typical-only SRAM model and are estimates. The compare logic is placed at the macro pins.

The stage 3 decision of the request path comes late in its cycle, later than a clock gate enable may arrive. The entries that it writes (D2H output queue, replay queue, row write queues and context write queue) are therefore written a cycle later from staging flops, and the clock gate of each entry is enabled from a flop. A reader that looks at such an entry in the cycle of that write takes the staged value, so every reader sees the entry as if it had been written at the end of the decision cycle. Each bypass is described with its unit.

An allocation decided in stage 3 in cycle N is written into its D2H output entry at the end of cycle N+1. When that entry is the queue head in cycle N+1, the D2H request to ``cxb_cxl_tx`` takes its opcode, CQID and address from the staging flops. This is the case whenever the queue was empty, so every request without contention passes this bypass.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
     - accesses per cycle
   * - ``u_tagq0``, ``u_tagq1``
     - ``fakeram7_64x256``
     - tag copy for request lookups, banked on set bit 0
     - one lookup or one row write each
   * - ``u_tags0``, ``u_tags1``
     - ``fakeram7_64x256``
     - tag copy for snoop lookups, banked on set bit 0
     - one lookup or one row write each
   * - ``u_ctx0``, ``u_ctx1``
     - ``fakeram7_256x32``
     - per-entry context, banked on way bit 0
     - one read or one write each
   * - ``u_dbuf0`` to ``u_dbuf3``
     - ``fakeram7_64x256``
     - data buffer, 128 lines of two beats
     - one read or one write each
   * - ``u_bias``
     - ``fakeram7_256x32``
     - bias table, 8,192 granules of 2 MB (16 GB)
     - one read or one write

Every macro sits behind ``cxb_sram_64x256`` or ``cxb_sram_256x32``.

Conflict table
~~~~~~~~~~~~~~

The conflict table has 128 sets of four ways, which gives 512 entries. The entry number ``{set, way}`` (9 bits) is the CQID. The line address is split as follows.

.. list-table::
   :header-rows: 1

   * - field
     - address bits
     - width
   * - slice (not decoded)
     - 7:6
     - 2
   * - set index
     - 14:8
     - 7
   * - tag bank
     - 8 (set bit 0)
     - 1
   * - row in the bank
     - 14:9
     - 6
   * - tag
     - 51:15 and 7:6
     - 39

Bits 7:6 are fixed within a slice. We keep them out of the set index, because with them in it only 32 of the 128 sets and one of the two banks would ever be used. We keep them in the tag, so the table makes no assumption about which slice it is.

A set row holds four 64-bit ways. Bits 38:0 of a way hold the tag, and bit 39 is set for every kind that a snoop must not see, which is every kind except ReadShared and ReadUnique. The other 24 bits are spare. The 64x256 macro has no write mask, so every table write rewrites the whole row. The row is composed from the row that the allocating lookup read, the window entries of that set and the new way. Writes to one set are performed in allocation order.

Valid bits and the fast-changing phase of each entry (waiting for GO, for data, for CompAck) are kept in flops (512 x 4), because a phase change in SRAM would cost a row write. Retiring an entry clears flops only.

Each allocation writes the same row into both copies. The request compare reads the tags alone, and the snoop compare takes a way with bit 39 set as a miss. A tag left in a way by an earlier read therefore never hits a snoop after a writeback or an eviction has taken the way. A row write waits in the row write queue of its copy and drains into the bank that the lookup of that cycle leaves free. A write that has waited ``WRITE_AGE`` cycles (reset value 4) takes its bank from the lookup, which then stalls for a cycle. This keeps a stream that holds one bank busy from starving the writes and filling the window. Each bank has one row write queue of 4 entries for both copies. An entry is freed in the cycle of its second write. A request enters stage 1 only while the queue of its bank has a free entry for every request of that bank in stages 2 and 3, and it counts on one more row leaving the queue before it reaches stage 3. A request that finds a free way at stage 3 but the queue of its bank full goes to the replay queue, ready at once, so no stage after stage 1 stalls. Its replay entry was reserved at admission like that of any new request.

Each copy performs at most one lookup and one row write a cycle across its two banks, which is its whole capacity at one allocation a cycle. A stream on alternating banks loses nothing. The slice's own sequential lines step the set index by one, so they alternate banks and spread over all 128 sets. Random sets lose a few percent, and a stream that stays in one bank halves the request rate. The ``streams`` run of the testbench measures them. On the RTL of commit 8094f24 it gave 0.806 requests and 0.828 snoops a cycle for random sets, 0.458 and 0.558 for a stride that stays in one bank, and 0.740 and 0.670 for a mix, and stage 1 stalled on row queue space in about 20% of the cycles for random sets. Since a request counts on one row leaving the queue (run 16 in the run records), the same run gives 0.842 and 0.817 for random sets, 0.504 and 0.503 for the stride and 0.791 and 0.681 for the mix. Stage 1 then waits in about 15% of the random cycles, two thirds of them while an aged row write takes the bank, and about 1% of the random requests replay at stage 3 for a full row queue. On one bank the requests and snoops share the bank, so the stride gains requests and loses snoops. Every request of that mix needs one context read (for its Comp, CompDBIDResp or CompData), so the single context read port is also nearly taken at this rate.

The context (32 bits an entry) holds what the response needs and the D2H request does not carry. Entry ``{set, way}`` sits in bank ``way[0]`` at row ``{set, way[1]}``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - use
   * - 31:29
     - kind
     - request kind
   * - 28
     - ExpCompAck
     - from the request
   * - 27:21
     - SrcID
     - requester node ID
   * - 20:13
     - TxnID
     - requester's transaction ID
   * - 12:0
     - granule
     - granule of a device-memory request

The context is read once, when the GO arrives, and kept for the data. A read that finds no DBID slot free keeps the context until one is, except a read without CompAck, which installs in the next cycle without a slot. The allocator prefers a free way in the bank other than the one that the response engine asked to read in the previous cycle, whether or not that read was made. A short context write queue with bypass takes the rest, and ``CTX_STALL_COUNT`` counts its waiting cycles. A new write goes straight to its bank whenever no queued write waits for that bank, also in a cycle in which the head of the queue is written into the other bank, so each bank takes its writes in order. A write that forces its bank holds off only the reads of that bank, and the first reader of the other bank goes ahead.

A row pushed by request stage 3 in cycle N is written into its row write queue entry at the end of cycle N+1. The entry is valid and due for both copies from cycle N+1. When it is the next write of a copy and the lookup of cycle N+1 leaves its bank free, that row write takes the row address, the four ways, their attribute bits and the window index from the staging flops, and the window index goes to the window as the write done in that cycle.

A context write queued in cycle N is written into its context queue entry at the end of cycle N+1. In cycle N+1 two readers take it from the staging flops. The first is the write into the context SRAM when the entry is the queue head, which is the case when nothing older was queued. The second is the forward to a context read in cycle N+1 of the same entry.

Bias table
~~~~~~~~~~

The bias table holds one bit per 2 MB granule of the 16 GB device memory. The granule is address bits 33:21, its word is bits 33:26 and its bit is bits 25:21. Bias flips and register writes are read-modify-writes of a whole word, performed in the order in which they reach the table. A bias lookup of the request pipeline takes the macro ahead of a register access.

Bias flips
~~~~~~~~~~

A granule is 32,768 lines, of which 8,192 belong to this slice. The host may hold any of them, so a granule goes to device bias only after the slice has taken ownership of all 8,192 with RdOwnNoData. The flip sequencer in ``cxb_req_pipe`` does this walk. A device-memory read that finds host bias is sent as RdOwnNoData for its own line and answered with Comp UC after its GO, as before, and it starts the sequencer if the sequencer is idle.

The sequencer holds the granule's address bits 51:21 and the slice bits 7:6 of the starting read, a 14-bit count of lines sent and a 14-bit count of lines done, all in flops. Its lines are a third source of stage 1 after replays and new requests. A wait count gives the next line priority over new requests after 8 cycles without admission, and the line keeps it until it is admitted, so a flip ends under full traffic at about one line in nine admissions. A flip line is an ordinary request in every hazard rule, takes a replay entry on admission like a new request, and keeps a flag in the replay queue, since its kind cannot be decoded again from an opcode.

A flip line is allocated in state ``ST_FL_WAIT_GO`` with kind ``KIND_FLIP_LINE``. It needs no context and sends nothing to the mesh, so it does not use the work stage of ``cxb_resp_engine``. Its GO moves it to ``ST_FL_GO`` and puts its entry, with a failure flag for GO-I or GO-Err, into the line retire queue (4 entries). The queue head takes the retire port in any cycle that no other retire wants, and the line is reported to the sequencer in the cycle after. The queue is written from the GO intake and read into the retire register, so it adds a 4-to-1 choice from flops to the retire path and nothing to the state read and write ports.

A GO is never held, so a GO that finds the queue full moves the line to the respond state (or the error respond state) as before. The work stage then reads its context, sends nothing and retires the entry, at up to one line a cycle. This happens when other retires keep the port busy, as under mixed traffic at full rate.

When all 8,192 lines are done and none failed, the sequencer hands the granule to the flip slot of ``cxb_bias_table`` and counts ``FLIP_COUNT``. Without other traffic one line retires every cycle, so a flip ends about 8,192 cycles plus one host round trip after it starts, and it holds about one table entry per cycle of the round trip. A round trip of more than about 500 cycles fills the table, and the flip then slows to fewer than 512 lines per round trip.

Each request compares its granule with the sequencer's in stage 1 and carries the result to stage 3. A device-memory read to the granule in flip is sent to the host even if its bit reads device bias. The sequencer stays busy until the cycle after the bias table accepts the write, which is also the first cycle in which a lookup sees the new bit, so no read falls between the two.

A flip that fails still sends every line and ends with the last GO, because the done count is then the only state to track. A GO of unknown state or opcode for a flip line is dropped as a stray, and that flip then never ends until the next core reset.

Window and hazards
------------------

The window holds the most recent allocations in flops. Each entry holds the line address (46 bits), the entry index, the state of its two row writes and whether a snoop sees its kind. Both lookups compare every entry in stage 1. The snoop lookup matches only ReadShared and ReadUnique entries, as the snoop copy does. On both lookups, an entry whose row write is still pending hides the SRAM tag of its way, so the tag that the write replaces never hits. An entry leaves the window only when both of its row writes are done and no lookup that read the row before the write is still in the pipeline, so a lookup never misses an allocation. The request path stalls at stage 1 when the window is full.

The window entry for the next push is chosen a cycle ahead. It loads the push fields in every cycle until a push takes it, so its clock gates are enabled from the select flop and the window needs no bypass. A lookup never reads an entry before it is valid.

Window depth
~~~~~~~~~~~~

The depth ``WINDOW_DEPTH`` is planned at 32 and accepted from 16 to 48. It moves the cell count more than any other parameter. One entry costs about 60 flops and two 46-bit comparators, about 180 cells, so 32 entries are about 5,800 cells, or 12% of the block. The first full synthesis gives the window's own cell count, and the depth is set from it.

At one allocation a cycle the window holds roughly ``WRITE_AGE + 4`` entries. A row write waits at most ``WRITE_AGE`` cycles before it takes its bank, it is written in the following cycle, and up to three lookups in stages 1 to 3 may have read the old row. That is about 8 entries at the reset value of 4 and about 19 at the largest value of 15. A depth of 16 is therefore enough up to a ``WRITE_AGE`` of 12, and the planned 32 covers every setting with room for bursts. This estimate is checked against ``STATUS`` bits 13:8 in the ``streams`` run. The row queues bound it further, since a window entry waits for the same two row writes as its queue entry. With 4 rows a bank the window held at most 8 entries in the traced workload and streams runs (review item R22).

Hazard rules
~~~~~~~~~~~~

A lookup compares the window in stage 1, so an allocation made while it is in stages 1 and 2 is not in what it read. Stage 3 of each path therefore also compares the lines allocated in the two previous cycles by either path, and the lines in stages 1 to 3 of the other path. Every allocation that precedes a lookup is then seen by it.

The rules below decide every same-line case. The outcomes at the ports are listed in the interface specification.

- A request whose line is held by a table entry, a window entry or a snoop tracker entry goes to the replay queue and waits until that entry retires.
- A request to a set whose four ways are taken goes to the replay queue and waits for any retire in its set.
- Replays have priority over new requests, and the oldest ready replay goes first.
- When a request and a snoop to one line decide in the same cycle, the snoop goes first and the request is replayed.
- A snoop whose line has a device request waiting for GO goes to the mesh at once. The host orders its GO after the snoop, so holding the snoop would deadlock.
- A snoop whose line has a GO recorded, and whose requester has not yet sent CompAck, waits in the hold queue until the CompAck arrives.
- A writeback gets its CompDBIDResp and its data-buffer slot no earlier than GO_WritePull. Until then the requester still owns the line, and a snoop goes to the mesh as usual.
- Every GO is accepted in the cycle it arrives and recorded in the entry's phase flops, whatever the TXRSP and TXDAT credits. The H2D response channel is never held.
- RXRSP and the H2D response channel are never held behind a request or a snoop.

Replay admission
~~~~~~~~~~~~~~~~

Replay entries are reserved on admission. A request enters stage 1 only while the free replay entries outnumber the requests in stages 1 to 3. A request that must wait then always finds an entry, and the pipeline never stalls on a full replay queue. Without this rule, twenty requests to one line fill the 16 entries, the next one stalls stage 3, no replay can re-enter stage 1 and nothing retires.

With three requests in flight the rule admits a new request while at least four entries are free, so new requests keep the full rate while up to 12 requests are waiting.

A request that stage 3 puts into the replay queue in cycle N, as a new entry or into its own entry again, is written into that entry at the end of cycle N+1. In cycle N+1 three readers take its fields from the staging flops:

- The choice of the next replay, which copies the fields of the oldest ready entry into the stage 1 flops. A request that is sent back because of a snoop in snoop stage 1 or 2 is ready at once, so it can be chosen in cycle N+1.
- The stage 2 compare of the request in stage 2 in cycle N+1 with the lines of the waiting requests, which keeps that request behind the new entry.
- The wake of the entry by a retire, a snoop tracker retire or a replay release in cycle N+1, which compares the wait kind and index that stage 3 decided.

Hold queue
~~~~~~~~~~

The hold queue (8 entries) keeps snoops that arrive between a GO and its CompAck. Held snoops for one line leave in arrival order when the CompAck arrives. When the queue is full, new snoops wait at ``cxl_h2d_req_ready``. CompAck still arrives, because RXRSP is never held, so the queue always drains and its depth affects only the snoop rate.

The data-buffer slot of a snoop sent to the mesh in cycle N, from stage 3 or from the hold queue, is written into its snoop tracker at the end of cycle N+1. The RXRSP and RXDAT reads of the tracker take the slot from the staging flop in cycle N+1, which only a response that names the tracker before its snoop has left the slice can meet, and such a response is dropped. A tracker takes SnpResp and SnpRespData only once its snoop has left the TXSNP output queue, and SnpRespData only with TxnID bits 6:5 clear. Any other snoop answer is a stray, dropped and counted in ``DROP_COUNT``.

The TXSNP output queue has 4 entries and two writers, stage 3 and the hold queue. A held snoop is released only while the free entries outnumber the snoop in stage 2 by two, so a release never takes the entry of a snoop admitted in the same cycle and does not wait for the admission decision. The other tracker fields are written in stage 3. Their clock gate is enabled from a one-hot flop copy of the free tracker index, which is chosen a cycle ahead.

Queues and credits
------------------

Each depth is a rate multiplied by the loop that it must cover.

.. list-table::
   :header-rows: 1

   * - queue
     - entries
     - loop covered at full rate
   * - request input queue (RXREQ)
     - 8 flits
     - link credit loop of up to 8 cycles at one flit a cycle
   * - RXRSP queue
     - 8 flits
     - as RXREQ
   * - RXDAT staging queue
     - 8 beats
     - credit loop of up to 8 cycles at one beat a cycle (one writeback line every two cycles)
   * - replay queue
     - 16
     - 3 in flight and 12 waiting at full rate, see above
   * - snoop tracker
     - 32
     - mesh snoop round trip of up to 25 cycles at one snoop a cycle, with 7 entries spare
   * - hold queue
     - 8
     - snoops in the GO-to-CompAck gap
   * - H2D and D2H skid buffers, D2H data output buffer
     - 2
     - one registered ready

The inbound credits granted at link activation are set in ``CREDITS`` and reset to the queue depth of 8. Outbound credit counters hold up to 15. RXDAT credits return as beats leave the staging queue.

Table occupancy
---------------

Outstanding lines are rate multiplied by lifetime. A read lives from allocation to CompAck, which is the host round trip plus about 20 cycles. A writeback lives until its second D2H data beat, which is the host round trip plus the copy-back from the mesh, about 40 cycles.

- Reads alone at one line every two cycles over a 1 us host round trip hold (1,000 + 20) / 2 = 510 entries of the 512. This is the stated sizing, with 2 entries to spare, and the ``read_1us`` run measures it.
- Reads and writebacks alternating at one request a cycle hold about (RT + 20) / 2 + (RT + 40) / 2 = RT + 30 entries for a host round trip RT in cycles. This reaches 512 at RT of about 480 ns. The full-rate ``workload`` run therefore uses a host round trip below 480 ns.

The 20-cycle and 40-cycle tails are estimates and are replaced by the lifetimes that the testbench measures.

Sequential lines of the slice reach all 512 entries. Random addresses fill one set before the table is full. The occupancy and rate reached with random and strided streams are limits of a four-way table with single-port banks, and the ``streams`` run reports them.

Full-rate workload
------------------

Every CHI and CXL channel carries at most one flit or beat a cycle, so the full rate can only be measured with traffic that all channels carry together. RXRSP carries both the CompAck of a read and the mesh's answer to a snoop. Reads with CompAck at 0.5 a cycle beside one snoop a cycle would need 1.5 flits a cycle there, and no design could reach the full rate on that mix. The full-rate workload is therefore:

- Reads that send no CompAck alternating with WriteBackFull at one request a cycle, on the slice's sequential lines. The reads are ReadOnce and ReadShared with ExpCompAck 0 in turn, so a quarter of the requests map to RdCurr (no GO) and a quarter to RdShared.
- One host snoop a cycle, to lines that no requester holds, so the mesh answers each with SnpResp and no data.
- A host round trip of 400 cycles, below the 480 cycles at which reads and writebacks fill the table, with each GO sent no later than its data.

At full rate this loads the channels as follows. LCrdReturn flits are not counted, since they flow only while a link deactivates.

.. list-table::
   :header-rows: 1

   * - channel
     - traffic
     - flits a cycle
   * - RXREQ
     - 0.5 reads, 0.5 WriteBackFull
     - 1.0
   * - RXRSP
     - 1.0 SnpResp
     - 1.0
   * - RXDAT
     - CopyBackWrData, two beats for each writeback
     - 1.0
   * - TXSNP
     - 1.0 snoops
     - 1.0
   * - TXRSP
     - CompDBIDResp for each writeback
     - 0.5
   * - TXDAT
     - CompData, two beats for each read
     - 1.0
   * - D2H request
     - 0.25 RdCurr, 0.25 RdShared, 0.5 DirtyEvict
     - 1.0
   * - D2H response
     - 1.0 snoop responses
     - 1.0
   * - D2H data
     - two beats for each writeback
     - 1.0
   * - H2D request
     - 1.0 snoops
     - 1.0
   * - H2D response
     - 0.25 GO for RdShared, 0.5 GO_WritePull
     - 0.75
   * - H2D data
     - two beats for each read
     - 1.0

The ``workload`` run measures this traffic and prints the load of each channel over its steady window.

The coherent mix sends ReadShared and ReadUnique with CompAck in place of the reads above, with the same writebacks and snoops. A read then takes one RXRSP flit for its CompAck and a snoop one for its response, so the reads accepted a cycle plus the snoops accepted a cycle are at most 1.0. Half of the requests are reads, so the request rate R and the snoop rate S meet R / 2 + S <= 1. The ``coherent`` run measures this mix, and its figures carry the prefix ``coherent_``. They are not compared with the full-rate limits.

Data buffer
-----------

The data buffer holds 128 lines in four banks of 64 rows. Beat ``b`` of slot ``s`` is in bank ``{s[0], b}`` at row ``s[6:1]``. Four banks give four accesses a cycle against a demand of two (one RXDAT beat written and one D2H beat read).

- The D2H read takes its bank first.
- RXDAT beats, which CHI lets arrive interleaved and in any DataID order, go through the staging queue. It writes into the banks that the read leaves free and forwards to a read of the same row.
- A slot is allocated when GO_WritePull arrives, or later for a pull that waits, and when a snoop that may return data is sent, so every arriving beat has a slot. A read that sends CompAck also holds the slot named in its CompData DBID until the CompAck.

Every slot lives about one mesh round trip. In the coherent mix at full rate 0.5 writeback, 1 snoop and 0.5 read a cycle each hold a slot, so 2 slots are taken per cycle. In the full-rate workload the reads send no CompAck and hold a slot for a few cycles at most. With the mesh round trip of about 25 cycles that is about 50 slots, and the 128 slots cover a mesh round trip of up to about 60 cycles. Holding a writeback slot for a host round trip instead would need about 500 slots.

Host read data does not use the buffer. H2D data is taken only once the GO of its CQID is recorded (RdCurr has none), and goes to TXDAT as CompData with the state and error that the GO gave. The data waits in its skid buffer for the GO, which is never held, so the wait always ends. The full data rate assumes that the host sends the GO with or before its data.

Rules set in the implementation
-------------------------------

Writing the RTL forced the following decisions, which the plan left open. They are part of this specification, and the testbench follows them where they are visible at the ports.

- The RXDAT staging queue is the inbound DAT queue of ``cxb_chi_rx`` (8 beats) followed by a two-entry skid buffer in ``cxb_data_buffer``, which reads the slot record of each beat on arrival. A beat is written into its bank when the D2H read leaves that bank free. There is no forwarding from the staging queue to a read of the same row, so a line is read only after both of its beats are in the banks.
- Every CompData of a read that sends CompAck holds a data-buffer slot as its DBID until the CompAck, so the 128 slots serve copy-back data, snoop data and the CompAck mapping. A read without CompAck sends DBID 0. Its install takes a slot when one is at hand, and frees it with the last beat. When a GO_WritePull takes the slot pick in the cycle in which the context returns, the read is held for a cycle as any read is, and then installs without a slot instead of waiting for one. The install decides this from the held copy of the context, because the bit straight from the context read made the install the longest path of the block at synthesis (run 15 in the run records). The data path fetches a context only while more than 16 slots are free, which keeps those slots for GO_WritePull.
- A GO_WritePull that finds no free slot is still accepted. Its entry goes to the phase ``ST_OT_PULL_WAIT``, and its UQID is kept in a 12-bit register of the entry in ``cxb_resp_engine`` (512 x 12 flops), written a cycle after the pull from a staging flop. Waiting entries take free slots lowest entry first. Each then reads its context for SrcID and TxnID and its register for the UQID, moves to ``ST_OT_PULLED`` and sends CompDBIDResp as any pull does.
- Two snoops to one line are sent one after the other. The second waits for the first's response, which is stricter than the arrival order that the interface specification asks for.
- One entry retires a cycle. A copy-back that completes goes first, then a Comp that was sent or a flip line from the work stage, then a read retire that waits in its register, then the last H2D data beat, then the head of the CompAck queue, then the head of the line retire queue. The last beat of a read that needs no CompAck is sent even while a copy-back or a Comp holds the port, and its retire waits in a one-entry register. Only a second such line waits in the send register.
- A CompAck that retires its read leaves RXRSP at once and waits for the retire port in the CompAck queue (2 entries). Only a CompAck that finds both entries taken waits at the RXRSP head. A CompAck that arrives in the cycle in which the last CompData beat of its read is sent is finished in the next cycle from a one-entry register, and the RXRSP head waits for that cycle. When copy-backs and Comps keep the port busy, the entry therefore retires a few cycles after its CompAck, and a snoop held for that CompAck goes to the mesh as late.
- RXRSP goes to the D2H response channel first, so SnpRespData waits in the RXDAT skid buffer while a snoop response at the RXRSP head is sent or waits. Its first beat sends the D2H response, and the tracker retires in the cycle after its last beat is written into its bank, never while that beat waits.
- The GO, H2D data and RXRSP decisions are made in a stage behind their skid buffers. For a GO and an H2D data beat the conflict table reads the state of the entry named in the skid head and gives it from a flop in the next cycle, with the state writes of the read cycle applied, because a read of the 512 phase flops spans the core. A GO taken at the port in cycle 0 is therefore written into the phase flops at the end of cycle 2. A snoop sees every GO that reached the port no later than itself, because stage 2 reads the states of the four ways and of the window entry in the same way, and stage 3 picks the one that hit.
- The request lookup needs only whether each way of its set is taken. In stage 1 each of the three sources (replay, flip line, new request) gathers the busy bits of its own set in each group of 16 sets, and the source that stage 1 takes is picked into a flop behind the gather. Stage 2 picks the group and applies the state writes of the stage 1 cycle. The bits are exactly those that a direct read of the phase flops in stage 2 would give, without a 512-entry read in one cycle.
- The line compares of the request hazard decision are made in stage 2 and registered, against the lines that the allocation history, the replay load history and snoop stages 2 and 3 will hold when the request is in stage 3. This relies on the snoop pipe moving every snoop from stage 1 to stage 3 without a stall. Only the compare with snoop stage 1 stays in stage 3.
- The RXREQ and RXRSP queues give their head from a flop. The flop is loaded with the head that the queue will hold after the edge, so it adds no cycle to the request latency.
- An RXRSP flit reads no entry state. When the second CompData beat of a read is sent and its CompAck is still due, the read's slot record moves to ``SLOT_READ_DONE``, and a CompAck that names a slot in that state retires the slot's owner and frees the slot.
- The response engine writes ``ST_RD_WAIT_ACK`` after the second CompData beat of a read that waits for its CompAck or for the retire port, and ``ST_OT_PULLED`` when a waiting pull starts into the phase flops a cycle after its decision. Lookups do not tell these phases from the ones before them, and the H2D data stage sees the late ``ST_RD_WAIT_ACK`` through an overlay, so a repeated beat is still dropped.
- TXRSP is shared round robin between the work stage of ``cxb_resp_engine`` and the local responses of ``cxb_req_pipe``. The work stage takes part as soon as it holds work, before its context read shows whether the work is a flip line that sends nothing. Such a line holds the local response back for one cycle.
- The work stage starts up to one piece of work a cycle. A Comp or CompDBIDResp that is offered while TXRSP is ready hands over to the next work in the same cycle. A Comp is then done in that cycle whether it is sent or turns out to be a flip line, so the hand-over does not wait on the context read. A Comp is held back only while the retire of the Comp before it waits behind a copy-back retire.
- H2D data passes one more register in ``cxb_resp_engine`` on its way to TXDAT. The data stage starts the context read for a line that the keep table does not hold and moves the beat on, and the register sends it with the context as the read returns, so consecutive lines follow without an idle cycle. A context read for a GO prefetch may fill only two of the four keep entries, which leaves one for the line in each of the two stages.
- The context read port serves the H2D data first, then a pulled slot, then the other work and last the prefetch. A line of H2D data needs the port in the cycle its first beat reaches the head of the data stage, and a cycle lost there delays every line behind it, while a pull can use any cycle. Once pulled slots have been waiting for 8 cycles in a row, they go ahead of the data until none waits, so that a backlog drains and the lowest-slot pick starves none of them. The data reads only while more than 16 slots are free, so pulls have the port when slots run short.
- A writeback retires when its second D2H data beat is accepted at the port, not when the beat is read from its bank, so that a later request for the line never reaches the host ahead of that data.
- The inbound credit limit in ``CREDITS`` is taken when a link is activated. A write while the link runs takes effect at the next activation.
- A register read or write that the AXI4-Lite port has accepted when ``rst_n`` is asserted is answered SLVERR.
- A bias flip is seen by lookups from the cycle after the bias table accepts it. The Comp of a device-memory read that finds host bias does not wait for any flip.
- Counter events are registered before they count. The drop and error events are registered twice, because the events of a cycle are summed between the two registers, and each cycle's sum is added to its counter. An event in the cycle before a counter clear is lost, and for ``DROP_COUNT`` and ``ERROR_COUNT`` an event in either of the two cycles before it.

Test structures
---------------

- Full scan in 16 chains. The chains are cut per clock domain, so no chain mixes ``clk`` and ``axi_clk`` flops. Each domain gets chains in proportion to its flops, and the chains of one domain differ in length by at most one flop. No chain ends on a synchronizer.
- The scan ports are in the RTL with ``scan_out`` tied low, and the flow stitches the chains after placement.
- Clock gating is used throughout, through ``cxb_clock_gate`` (the ASAP7 ICG) on every register group with an enable, such as pipeline data stages, window and tracker entries, and counters. The test enable of every gate is ``scan_en``.
- After the clock trees are built, a gate's clock pin sees the edge about 200 ps before the registers behind it. The gate enables of per-entry storage therefore come from flops. The stage 2 registers of the snoop pipeline, the stage 3 registers of both pipelines, the snoop set select flops and the two H2D data stages are split over several gates, one for each group of registers placed together (a field, a way or a group of 16 sets), and a stage 3 gate takes its enable from its own copy of the stage 2 valid flop.
- Some loads depend on a ready that comes from far downstream, such as the CHI link or the response engine's context read. Their gates open on a superset of the load taken from flops, and the registers keep their value through a hold mux when no load comes. This applies to both entries of every skid buffer, the H2D data stage of ``cxb_cxl_rx`` and the beat register of ``cxb_resp_engine``. The D2H data output buffer has no hold mux. Each of its entries loads only in the cycle that the input handshake writes it, its gate is enabled by exactly that load, and the port's ready moves only the read pointer copies and the valid and ready flops.
- The reset synchronizers use the asynchronous-reset flop, stay out of the chains, and are bypassed in ``test_mode``.

Floorplan and clocking
----------------------

The outline is 1.5 times taller than wide and was sized from a starting utilization of 46%, counting macros and cells, at the first full-size synthesis (about 147,500 cells). It is now fixed at a die of 220.968 by 329.400 um (72,787 um2), and the planned size is corrected to about 150,000 cells.

- Macro area is 8 x 33.25 x 46.8 + 3 x 8.36 x 42 = 12,449 + 1,053 = 13,502 um2.
- The plan estimated about 7,500 um2 of cells at about 50,000 cells, which gives (13,502 + 7,500) / 0.46 = 45,657 um2, a core of 174.5 by 261.7 um.
- The first full synthesis (run 01 in the run records) gave 157,262 cells and 18,888 um2 of cells, so 32,390 um2 of cells and macros. The core area is 32,390 / 0.46 = 70,413 um2, and with height = 1.5 x width the width is sqrt(70,413 / 1.5) = 216.7 um and the height 325.0 um.

The floorplan script snaps the width to the 0.054 um site and the height to the 0.27 um row, which gives a core of 216.648 by 325.080 um, and adds a 2.16 um margin on each side for a die of 220.968 by 329.400 um. This outline is fixed in ``flow/settings.tcl`` (``sized_area``). The cell count is about 2.5 times the plan's, which the run records explain. The derivation below was first made at the plan's estimate and keeps its arithmetic, and the figures that the script prints at the fixed outline follow each step.

The block has four regions. CHI logic sits in a west strip next to the CHI pins and CXL logic in an east strip next to the CXL pins. The tag block is in the upper middle and the data block in the lower middle, with a corridor between them. A north band under the AXI4-Lite, clock, reset and scan pins holds the register logic and the three small macros. Every macro has a 2.16 um halo (8 rows, 40 sites), and every macro is placed on the site and row grid.

Across the tag block, the two macro columns and a channel of 36 um between them, measured from macro edge to macro edge, leave the rest of the width to the two strips:

- Each strip is (174.5 - 2 x 33.25 - 36) / 2 = 36.0 um from the core edge to the macro edge at the estimate, and 57.1 um at the fixed outline.
- Check: 36.0 + 33.25 + 36 + 33.25 + 36.0 = 174.5 um.
- After the halos, the channel has 36 - 2 x 2.16 = 31.7 um of rows and each strip 33.8 um.

An earlier version of this floorplan used 35 um strips and a 40 um channel. That sums to 35 + 33.25 + 40 + 33.25 + 35 = 176.5 um before halos, which is wider than its own 175 um outline.

The data block uses the same two columns, so the strips and the channel run the full height. Down the block, the height is taken by the north band and two stacked macros in each block:

- North band: 42 um of small macros against the north edge, and 4.32 um (two halos) down to the tag block, 46.3 um in all.
- Tag block: 2 x 46.8 = 93.6 um.
- Data block, against the south edge: 2 x 46.8 = 93.6 um.
- Corridor: 261.7 - 46.3 - 93.6 - 93.6 = 28.2 um from macro edge to macro edge at the estimate, and 89.3 um at the fixed outline.

Each macro is snapped to the 0.27 um row grid, which costs up to a row at each step. At the estimate the floorplan script gives a corridor of 27.5 um, of which 23.1 um is placeable after the halos.

The corridor carries H2D data to TXDAT and the channel headers and must be at least 20 um. The macro stack needs about 234 um without it, so the core must be at least about 254 um high. At 1.5 to 1 and 46% that holds about 19,800 um2 of macros and cells. If the first synthesis gives less than about 6,300 um2 of cells, the outline from 46% leaves a corridor under 20 um and the floorplan script stops. In that case we keep the height and accept a utilization below 46%.

Macro placement, orientation, pin order and the power grid are derived in the floorplan note (Anole-CXB floorplan).

The clock enters at the middle of the north edge. SRAM clock pins are on the same tree as the registers, and clock wires are estimated on M5.

Power grid
~~~~~~~~~~

Routing uses M2 to M7. The grid uses M1 and M2 rails, M5 and M6 straps, and M7 straps that carry the bump feed points. The 256-bit buses and the channel headers cross west to east on M4 and M6, so the grid may take at most about 20% of the M6 tracks and 35% of the M7 tracks. The strap widths and counts that meet this are derived in the floorplan note.

Static IR drop must stay within 3% of each rail with each SRAM taken as 5 mW spread over its footprint. The block is flat, so the whole 3% belongs to this level. At the typical corner (0.7 V), where the drop is judged, that is 21 mV on VDD and 21 mV on VSS. The eleven macros draw 55 mW, about 79 mA. A 64x256 macro spreads 5 mW over 1,556 um2 (3.2 uW/um2), but a 256x32 macro spreads it over 351 um2 (14.2 uW/um2), so the north band carries the densest load. The cell power comes from the activity of the ``workload`` run and is not yet known.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - core clock ``clk``
     - 1.0 GHz at SS, 0.63 V, 100 C with OCV, hold also at FF
   * - clock uncertainty
     - 30 ps setup, 8 ps hold
   * - ``axi_clk``
     - 500 MHz, divided from and synchronous to ``clk``
   * - scan shift
     - 100 MHz
   * - input and output delay
     - CHI 400 ps, CXL 500 ps, AXI4-Lite 900 ps (of ``axi_clk``)
   * - port drive and load
     - ``BUFx2_ASAP7_75t_L``, 5 fF
   * - request latency (RXREQ to D2H request)
     - at most 6 cycles (design 5)
   * - snoop latency (H2D request to TXSNP)
     - at most 6 cycles (design 5)
   * - requests and snoops accepted
     - at least 1.0 a cycle each
   * - D2H and H2D data
     - at least 32 GB/s each
   * - reads alone, 1 us host round trip
     - at least 32 GB/s
   * - cell count
     - at most 300,000 (planned about 150,000)
   * - SLVT share
     - at most 28% of instances, LVT unrestricted
   * - static IR drop
     - at most 3% per rail, each SRAM at 5 mW
   * - layers
     - no shape or via above M7
   * - outline
     - die of 220.968 by 329.400 um (72,787 um2), fixed

RTL freeze
----------

The RTL is frozen at commit 69d85ac, together with the fixed outline above. A change to ``rtl/`` after it needs a reason from a report, a review finding or a failing test, and its commit names that reason.

Changes after the freeze, each with the report that asked for it:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The snoop lookup's way gather in ``cxb_conflict_table`` is an OR in two kept levels (groups of 16 sets, then the eight groups), each a balanced reduction. Function unchanged.
     - Run 24, worst path after the trees: -170.6 ps from ``entry_state`` to ``u_snp_pipe.stage3_hit`` through a chain of 13 gates across the core.
   * - Each CHI and CXL unit gates its ports from a reset synchronizer of its own (section Clocks, resets and modes).
     - Run 24, output paths from the synchronizer beside the reset pin to the CXL ports on the east edge: -52.9 ps at ``cxl_d2h_rsp_valid`` (-24.3 ps on run 21's routed database).
   * - The skid buffer loads its head whenever it is empty or taken, and its spare entry whenever its gate opens, so that an input valid no longer reaches a data select. The D2H data channel leaves through a two-entry output buffer in place of a skid buffer (``cxb_output_buffer``). Function at the ports unchanged.
     - Runs 27, 30 and 31: the CXL handshake inputs led the failing classes through the load select of every data bit of a skid buffer, and in run 31 ``cxl_d2h_data_ready`` still drove the hold mux of all 271 D2H head flops (-90.3 ps on 183 endpoints).
   * - The window index is as wide as the window depth needs (4 bits for 16 entries). Function unchanged.
     - Run 35, the sign-off tool's ``rtl`` check: bit 5 of the index was constant, synthesis removed its ten registers, and without partners they failed the proof of the window's pending flags.
   * - The context read forwarding of ``cxb_conflict_table`` registers the compares with the read entry as five select flops, takes the data of the four queued writes and the same-cycle write beside them, and picks the data in the next cycle. The read data reaches the reader in the same cycle as before.
     - Runs 35 and 36, worst class after placement and after the trees: ``alloc_write_entry`` into ``forward_data_q``, at -91.8 ps placed in run 36, where the data pick hung on the late compare.
   * - A hold release in ``cxb_snp_pipe`` leaves a TXSNP output entry for stage 3 even while stage 3 is empty.
     - Failing test ``held_snoop_release``: a release and an admission in one cycle took the last output entry, stage 3 then wrote over the oldest entry, and the lost snoops never reached the mesh.
   * - Each snoop tracker records when its snoop leaves on TXSNP. SnpResp and SnpRespData answer only such a tracker, and SnpRespData only with TxnID bits 6:5 clear.
     - Failing test ``stray_snoop_answers``: stray SnpRespData and SnpResp were taken as the answer of a snoop that had not left the slice.
   * - The UQID of a waiting GO_WritePull is kept in a register of its entry, in place of the 8-entry queue and the context read-modify-write. No pull is dropped.
     - Failing test ``pull_wait``, and review item R20: a pull that found the queue full was dropped and its writeback never completed.
   * - Each cycle's drop and error events are added to ``DROP_COUNT`` and ``ERROR_COUNT``, in place of one count a cycle and a saturating carry.
     - Failing tests ``errors_together`` and the late answers of ``rst_core``: events that came together for more than about 15 cycles were lost.
   * - A CompAck that meets the last CompData beat of its read is finished in the next cycle.
     - Failing test ``early_compack``: such a CompAck set neither the keep entry nor the slot record, and the read never retired.
   * - A snoop tracker retires with the written last beat of its SnpRespData, not while the beat waits in the RXDAT skid buffer.
     - Failing test ``snoop_data_wait``: a last beat that waited behind a snoop response at the RXRSP head retired its tracker at once and again when written, so a later snoop that took the entry lost its D2H response.
