Run 04: the bench on the RTL under sign-off
===========================================

``signoff run signoff/anole_cxb.toml --only lock,design,bench`` on the RTL of commit 739407d and the bench of commit 39f57b6. The bench took 969 s, most of it the Verilator build.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    FAIL  bench        11 of 13 items passed, 969 s
            fail run/test=rst_core: BENCH FAIL, after: CHECK FAIL cycle 7680: request 815 (requester 29 TxnID 4f opcode 1b line 000000021a36) open since cycle 2503
            fail run/test=streams: BENCH FAIL, after: CHECK FAIL cycle 2043: random request rate 0.608 below 0.80
    figures: bench_req_latency_cycles=5 bench_snp_latency_cycles=5 bench_req_rate=0.418 bench_snp_rate=0.782 bench_d2h_gbps=16.64 bench_h2d_gbps=12.26 bench_cycles=7584 bench_read_1us_gbps=16.21

.. list-table::
   :header-rows: 1

   * - run
     - first bench on the RTL (commit 8e2f5b5)
     - this run
   * - workload
     - fail, requests never answered
     - pass
   * - read_1us
     - fail, requests never answered
     - pass
   * - rst_core
     - fail, 4 credits granted where 3 were allowed
     - fail, a writeback never completes
   * - rst_axi
     - pass
     - pass
   * - same_line
     - fail, 19 requests open
     - pass
   * - go_credit
     - pass
     - pass
   * - errors
     - fail
     - pass
   * - streams
     - fail, requests never answered
     - fail, random rate 0.608
   * - directed
     - fail, same-line order broken in case mc_lost_wakeup
     - pass

Between the two, six RTL faults were fixed: a replay lost its age and let a later request to its line go first, a full replay queue deadlocked, stray responses were passed on or not counted, H2D data could wait for a keep-table entry that prefetches had taken, a stale prefetch sent CompData to an earlier requester, and a CREDITS write took effect on a running link.

``rst_core`` fails on a gap in the specification. After the core reset the bench runs full traffic with snoops, and every data-buffer slot is taken when a GO_WritePull arrives (cycle 2681). A GO cannot be held and the slice has nowhere to keep the pull's UQID without a slot, so it drops the pull and counts it, and that writeback never completes. The number of pulls in flight needs a bound against the slots, for example a slot reserved for each writeback entry that waits for its GO, or the UQID kept with the entry.

The rates are about half of the specification's. The request pipe stalls at stage 1 on the admission counts and on sets with no free way. That was not investigated further in this run.
