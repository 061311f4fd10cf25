Run 14: request rate held by the H2D data stage
===============================================

The full-rate workload is being changed to reads that send no CompAck (ReadOnce) alternating with WriteBackFull at one request a cycle, one host snoop a cycle that the mesh answers without data, and a host round trip of 400 cycles. Until the bench has that run we drove it from a local copy of the bench, outside the repository, in which ``workload`` sends ReadOnce for every read and runs 4,000 requests. The copy also counts, in every cycle of the steady window (3,550 cycles), why stage 1 of each pipe and the H2D data stage did not take their input, the occupancy of the table, and the lifetime of each entry from allocation to retire.

Cause
-----

On the RTL of commit 22e7b1a the snoop rate is already 1.000, since RXRSP carries no CompAck in this traffic. Requests reach 0.635 a cycle. The trace shows that the request rate follows the H2D data rate, and not the other way round::

    DIAG stage3: alloc 2237 replay 1047 local 0; ... fullset 1047
    DIAG occupancy mean 402.5 max 496, window mean 2.94 max 5, replay max 16
    DIAG lifetime      read n 1071 mean 790.9 max 928: ... d2h->data 782.4 data->retire 6.5
    DIAG lifetime writeback n 1198 mean 455.5 max 1297: ... d2h->go 401.0 go->retire 52.5

The host answers every RdCurr after 400 cycles, but the data of a read reaches the slice 782 cycles after its request, because beats wait at the H2D data port. The data stage took a beat in only 2,142 of the 3,550 cycles while the host offered one in every cycle::

    DIAG h2d stage: idle 0 offered 3550 taken 2142
    DIAG h2d held, D1 not sending: install waits on pull 223, retire port wb 442
    DIAG h2d held, context unknown: port to pull 574 forced 169

Reads therefore live about 790 cycles, the table holds about 400 entries, and a third of the requests find their set full and replay (1,047 of 3,284 decisions), which costs stage 1 the slots that replays take. Row queue space (23 cycles) and the replay reservation (240 cycles) stall stage 1 much less often.

A line of H2D data needs the single context read port in the cycle its first beat reaches the head of the data stage, and each cycle it loses there delays every line behind it. Three decisions cost it that cycle:

- The last beat of a ReadOnce retires its entry and was held while a copy-back retire had the port (442 cycles). Copy-backs retire at one every two cycles in this traffic.
- A pulled slot had the context read port ahead of the data (574 cycles).
- A context write forced the bank that the data wanted (169 cycles). A new write could only go straight to its bank while the write queue was empty.

Fix
---

- The last beat of a read that needs no CompAck is sent while a copy-back or a Comp holds the retire port, and its retire waits in a one-entry register that goes next. The line is written to ``ST_RD_WAIT_ACK`` meanwhile, as after a CompData that waits for CompAck, so a repeated beat is still dropped.
- The data path has the context read port ahead of pulled slots. A data line needs the port at most every other cycle, and a pull can take any cycle. A fixed data-first order starved pulled slots: with a backlog, the lowest-slot pick served new low slots and left a writeback open for 3,730 cycles. Pulls therefore go first from the cycle in which one has waited 8 cycles in a row until none waits. A turn-taking order instead reached 0.662 requests a cycle.
- A new context write goes straight to its bank whenever no queued write waits for that bank, also beside a write of the queue head in the other bank.

None of these changes an outcome at the ports. The interface leaves the order of CompDBIDResp between lines, the Comp and CompData latency and the retire cycle free. Same-line rules do not change, since a request still waits for the retire of the entry, which now comes one or two cycles later at most.

Results
-------

Local bench copy, ReadOnce and WriteBackFull, 4,000 requests, host round trip 400 cycles:

.. list-table::
   :header-rows: 1

   * - figure
     - commit 22e7b1a
     - this change
   * - ``req_rate``
     - 0.635
     - 0.689
   * - ``snp_rate``
     - 1.000
     - 1.000
   * - ``d2h_gbps``
     - 21.58
     - 23.11
   * - ``h2d_gbps``
     - 19.32
     - 21.13
   * - H2D beats taken in the window
     - 2,142
     - 2,344
   * - retire port held a last beat
     - 442 cycles
     - 0
   * - longest writeback lifetime
     - 1,297 cycles
     - 2,107 cycles

With 8,000 requests the same RTL gives 0.699 requests a cycle and a longest writeback of 2,107 cycles. The current ``workload`` run (ReadShared and ReadUnique with CompAck) gives 0.639 requests and 0.707 snoops a cycle against 0.607 and 0.726 before, since RXRSP still bounds it. All ten runs of the local copy pass.

What still holds the rate
-------------------------

After the change the data stage still misses one cycle in three::

    DIAG h2d held, D1 not sending: install waits on pull 372
    DIAG h2d held, context unknown: port to pull 422 forced 412
    DIAG ctx bank0 idle 1066 write 1230 read 1254; bank1 idle 1143 write 1210 read 1197

Every request needs one context write and one context read, so two single-port banks give exactly one request a cycle with no cycle to spare, and the one read port serves the data and the pulled slots in turn. The install of a fetched context also waits in every cycle in which a GO_WritePull takes the response slot pick. These are the subject of the next attempts.
