Model check of the coherence protocol
=====================================

We check the slice's coherence protocol with two Murphi models, run by rumur, before the RTL of ``cxb_req_pipe``, ``cxb_snp_pipe``, ``cxb_conflict_table``, ``cxb_window`` and ``cxb_resp_engine`` is written. The message model (``model/cxb_messages.m``) follows one line through the CHI and CXL.cache messages. The pipeline model (``model/cxb_pipeline.m``) follows the request and snoop pipelines cycle by cycle with their tables. ``make model`` runs both with every fix in place, where they must pass, and once with each fix removed, where they must fail with a stated error. It installs nothing and needs ``rumur`` and ``cc``. Generated files go to ``build/model/``.

Message model
-------------

The model holds one line, two CHI requesters (RN-F caches with states I, SC, UC and UD), the slice as home node, and the host as CXL home. The data is a counter modulo 3, and a ghost variable holds the last value written by a requester store or a host store.

- Requesters issue ReadShared, ReadUnique (from I or SC), ReadOnce, WriteBackFull (from UD) and Evict (from SC or UC), and store to a UC or UD line.
- The slice keeps one conflict-table entry with the phases peer snoop, waiting for GO, GO recorded, waiting for CompAck, waiting for GO_WritePull and waiting for copy-back data. It has one snoop tracker entry and a hold queue of one.
- The host keeps its view of the device (I, S, or E which covers M), answers RdOwn with GO-E or GO-Err, RdShared with GO-S, GO-E or GO-Err, RdCurr with data only, and DirtyEvict with GO_WritePull. It sends SnpInv, SnpData or SnpCur while its view is not I, and stores to memory while its view is I.
- CHI channels have one slot per channel and requester and are not ordered against one another. On CXL the H2D response and request channels form one ordered stream, so a snoop never passes an earlier GO to the same line. H2D data is not ordered against the GO and may arrive first. D2H request, response and data are separate.
- Every receive rule names the states in which its message is expected, and any other state is an error. Host data that arrives before its GO is expected and waits in the skid buffer.

The checked properties are:

- one unique copy: at most one requester in UC or UD, and then the other is in I,
- host view covers the device: a UC or UD copy needs view E, and an SC copy needs a view other than I,
- every valid copy holds the latest value, and every clean copy matches memory,
- a requester never installs stale data, and a host read after SnpInv or SnpData sees the latest value,
- the line can always return to quiet (a rumur liveness property), and no state is stuck.

The model reaches the cases of the review's R3 (GO recorded, then a snoop), R4 (a snoop between DirtyEvict and GO_WritePull) and R5 (data before GO, GO-Err and poisoned data).

Pipeline model
--------------

The model runs stages 1 to 3 of both pipelines cycle by cycle, as in the plan's pipeline table. One rule is the clock edge, and it takes a new request and a new snoop (a line or none) as its parameters. GO, CompAck and snoop responses happen between edges at any time after their entry exists, which is earlier than any real host or mesh would answer.

.. list-table::
   :header-rows: 1

   * - structure
     - model size
     - behaviour
   * - conflict table
     - 2 sets of 2 ways, valid and phase flops
     - tag rows in two copies, request and snoop, banked by set
   * - row write queues
     - 2 per copy
     - whole-row writes, drained in order into the bank the lookup leaves free
   * - aged write
     - ``AGE_LIMIT`` 2
     - takes its bank from the lookup, which waits one cycle
   * - window
     - 2 entries
     - compared in stage 1 by both paths, merged over the SRAM row
   * - snoop tracker
     - 2 entries
     - compared in stage 1 by both paths
   * - replay queue
     - 2 entries
     - reserved on admission, replays go first
   * - hold queue
     - 1 entry
     - snoops to a line with a recorded GO
   * - offered traffic
     - 4 requests, 3 snoops, lines 0 and 1 in set 0
     - every request and snoop of a run

Stage 3 compares the allocations of the two previous cycles on both paths, and the request path also compares stages 1 to 3 of the snoop path. When a request and a snoop to one line decide in the same cycle, the snoop goes first.

The checked properties are:

- one allocation per line in the table,
- no request allocates while a snoop of its line is in the tracker or hold queue, and no snoop goes to the mesh past a recorded GO,
- rows written in allocation order: every valid entry that has left the window is in both SRAM copies,
- a row write waits at most ``AGE_LIMIT`` cycles for its bank,
- the pipelines, the replay queue and the window can always drain, and no state is stuck.

Rules the plan did not state
----------------------------

Writing the models forced the following decisions. The specification takes them as rules.

- Before the D2H request, the slice snoops the other requester of the line (SnpUnique for ReadUnique, SnpShared for ReadShared, SnpOnce for ReadOnce). Dirty data from that snoop completes a ReadShared or ReadUnique as CompData UD_PD without a host request, and a ReadOnce as CompData I. A ReadShared whose peer kept a copy gets CompData SC even after GO-E. Note that the interface specification gives this job to the snoop target node outside the slice, which the model does not contain (see below).
- A WriteBackFull first sends SnpOnce to the other requester. If that requester holds a copy, the writeback crossed a snoop that moved the line, so the slice answers CompDBIDResp at once, drops the copy-back (which must be CopyBackWrData I) and sends nothing to the host. Otherwise the writeback goes to the host as DirtyEvict.
- A host snoop that finds a peer snoop in flight waits in the hold queue. A request to a line with a held snoop waits in the replay queue.
- An Evict is completed with Comp and sends nothing to the host.
- After GO-Err the requester ends in I and the host keeps its view.
- The host must not answer a new request or a DirtyEvict for a line while it waits for the data of a GO_WritePull, and must not snoop that line in that time.
- A request compares the snoop tracker and the hold queue in stage 1, together with the window.
- A request enters stage 1 only while the free window entries outnumber the requests in stages 1 to 3, in the same way as for the replay queue. A stall in stage 3 on a full window would deadlock, because the stalled lookup keeps the window entry it is waiting for.
- A retire of a table entry or of a tracker entry also marks the requests in stages 1 to 3, and such a request enters the replay queue ready. Without this a request that read an entry just before it retired waits for a wake-up that has already happened.
- When a way is retired and allocated again while its earlier allocation is still in the window, the earlier window entry is superseded. Compares and row composition use only the newest entry of a way.
- The row of a row write is built from the row read in stage 1, the newest window entry of each way and the new way. A window entry leaves when both of its row writes are done and no request in stages 1 to 3 read the row before the write. Snoop lookups do not keep window entries, since they compose no rows.
- A snoop that finds the tracker or hold queue full waits in stage 3, and while it waits it compares every new allocation. A request held in stage 3 keeps its replay decision.
- A held snoop is released when no entry of its line has a recorded GO and a tracker entry is free. A later snoop to a held line is held behind it.

What the models leave out
-------------------------

- Both: device-memory requests and the bias table, RdOwnNoData, CleanEvictNoData and the SD state, credits (each channel slot is free before it is used), reset, the context SRAM and the data buffer.
- Message model: more than one line, a second host agent, and the snoop target node of the interface specification. The slice snoops both requesters itself, so the model checks that the slice and the requesters together stay coherent, not that the slice is correct beside an outside node that combines snoop answers. ReadOnce and SnpCur are not checked for freshness, because the line may be stored to again after their snapshot.
- Pipeline model: opcodes (every request allocates and waits for GO), stage 4 and the output stalls, lookups in the second bank (so the alternating-bank stream is not modelled), full sets (two lines never fill two ways), runs longer than 4 requests and 3 snoops, and the snoop copy filter by request kind (every allocation writes both copies). The full model with three lines and a second set ran past five minutes, so we cut it to two lines.

Results
-------

Measured with rumur 2025.02.02, 2 threads for the passing runs and 1 thread for the failing runs so that each trace is the shortest.

.. list-table::
   :header-rows: 1

   * - run
     - switch removed
     - result
     - states
     - time
   * - messages
     - none
     - no error
     - 134,367
     - 4 s
   * - messages_r3
     - ``FIX_GO_RECORDED``
     - host view covers the device fails
     - 27,193
     - 1 s
   * - pipeline
     - none
     - no error
     - 3,116,692
     - 235 to 250 s
   * - pipeline_r2
     - ``FIX_STAGE3_COMPARE``
     - request allocated beside a snoop of its line
     - 2,159
     - below 1 s
   * - pipeline_r7
     - ``FIX_ADMISSION``
     - deadlock
     - 1,090,958
     - 42 s
   * - pipeline_r9
     - ``FIX_BANK_STEAL``
     - row write waits at most ``AGE_LIMIT`` cycles fails
     - 11,224
     - below 1 s

Counterexamples
---------------

Each counterexample is kept as a trace in ``tests/cases/``, one event a line: the step (message model) or the cycle in which the request or snoop is at the port (pipeline model), then the channel and the message with its fields. The last line names the error.

.. list-table::
   :header-rows: 1

   * - trace
     - sequence
     - fix that removes it
   * - ``mc_go_then_snoop.trace``
     - ReadShared, RdShared, GO-S and data, then SnpData. The GO waits for a TXRSP credit, the snoop finds the entry still waiting for GO and goes to the mesh, the device answers RspIHitI and then installs SC while the host view is I.
     - R3: every GO is recorded in the phase flops in the cycle it arrives
   * - ``mc_request_snoop_pair.trace``
     - Snoop and request to line 0 in cycle 0, a second request to line 0 in cycle 1. The snoop takes its tracker entry one cycle after the second request compared the tracker, and the second request then allocates beside it.
     - R2: stage 3 compares the allocations of the two previous cycles on both paths
   * - ``mc_replay_full.trace``
     - Four requests and three snoops to line 0. Two requests fill the replay queue, the next one holds stage 3, and no replay can enter stage 1 again.
     - R7: a request enters stage 1 only while the free replay entries outnumber the requests in stages 1 to 3
   * - ``mc_one_bank_snoops.trace``
     - Requests allocate in set 0 while a stream of snoops to set 0 keeps bank 0 of the snoop copy busy, so the row write waits three cycles.
     - R9: a row write that has waited ``AGE_LIMIT`` cycles takes its bank

The first versions of the models also failed on the lost replay wake-up, the superseded window entry, the writeback that crossed a peer snoop, and a host that answered a second request during a GO_WritePull. The rules above remove them. They have no switch, and the directed tests for them are to be written from the rules.
