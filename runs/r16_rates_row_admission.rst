Run 16: row queue admission, and the GO_WritePull drop reached
==============================================================

Row queue admission
-------------------

The bench of run 15 fails ``streams`` under sign-off (seed 1): random sets reach 0.797 requests a cycle against the bench's floor of 0.80. Commit 22e7b1a gives 0.806 with seed 1 and 0.786 with seed 4, so the rate sat on the floor before the changes of runs 14 and 15 as well. We traced the random phase of ``streams`` with the local counters of run 14 (1,000 requests, seed 1)::

    commit 22e7b1a:
    DIAG stage1 stall: window 0 output 0 local 0 replayq 0 bank(any) 235 rowroom 234 steal 4
    DIAG occupancy mean 92.6 max 116, window mean 4.35 max 7
    run 15 RTL:
    DIAG stage1 stall: window 0 output 0 local 0 replayq 0 bank(any) 255 rowroom 255 steal 0

Stage 1 waited in about 20% of the cycles, every time for row queue space. A request entered stage 1 only while the queue of its bank (4 rows for both tag copies) had a free entry for it and for each request of that bank in stages 2 and 3. A row leaves its queue in the cycle of its second write, which in random traffic is one to three cycles after its push, so the reservation for a request two cycles away nearly always had a row to spare. This is the admission that review item R22 suspected of holding the rate down. In the workload run it stalls stage 1 in about 4% of the cycles.

A request now enters stage 1 while the free rows of its bank cover the requests of that bank in stages 2 and 3, and counts on one more row leaving before it reaches stage 3. If none has left, stage 3 sends it to the replay queue ready at once, as it does for a request that meets a snoop still in stages 1 and 2. Its replay entry was reserved at admission like that of any new request, so no stage after stage 1 stalls and the rules of review items R7 and R16 hold. A request replayed this way keeps its age in the replay queue, so two requests to one line are still served in the order in which they first reached stage 3. The pipeline model has no row queue limit, so it covers neither the old stall nor this replay.

We also tried admission without any row check, with the same replay at stage 3. It gave 0.807 to 0.834 for random sets, less than counting on one row, because more requests replayed.

.. list-table::
   :header-rows: 1

   * - ``streams`` figure (seeds 1, 2, 3, 4)
     - commit 22e7b1a
     - run 15 RTL
     - this change
   * - ``random_req_rate``
     - 0.806, 0.805, 0.814, 0.786
     - 0.797, 0.812, 0.809, 0.796
     - 0.842, 0.822, 0.851, 0.853
   * - ``random_snp_rate`` (seed 1)
     - 0.828
     - 0.830
     - 0.817
   * - ``strided_req_rate`` / ``strided_snp_rate`` (seed 1)
     - 0.458 / 0.558
     - 0.458 / 0.558
     - 0.504 / 0.503
   * - ``mixed_req_rate`` / ``mixed_snp_rate`` (seed 1)
     - 0.740 / 0.670
     - 0.725 / 0.670
     - 0.791 / 0.681

With one bank, requests and snoops share the bank, so the stride gains requests and loses snoops (1.016 before, 1.007 after, in all). For random sets about 1% of the requests now replay for a full row queue, and stage 1 waits in 15% of the cycles, two thirds of them while an aged row write takes the bank::

    DIAG stage1 stall: window 0 output 0 local 0 replayq 0 bank(any) 181 rowroom 181 steal 118
    DIAG stage3: alloc 1000 replay 10 local 0; ... fullset 1 none 9
    DIAG occupancy mean 64.3 max 74, window mean 5.19 max 8

The ``workload`` run gives 0.689 requests a cycle with seed 1 against 0.691 before, within the spread of seeds, since its stage 1 still waits mainly for sets that reads keep full. All eleven runs of the local copy pass with seed 1.

Window depth (review item R22)
------------------------------

The window peaked at 8 entries in the random phase of ``streams`` and at 6 in ``workload``, before and after the change. A window entry waits for the same two row writes as its queue entry and then lingers two cycles, so the row queues bound the window, and no stage 1 stall in any traced run was for window space. ``WINDOW_DEPTH`` stays 16, the least depth that the plan accepts, and entries 9 to 15 stay unexercised.

GO_WritePull drop (review item R20)
-----------------------------------

A directed stimulus, written for the local copy of the bench and not part of it, reaches the drop. The mesh holds TXRSP credits for 3,000 cycles. 128 WriteBackFull, one in each set and every fourth cycle, and 8 more in sets 0 to 7 take way 0 and then way 1 and every data-buffer slot, since no CompDBIDResp can go out. 24 WriteBackFull to sets 8 to 31 then take way 1, all in context bank 1, and the host answers each with GO_WritePull 40 cycles after its D2H request, one a cycle. Each of these finds no slot and waits with its UQID in the 8-entry queue, which drains one UQID every two cycles, since the read of each UQID's context and its write go to the same bank::

    GODROP cycle 3270 opcode 5 cqid 065 uqid 199 slot 0 wait queue 11111111
    GODROP cycle 3271 opcode 5 cqid 069 uqid 19a slot 0 wait queue 11111111
    GODROP cycle 3274 opcode 5 cqid 075 uqid 19d slot 0 wait queue 11111111
    GODROP cycle 3275 opcode 5 cqid 079 uqid 19e slot 0 wait queue 11111111
    CHECK FAIL cycle 16382: traffic did not drain: 4 requests, 0 snoops and 0 sequencer lines open

The four writebacks never get CompDBIDResp after the hold ends. The fault stands and stays open in the design review.
