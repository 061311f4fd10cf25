Run 15: reads without CompAck take no data-buffer slot
======================================================

From this run on the ``workload`` run of the bench is the new full-rate workload: ReadOnce and ReadShared with ExpCompAck 0 alternating with WriteBackFull at one request a cycle, one snoop a cycle that the mesh answers without data, and a host round trip of 400 cycles. We traced it with the same local counters as in run 14, in a copy of the bench outside the repository.

Cause
-----

After run 14 the H2D data stage took a beat in 1,348 of the 2,150 cycles of the steady window. The first place where a line lost cycles was the install of its context::

    DIAG h2d stage: idle 0 offered 2150 taken 1348
    DIAG h2d held, D1 not sending: install waits on pull 192
    DIAG h2d held, context unknown: port to pull 293 forced 245

The install takes the DBID slot that the data buffer holds ready for the response engine, and a GO_WritePull at the H2D response port takes that same slot first. Pulls arrive at one every two cycles, so about one install in four waited a cycle. A read that sends no CompAck uses its DBID for nothing, since the DBID of a CompData only names the CompAck.

Fix
---

A read whose context has ExpCompAck 0 takes no slot at its install and sends DBID 0 on both beats. Its install no longer waits for a GO_WritePull or for a free slot. The keep entry of such a read frees no slot at its last beat, and a CompAck is never matched to it. A read that sends CompAck is handled as before. A waiting pull now starts only while no install is pending, so that its start does not depend on the context read.

The DBID of a read without CompAck is visible at the ports, so the interface specification states it. Same-line rules do not change.

Results
-------

Bench ``workload`` run with the local counters:

.. list-table::
   :header-rows: 1

   * - figure
     - commit 22e7b1a
     - run 14 RTL
     - this change
   * - ``req_rate``
     - 0.629
     - 0.674
     - 0.691
   * - ``snp_rate``
     - 1.000
     - 1.000
     - 1.000
   * - ``d2h_gbps``
     - 22.46
     - 23.28
     - 23.55
   * - ``h2d_gbps``
     - 18.52
     - 20.08
     - 20.51
   * - H2D beats taken in 2,150 cycles
     - 1,244
     - 1,348
     - 1,377
   * - install waits on a pull
     - 164
     - 192
     - 0

The gain is smaller than the install cycles saved, because the freed cycles move to the context banks::

    DIAG h2d held, context unknown: port to pull 358 forced 347
    DIAG ctx bank0 idle 642 write 748 read 760; bank1 idle 699 write 730 read 721; queue 0..4 604 871 675 0 0

Both context banks are busy in about 70% of the cycles, and the write queue holds two writes in 31% of them, which forces a bank against the reads. All eleven runs of the local copy pass, and ``coherent`` gives 0.636 requests and 0.706 snoops a cycle.

Timing, and the form that stays
-------------------------------

The ExpCompAck bit came straight from the context read into the install decision, and from there into the send, the keep table and the H2D data ready. We synthesized both commits with ``flow/synth.tcl`` and timed the netlists in OpenSTA with the func constraints, ideal clocks and no wires::

    commit 22e7b1a:  clk wns 218.7 ps, worst path through a context SRAM output +375.9 ps
    commit ee5d37a:  clk wns 145.6 ps
      u_conflict_table.u_ctx0.u_macro/rd_out[28] -> u_resp_engine.keep_match[3]   +145.6 ps

Bit 28 of the context word is ExpCompAck. The new path became the longest of the block, with the context SRAMs in the north band and the response engine away from them, so we changed its form. A read whose context returns in a cycle in which a GO_WritePull takes the slot pick is held for a cycle, as before, and then installs without a slot if the held copy of its context shows no CompAck. The install decides from flops again, and a read without CompAck that does find a slot takes it and frees it with its last beat. Its DBID is still 0::

    this form:       clk wns 222.9 ps, worst path through a context SRAM output +375.9 ps

The workload run with seed 1 gives 0.687 requests a cycle, 23.72 GB/s D2H and 20.49 GB/s H2D against 0.689, 23.47 and 20.49 with the first form, and the H2D data stage takes 1,377 beats in the window with either. All eleven runs of the local copy pass. Placement was not run.
