Model check of the coherence protocol
=====================================

We check the slice's coherence protocol with two Murphi models, run by rumur, before the RTL of ``cxb_req_pipe``, ``cxb_snp_pipe``, ``cxb_conflict_table``, ``cxb_window`` and ``cxb_resp_engine`` is written. The message model (``model/cxb_messages.m``) follows one line through the CHI and CXL.cache messages. The pipeline model (``model/cxb_pipeline.m``) follows the request and snoop pipelines cycle by cycle with their tables.

``make model`` runs both with every fix in place, where they must pass, and once with each fix removed, where they must fail with a stated error. The verifier of a passing run is built for 2 threads and that of a failing run for 1 thread, so that each counterexample is the shortest and the same on every run. Each counterexample is turned into a message trace and compared with its copy in ``tests/cases/``, and a run fails if the two differ. A verifier that runs past 300 s fails. The runs need ``rumur`` and ``cc`` and write only to ``build/model/``.

Message model
-------------

The model holds one line, two CHI requesters (RN-F caches with states I, SC, UC and UD), the snoop target node, the slice as home node, and the host as CXL home. The data is a counter modulo 3, and a ghost variable holds the last value written by a requester store or a host store.

- The requesters issue ReadShared, ReadUnique (from I or SC), ReadOnce, WriteBackFull (from UD) and Evict (from SC or UC), and store to a UC or UD line. RXREQ is one ordered channel, as it is at the port.
- The mesh's rule for coherence between requesters is a guard on their ReadShared and ReadUnique (see below). The slice never snoops a requester on behalf of another.
- The snoop target node takes each CHI snoop, applies it to both requesters in one step and returns one combined answer. At most one requester holds dirty data, and the combined state is the strongest state kept.
- The slice keeps one conflict-table entry with the phases waiting for GO, GO recorded, waiting for CompAck, waiting for GO_WritePull and waiting for copy-back data. It has one snoop tracker entry and a hold queue of one, and maps CHI requests, GOs and snoop answers as the interface specification's tables do. A request that meets the entry, the tracker or a held snoop waits at the head of RXREQ, which stands for the replay queue.
- The host keeps its view of the device (I, S, or E which covers M). It answers RdOwn with GO-E, GO-M or GO-Err, RdShared with GO-I, GO-S, GO-E, GO-M or GO-Err, RdCurr with data only, CleanEvictNoData with GO-I and DirtyEvict with GO_WritePull. It sends SnpInv, SnpData or SnpCur while its view is not I, also while it waits for pulled data, and stores to memory while its view is I.
- CHI channels have one slot per channel and requester and are not ordered against one another. On CXL the H2D response and request channels form one ordered stream, so a snoop never passes an earlier GO to the same line. H2D data is not ordered against the GO and may arrive first. D2H request, response and data are separate.
- Every receive rule names the states in which its message is expected, and any other state is an error. Host data that arrives before its GO is expected and waits at the port.

The checked properties are:

- one unique copy: at most one requester in UC or UD, and then the other is in I,
- host view covers the device: a UC or UD copy needs view E, and an SC copy needs a view other than I,
- every valid copy holds the latest value, and every clean copy matches memory,
- a requester never installs stale data, the host never serves stale memory to a read, and a host read after SnpInv or SnpData sees the latest value,
- the line can always return to quiet (a rumur liveness property), and no state is stuck.

Pipeline model
--------------

The model runs stages 1 to 3 of both pipelines cycle by cycle, as in the specification's pipeline table. One rule is the clock edge, and it takes a new request and a new snoop (a line or none) as its parameters. They are the flits at the ports in the cycle that the edge ends, so each is in stage 1 in the next cycle and decides in stage 3 three cycles after the port. GO, CompAck and snoop responses happen between edges at any time after their entry is allocated, which is earlier than any real host or mesh would answer.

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
     - ``AGE_LIMIT`` 1 (3 in the superseded-window run)
     - takes its bank from the lookup, which waits one cycle
   * - window
     - 2 entries (4 in the superseded-window run)
     - compared in stage 1 by both paths, merged over the SRAM row
   * - snoop tracker
     - 2 entries
     - compared in stage 1 by both paths
   * - hold queue
     - 2 entries
     - snoops to a line with a recorded GO, or behind a held snoop of the line
   * - replay queue
     - 2 entries (3 in the superseded-window run)
     - replays go first
   * - response stage
     - 1 GO
     - the GO is written into the phase flops at the edge that ends its cycle
   * - offered traffic
     - 4 requests and 3 snoops to lines 0 and 1 (set 0)
     - every request and snoop of a run

``AGE_LIMIT`` is 1 in the model, because two tracker entries let at most two snoops into one bank in three cycles, and a limit of 2 could never be exceeded.

Admission is checked where the interface specification places it. A request enters stage 1 only while the free window entries and the free replay entries each outnumber the requests in stages 1 to 3. A snoop enters stage 1 only while the free tracker entries and the free hold entries each outnumber the snoops in stages 1 to 3, so stage 3 never waits, and reaching stage 3 without an entry is an error. Stage 3 compares the allocations of the two previous cycles on both paths, and the request path also compares stages 1 to 3 of the snoop path. When a request and a snoop to one line decide in the same cycle, the snoop goes first.

Entry state timing
~~~~~~~~~~~~~~~~~~

The entry state follows the registered state reads of the RTL. It was matched to the RTL of commit 5b6a616 and traced again on the RTL of commit 22e7b1a, where the GO path is the same.

- A GO is decided in the response stage behind the H2D response skid buffer, two cycles after it reached the port, and written into the phase flops at the end of that cycle. The model's GO rule is the GO in that stage, and the trace gives the cycle in which it reached the port. A snoop then sees every GO that reached the port in its own cycle or earlier. The stage holds one GO.
- An allocation is written into the state flops at the end of the cycle after the stage 3 decision. A lookup takes its hit entries and its free ways as stage 2 reads them, with every allocation made before the lookup's stage 1, also one whose write is still pending. Stage 2 then takes out the way allocated in the previous cycle, and stage 3 does the same in its own cycle. A retire counts from the lookup's stage 1 on, so a way is allocated again at least three cycles after it retires.
- The GO decision applies a pending allocation, as the GO output of the conflict table does. The model lets a GO into the response stage in the cycle after the allocation, so this case is reached, although it stands for a GO that reached the port before the allocation.
- The hold decision of a snoop reads the phase flops without the pending allocation. The RTL also ignores a hit on an allocation of the last two cycles, since no real GO comes that early. The model does not, and holds such a snoop when the model's early GO is recorded.

Before commit beeedcc, the model recorded a GO as it arrived and wrote the allocation in its own cycle. A snoop then saw GOs up to three cycles after its own, and a retired way could be allocated again by a request already in stage 3.

On the RTL of commit 22e7b1a we followed a GO that is valid at ``cxl_h2d_rsp_valid`` in cycle 0 and a snoop at the H2D request port in the same cycle:

- Cycle 1: the GO is in the head of the response skid buffer in ``cxb_cxl_rx``. ``h2d_rsp_next_load`` is high, because ``h2d_rsp_ready`` is low only while the core is in reset, so the conflict table loads ``go_state_q`` with the entry's state and the writes of cycle 1. The snoop is admitted to stage 1 and its set loads the snoop select flops.
- Cycle 2: the GO is in the response stage (``h2d_rsp_valid``). ``cxb_resp_engine`` decides it from ``go_state``, which lays the pending allocation over ``go_state_q``, and ``go_write_valid`` reaches the phase flop at the end of the cycle. In the same cycle the snoop's stage 2 gathers the states of its set, and ``hold_ways_q`` and ``hold_state_q`` load them with the writes of cycle 2, this GO write included.
- Cycle 3: the snoop's hold decision uses those flops, so it waits for the CompAck. A GO that reaches the port in cycle 1 is written at the end of cycle 3 and is not seen.

The RTL therefore decides a GO two cycles after the port and records it at the end of that cycle, which is the model's GO rule. Commit 35383f5 moved the compare of the allocation overlay a cycle ahead, and its outputs are the same cycle for cycle. A request reads only whether a way is taken, and a GO does not change that, so no request observes the GO. The model is unchanged.

The checked properties are:

- one allocation per line in the table, and no allocation of a way that is taken or whose allocation write is still pending,
- no request allocates while a snoop of its line is in the tracker or hold queue, and no snoop goes to the mesh past a recorded GO,
- rows written in allocation order: every valid entry that has left the window is in both SRAM copies,
- a row write waits at most ``AGE_LIMIT`` cycles for its bank,
- neither stage 3 waits for a tracker, hold, replay or window entry,
- the pipelines, the queues and the window can always drain, and no state is stuck.

Rules the models depend on
--------------------------

Writing the models forced the following decisions. The specification takes them as rules.

- The mesh sends a ReadShared or ReadUnique for a line only while no other requester holds the line in any state or has a ReadShared or ReadUnique for it outstanding, unless that requester has already sent its WriteBackFull or Evict for the line. The weaker rule that names only UC, UD and SC holders fails (``mc_mesh_two_reads.trace``). Two reads that cross in the mesh are served one after the other, and the host may grant each of them E. A ReadShared beside an SC copy fails the same way when the host answers GO-E, and an Evict beside another SC copy sends CleanEvictNoData while the device still holds the line. A line is therefore held by at most one requester at a time.
- An Evict takes an entry and goes to the host as CleanEvictNoData, and Comp is sent after GO-I. A snoop that finds its GO recorded waits until Comp has been sent.
- After GO-I to a ReadShared or after GO-Err the requester ends in I, and after GO-Err the host keeps its view.
- A snoop after GO_WritePull goes to the mesh. The requester answers as for a line that it has given up, with SnpResp I once its copy-back is sent and with the dirty data before that, in which case the copy-back goes to the host with ``bogus`` set. The host must therefore take the pulled data before it completes such a snoop, and it must not answer a new request for the line while it waits for that data.
- A request compares the snoop tracker and the hold queue in stage 1, together with the window.
- A held snoop is released when no entry of its line has a recorded GO, and only while the free tracker entries outnumber the snoops in stages 1 to 3. A later snoop to a held line is held behind it.
- A retire of a table entry or of a tracker entry also marks the requests in stages 1 to 3, and such a request enters the replay queue ready. Without this a request that read an entry just before it retired waits for a wake-up that has already happened (``mc_lost_wakeup.trace``).
- When a way is retired and allocated again while its earlier allocation is still in the window, the earlier window entry is superseded. Compares and row composition use only the newest entry of a way (``mc_superseded_window.trace``).
- The state flops take an allocation a cycle late, so stage 2 takes the way allocated in the previous cycle out of its free ways, and stage 3 does the same one cycle later. Without the stage 2 step, two requests to lines of one set take one way (``mc_write_pending.trace``).
- The row of a row write is built from the row read in stage 1, the newest window entry of each way and the new way. A window entry leaves when both of its row writes are done and no request in stages 1 to 3 read the row before the write. Snoop lookups do not keep window entries, since they compose no rows.

What the models leave out
-------------------------

- Both: device-memory requests and the bias table, RdOwnNoData, the SD state, credits (each channel slot is free before it is used), reset, the context SRAM and the data buffer.
- Message model: more than one line, a second host agent, and more than one host snoop at a time. ReadOnce and SnpCur are not checked for freshness, because the line may be stored to again after their snapshot. The mesh rule is therefore not checked for ReadOnce, and a ReadOnce beside a UD copy in another requester may read stale host memory. A requester answers SnpShared to UD with I_PD only, never SC_PD.
- Pipeline model: opcodes (every request allocates and waits for GO), stage 4, the D2H request and D2H response output queues and their share of admission, lookups in the second bank (so the alternating-bank stream is not modelled), full sets (two lines never fill two ways), runs longer than 4 requests and 3 snoops, and the snoop copy filter by request kind (every allocation writes both copies). In the model a held snoop has no tracker entry until its release, where the RTL keeps it in its tracker entry. The stage behind the RXRSP skid buffer and the CompAck queue in front of the retire port are left out, so a CompAck retires its entry as it arrives, at any time after its GO is written. A held snoop is released at the edge that ends the cycle of the retire it waits for. The RTL releases it a cycle later, and not in a cycle in which stage 3 sends a snoop. The model has one row write queue per copy, deep enough never to fill, so the admission on row queue space (one queue of 4 rows per bank for both copies) is left out. A request takes the lowest free way, without the RTL's preference for the context bank that was not read. The first version of the model, with three lines in two sets, ran past five minutes, so the model has two lines in one set. The window-full run alone has three lines, three requests and no snoops, because two lines cannot fill the window. The superseded-window run has a window of 4 entries, a replay queue of 3, an ``AGE_LIMIT`` of 3 and one snoop, because a retired way is allocated again only three cycles later and the window entry of its earlier allocation must outlive that.

Results
-------

Measured with rumur 2025.02.02 by ``make model`` on commit 1368a46, whose RTL is that of commit 22e7b1a, on a machine shared with other jobs. The result column gives the line that each verifier printed, which ``model/check.sh`` requires. The times are those of the verifier alone. The whole run, with the C compiles, took 9 min 29 s. Every run passed, and each of the eleven counterexamples matched its trace in ``tests/cases/``. The states are those of the previous record, run for run, since neither model has changed.

.. list-table::
   :header-rows: 1

   * - run
     - switch removed
     - result
     - states
     - time
   * - messages
     - none
     - ``No error found.``
     - 47,970
     - 1 s
   * - messages_r3
     - ``FIX_GO_RECORDED``
     - ``invariant "host view covers the device" failed``
     - 5,847
     - below 1 s
   * - messages_r4
     - ``FIX_PULL_FIRST``
     - ``host reads stale data``
     - 14,791
     - below 1 s
   * - messages_r5
     - ``FIX_DATA_AFTER_GO``
     - ``invariant "host view covers the device" failed``
     - 140
     - below 1 s
   * - messages_mesh
     - ``FIX_MESH_ORDER``
     - ``invariant "host view covers the device" failed``
     - 3,468
     - below 1 s
   * - pipeline
     - none
     - ``No error found.``
     - 2,249,050
     - 228 s
   * - pipeline_r2
     - ``FIX_STAGE3_COMPARE``
     - ``request allocated beside a snoop of its line``
     - 1,091
     - below 1 s
   * - pipeline_r7
     - ``FIX_ADMISSION``
     - ``deadlock``
     - 1,456,252
     - 84 s
   * - pipeline_r9
     - ``FIX_BANK_STEAL``
     - ``invariant "row write waits at most AGE_LIMIT cycles" failed``
     - 1,477
     - below 1 s
   * - pipeline_window
     - ``FIX_WINDOW_ADMISSION``
     - ``deadlock``
     - 6,444
     - 1 s
   * - pipeline_wake
     - ``FIX_WAKE_PIPELINE``
     - ``deadlock``
     - 1,195,363
     - 75 s
   * - pipeline_supersede
     - ``FIX_SUPERSEDE``
     - ``snoop passes a recorded GO``
     - 175,830
     - 8 s
   * - pipeline_pending
     - ``FIX_PENDING_WAY``
     - ``request allocated a taken way``
     - 4,966
     - below 1 s

The pipeline run with every fix in explores its states in 74 s on two threads and spends the rest of its 228 s on the liveness property, which the verifier proves on one thread. The superseded-window run has its own sizes (see What the models leave out).

Counterexamples
---------------

Each counterexample is kept as a trace in ``tests/cases/``, one event a line: the step (message model) or the cycle (pipeline model), then the channel and the message with its fields. In a pipeline trace a request, snoop or GO is given in the cycle in which it is at its port, and a CompAck or snoop response in the cycle in which it retires its entry. The last line names the error. The R numbers are those of the design review.

.. list-table::
   :header-rows: 1

   * - trace
     - sequence
     - fix that removes it
   * - ``mc_go_then_snoop.trace``
     - ReadShared, RdShared, GO-S and data, then SnpData. The GO waits for a TXRSP credit, the snoop finds the entry still waiting for GO and goes to the mesh, the device answers RspIHitI and then installs SC while the host view is I.
     - R3: every GO is recorded in the phase flops in the cycle it arrives
   * - ``mc_snoop_before_pull.trace``
     - A requester holding UD sends WriteBackFull. CompDBIDResp goes out with the DirtyEvict, and the copy-back data waits in the slice. A SnpData arrives before GO_WritePull, the requester has given the line up and answers SnpResp I, and the host reads stale memory.
     - R4: CompDBIDResp only after GO_WritePull
   * - ``mc_data_before_go.trace``
     - ReadShared, RdShared, then GO-I with its data. The data goes on at once as CompData SC, and the requester installs SC while the host view is I.
     - R5: H2D data is taken only once its GO is recorded and goes out with the GO's state
   * - ``mc_mesh_two_reads.trace``
     - Two requesters send ReadShared under the weaker mesh rule. The first gets GO-E and UC, and the second then gets GO-S, so the host view is S while a requester holds UC.
     - the mesh rule above
   * - ``mc_request_snoop_pair.trace``
     - Request and snoop to line 0 in cycle 0, a second request to line 0 in cycle 1. The snoop takes its tracker entry one cycle after the second request compared the tracker, and the second request then allocates beside it.
     - R2: stage 3 compares the allocations of the two previous cycles on both paths
   * - ``mc_replay_full.trace``
     - Four requests and three snoops to line 0. Two requests fill the replay queue, the next one holds stage 3, and no replay can enter stage 1 again.
     - R7: a request enters stage 1 only while the free replay entries outnumber the requests in stages 1 to 3
   * - ``mc_one_bank_snoops.trace``
     - Requests allocate in set 0 while snoops to set 0 keep bank 0 of the snoop copy busy for two cycles in a row.
     - R9: a row write that has waited ``AGE_LIMIT`` cycles takes its bank
   * - ``mc_window_full.trace``
     - Requests to lines 0, 2 and 1. The third reads the row before both allocations are written, reaches stage 3 with the window full and waits there, and the two window entries wait for it.
     - a request enters stage 1 only while the free window entries outnumber the requests in stages 1 to 3
   * - ``mc_lost_wakeup.trace``
     - A request to line 0 meets a snoop of its line, and the snoop retires before the request reaches the replay queue. The request waits there not ready, and no later retire wakes it.
     - a retire also marks the requests in stages 1 to 3
   * - ``mc_superseded_window.trace``
     - Line 0 takes way 0 of set 0 in cycle 3, and two more requests to line 0 keep the row write of the request copy waiting. Its GO and CompAck retire way 0, and a request to line 1 in cycle 5 reads the row before that write, so the window entry of line 0 is still there when line 1 takes way 0 in cycle 8. A snoop to line 1 in cycle 8 takes the older entry, misses the new allocation and passes the GO of line 1, which reached the port in the same cycle.
     - the newest window entry of a way supersedes the older one
   * - ``mc_write_pending.trace``
     - Requests to line 0 in cycle 0 and to line 1 in cycle 2, both in set 0. Line 1 reads both ways free in stage 2, in the cycle in which the allocation of line 0 is still pending, and takes way 0 as well. The snoop in the trace plays no part.
     - stage 2 takes the way allocated in the previous cycle out of its free ways
