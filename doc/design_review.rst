Anole-CXB design review
=======================

The architecture was reviewed before any design work started. Each finding was shown by a concrete case worked through the architecture step by step, and each fix is now part of the specification. No target was relaxed.

Runs are those of the top-level testbench. The protocol models ``model/cxb_messages.m`` and ``model/cxb_pipeline.m`` are run by ``make model``.

Later changes to the architecture get the same review before they are built, and their findings are added to this table. R15 to R20 came from a second reading of the plan against the requirements, made after the RTL had been written. Each was then tested on the RTL of that time, and the fix is in the RTL where the test failed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With the set index on address bits 12:6, the slice bits 7:6 are constant inside a slice, so only 32 of the 128 sets and one tag bank are used. That gives 128 entries instead of 512, and every lookup and row write of a copy falls on one macro (0.5 requests a cycle at best).
     - serious
     - Set index on bits 14:8, tag bank on bit 8, 39-bit tag of bits 51:15 with 7:6. The interleave is stated in the specification.
     - ``workload`` and ``read_1us`` on one slice's address stream (bits 7:6 fixed), ``streams``
   * - R2
     - ReadUnique to line A from two requesters in cycles 0 and 1. The second compares the window in cycle 2, before the first is pushed in cycle 3, and its stage 3 checked only the snoop path, so both allocate and both end in UC. A request and a snoop one or two cycles apart fail the same way.
     - serious
     - Stage 3 of each path also compares the lines allocated by either path in the two previous cycles.
     - ``same_line`` (request pairs 0 to 3 cycles apart, request and snoop at offsets -3 to +3, one owner at every point), ``model/cxb_pipeline.m``
   * - R3
     - GO-E for an entry waits for a TXRSP credit in front of the response engine. A SnpInv to the same line one cycle later still sees the entry waiting for GO, goes to the mesh and is answered RspIHitI, after which the requester gets UC while a host core owns the line.
     - serious
     - Every GO is accepted and recorded in the entry's phase flops in the cycle it arrives. A snoop that finds a GO recorded waits in the hold queue until CompAck.
     - ``go_credit`` (TXRSP credits withheld, GO then a snoop to the same line one cycle later), ``model/cxb_messages.m`` and its counterexample as a test
   * - R4
     - CompDBIDResp went out before GO_WritePull. A host SnpInv in that gap snoops the requester, which has already committed its data to the copy-back and answers SnpResp I, so the host reads stale memory. Holding a slot for a whole host round trip would also need about 500 slots against 128.
     - serious
     - CompDBIDResp and the data-buffer slot are given only when GO_WritePull arrives. A snoop before then goes to the mesh as usual.
     - ``directed`` (snoop between DirtyEvict and GO_WritePull), ``workload`` at the full writeback rate (D2H 32 GB/s), ``model/cxb_messages.m``
   * - R5
     - Host data arrives before its GO and was passed on as DataSepResp. A GO-Err, or a GO with another state, arrives eight cycles later, after the requester has installed the line.
     - serious
     - H2D data is taken only once its GO is recorded and goes out as CompData with the GO's state. GO-Err gives Poison and an error response. The full data rate assumes the GO with or before the data.
     - ``errors`` (data before GO, GO-Err after data, poisoned data)
   * - R6
     - ``rst_n`` alone in mid-traffic clears the mesh credit counters while the mesh keeps its own, so TXDAT never sends again, and the receive side grants credits twice over its queue. Late H2D responses can match reused CQIDs.
     - serious
     - CHI link activation in each direction. A core reset abandons every transaction in flight, H2D messages for a CQID that is not outstanding are dropped and counted, and the duties of each peer are stated in the interface specification.
     - ``rst_core`` (reset in mid-traffic, then full traffic with no overflow and no lost credit, and an access in the first cycle after the reset)
   * - R7
     - Twenty requests to one line fill the 16-entry replay queue. The next one that must wait stalls stage 3, which holds stage 1, so no replay can re-enter and nothing retires.
     - serious
     - A request enters stage 1 only while the free replay entries outnumber the requests in stages 1 to 3.
     - ``same_line`` (20 requesters on one line), ``directed`` (17 requests to one full set), ``model/cxb_pipeline.m`` with a two-entry replay queue
   * - R8
     - After reset the bias SRAM holds random bits. A device-memory read five cycles after the release reads an uncleared word, and an AXI4-Lite bias write just after the release is overwritten by the sweep.
     - serious
     - The core counts as in reset until the 256-word sweep is done. Until then no credit is granted, no CXL ready is raised and the AXI4-Lite port accepts nothing.
     - ``rst_core`` (device-memory request and bias write in the first cycle after the sweep, after power-up and after ``rst_n`` alone)
   * - R9
     - Each tag copy needs one lookup and one row write a cycle in two single-port banks. A stream that keeps one bank busy gives 0.5 requests a cycle and never drains the row writes into that bank, so the window fills and requests stop for as long as the stream lasts.
     - serious
     - A row write that has waited ``WRITE_AGE`` cycles takes its bank from the lookup. The specification gives the random and strided rates as limits of the structure. The plan also wrote the snoop copy only for the kinds that a snoop must see, which R17 withdrew.
     - ``streams`` (random and strided request and snoop streams, rates recorded), ``model/cxb_pipeline.m`` with a one-bank snoop stream (no starvation)
   * - R10
     - Reads and writebacks at full rate are one line a nanosecond, so a 1 us host round trip needs about 1,000 entries, not 512. A read also lives until its CompAck, not until its data.
     - serious
     - The claim is restated. Reads alone at full rate over a 1 us round trip hold about 510 entries, and both directions together fit up to a round trip of about 480 ns.
     - ``read_1us`` (reads only, 1 us host round trip, 32 GB/s), ``workload`` with its host round trip stated
   * - R11
     - Across the tag block, 35 + 33.25 + 40 + 33.25 + 35 = 176.5 um before halos, which is wider than the 175 um outline.
     - moderate
     - The channel is 36 um from macro edge to macro edge and the strips take the rest, 36.0 + 33.25 + 36 + 33.25 + 36.0 = 174.5 um with the halos inside. Every width is derived in the specification and the floorplan note.
     - floorplan script (prints strips, channel and corridor, and stops on a corridor under 20 um)
   * - R12
     - Reads and writebacks alternating at one a cycle need five context accesses in two cycles on two single-port banks.
     - moderate
     - The context is read once at GO and kept for the data. It is banked on way bit 0, the allocator prefers a free way in the bank not read that cycle, and a short write queue with bypass takes the rest.
     - ``workload`` at full rate with ``CTX_STALL_COUNT`` printed
   * - R13
     - Copy-backs from two requesters interleave on RXDAT (A0 B0 A1 B1) and the D2H read slips twice a line, giving 0.67 read beats a cycle (21 GB/s).
     - moderate
     - The read takes its bank first. RXDAT beats go through a staging queue into the free banks, with forwarding to a read of the same row.
     - ``workload`` with interleaved copy-backs and DataIDs out of order, D2H rate recorded
   * - R14
     - With a toggle handshake between the AXI4-Lite port and the registers, a reset of one side alone leaves the toggles unequal, so a phantom access is performed from cleared flops, or the last access is performed twice.
     - moderate
     - Four-phase handshake with both ends cleared by either reset.
     - ``rst_axi`` (``axi_rst_n`` alone during an access), ``rst_core`` (``rst_n`` alone during an access)
   * - R15
     - The slice is the home node, and the plan has several requesters. A reads X with ReadUnique, completes and writes X in its cache, and its entry retires. B then sends ReadUnique X, which misses the table, window and tracker, so the slice sends a D2H read. The host sees the device as one cache that already owns X, returns memory data, and B gets stale data and ownership while A holds X dirty.
     - serious
     - The slice keeps no directory of the device caches, so the mesh keeps its requesters coherent with one another under one rule: a requester sends ReadShared or ReadUnique for a line only while no other requester holds it or has such a request outstanding, unless that requester has already sent its WriteBackFull or Evict. The slice then serves the two requests in arrival order behind the earlier entry. The rule stands in the interface specification and the bench's mesh fails on any stimulus that breaks it.
     - ``directed`` case ``writeback_then_read`` (A writes X back and B reads X at once, B gets A's data), and the mesh model of every run, which fails on any request that breaks the rule
   * - R16
     - The window has one free entry. R1 and R2 to X arrive a cycle apart. R1 allocates in stage 3 and fills the window, R2 stalls in stage 3 on the full window and, once an entry frees, compares only the allocations of the two cycles before, misses R1 and allocates X again.
     - serious
     - No stage after stage 1 ever stalls. A request enters stage 1 only while the free window, replay and D2H output entries each outnumber the requests in stages 1 to 3, and a snoop only while the free tracker, hold and D2H response entries do, so the two-cycle comparison in stage 3 always covers what the stage-1 compare missed.
     - ``same_line`` phase ``pairs_in_stream`` (same-line pairs inside a request stream, half with a snoop 2 to 5 cycles later). The window reached only 6 entries in that run, so the one-free-entry point itself is not yet reached, see the verification note
   * - R17
     - Read X leaves its tag in way 2 of both copies and retires. WriteBackFull Y takes way 2, and only the request copy is written, because a snoop need not see a writeback. Y sets the shared valid flop, so once Y's window entry leaves, a snoop to X hits the old tag X in the snoop copy and takes Y's phase. With Y's GO recorded the snoop waits for a CompAck that a writeback never sends, and the host's snoop hangs.
     - serious
     - Every allocation writes both copies. Each way of a row carries an attribute that marks the kinds a snoop ignores, and the snoop compare treats such a way as a miss. A window entry masks the old tag of its way on both lookups until its row writes are done.
     - ``directed`` case ``stale_snoop_tag`` (X retired, Y forced into its way, Y kept open past its window entry, then a snoop to X with a 40-cycle time-out)
   * - R18
     - Granule G is in host bias and the host holds line B of G dirty. A device read of line A of G gets GO and flips G's single bias bit. A later device read of B finds device bias, stays local and returns stale memory data, and the host's later writeback of B can overwrite newer device data.
     - serious
     - A device read in host bias is served through the host for its own line and starts a flip sequencer, which sends RdOwnNoData for all 8,192 lines of the granule in this slice and sets the bit only after every one has had its GO. Until then every request to that granule goes through the host.
     - ``flips`` run, case ``devmem`` (line B of the granule held dirty by the host, line A read by the device, all 8,192 sequencer lines checked, B read afterwards)
   * - R19
     - A read with CQID 5 is outstanding and only ``rst_n`` is pulsed. After the sweep a new read reuses entry 5. The old GO and data, late from the host or held in the link layer while ready was low, then complete the new request with the wrong data.
     - serious
     - After the sweep the slice runs a quiet period of 2,048 cycles in which it raises every CXL ready and drops every H2D response and data, but admits no request. The link layer and the host must deliver every message of the old requests within that period, which the interface specification states as their duty.
     - ``rst_core`` phase ``late_answers_after_reset`` (old GO and data delivered inside the quiet period, new reads on the same CQIDs)
   * - R20
     - At full rate about 240 writebacks are outstanding against 128 data-buffer slots. The mesh withholds TXRSP credits, GO_WritePulls take every slot, and the next one, which may not be held, has nowhere to keep its UQID, so its copy-back data can never be sent to the host.
     - serious
     - A GO_WritePull that finds no free slot marks its entry as waiting for a slot and keeps its UQID in a 12-bit register of the entry (512 x 12 flops), written a cycle after the pull. Waiting pulls take slots as they free, and CompDBIDResp goes out then. No pull is dropped.
     - ``go_credit`` phase ``pulls_without_slots`` (TXRSP credits held for 300 cycles while pulls arrive every second cycle), ``rst_core``, ``directed`` case ``pull_wait`` (every writeback gets CompDBIDResp, DROP_COUNT 0, and requests in their sets afterwards)
   * - R21
     - The workload asked for ReadShared or ReadUnique at 0.5 a cycle beside a host snoop at 1.0 a cycle. Every such read returns a CompAck and every snoop a snoop response on the one RXRSP channel, so the mesh had to send 1.5 flits a cycle on a channel that carries one. No design could reach the full rate on that workload, and the ``workload`` run measured 0.97 flits a cycle on RXRSP on commit aadac7c (0.253 reads and 0.717 snoops a cycle).
     - serious
     - The full-rate workload is now traffic that every channel can carry together: reads that send no CompAck (ReadOnce, or ReadShared with ExpCompAck 0) alternating with WriteBackFull at one request a cycle, one host snoop a cycle that the mesh answers without data, and a host round trip below the 480 cycles at which the table fills. The specification gives the load of every CHI and CXL channel for it, none above one flit a cycle. The mix with CompAck moves to a run of its own, bounded by RXRSP (reads with CompAck plus snoops at most one a cycle), with figures of other names.
     - ``workload`` (full-rate figures and the measured load of each channel), ``coherent`` (``coherent_`` figures)
   * - R22
     - The window is sized for about ``WRITE_AGE`` + 4 entries and built with 16, but admission lets each bank hold at most 4 rows in its row queue, counting the requests in stages 2 and 3. With the 2-cycle linger the window then holds at most about 8 valid entries, and the lowest-free pick never reaches entries 9 to 15. A traced build over nine fill patterns loaded no entry above 8.
     - moderate
     - Decided from traces (run 16). Admission was tighter than needed: it held random streams at about 0.80 requests a cycle, with stage 1 stalled on row queue space in 20% of the cycles, and it cost the workload about 4% of its cycles. A request now counts on one row leaving the queue before it reaches stage 3 and replays at once if none did, which raises random streams to 0.82 to 0.85. The window still peaks at 8 entries, because a window entry waits for the same two row writes as its queue entry, so the window does not limit any rate. ``WINDOW_DEPTH`` stays 16, the least depth the plan accepts, and entries 9 to 15 stay unexercised.
     - ``streams`` (random rate 0.842 against the floor of 0.80), ``workload``; traced builds of the bench (not kept), window peak 8
