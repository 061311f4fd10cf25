Run 09: placement with the H2D data path without gaps
=====================================================

The RTL of commit 039235e adds to run 08 a register stage that lets H2D data follow from line to line without a gap, and puts GO_WritePull reads ahead of data on the context port. It raised ``read_1us`` from 16.22 to 32.00 GB/s. We placed it with the same flow to see what the 256-bit stage costs. It ran on 4 threads beside one bench build and took 27 minutes (global placement 12, setup repair 11).

::

    clock      wns_ps    tns_ps  failing  endpoints
    clk        -326.7 -1438188.4     7411      48151
    axi_clk     508.2       0.0        0        231

    Design area 35200 um^2 50% utilization.
    [INFO RSZ-0051] Resized 1023 instances: 92 up, 0 up match, 0 down, 931 VT

.. list-table::
   :header-rows: 1

   * - figure
     - run 08 (ea22faa)
     - run 09 (039235e)
   * - cells after synthesis
     - 146,956
     - 148,474
   * - flops
     - 22,254
     - 22,527
   * - clk WNS / TNS (ps)
     - -385.0 / -1,957,831
     - -326.7 / -1,438,188
   * - failing endpoints
     - 7,851
     - 7,411
   * - placed utilization
     - 50%
     - 50%

The new stage adds no failing class. The 20 worst endpoints all start at ``pull_slot`` again, as in run 08, and the difference between the two runs is within what a new global placement moves. The own checks pass on this database: SLVT 6.8% of 162,640 cells, placed utilization 50.0%, corridor 89.28 um, pins 872 west, 144 north and 723 east, the grid on 14.4% of the M6 tracks and 3.0% of the M7 tracks, 16 chains (one of 94 flops on ``axi_clk``, 15 of 1,495 to 1,496 flops on ``clk``), and every func and shift endpoint constrained.

``signoff run --early`` on this database, with ideal clocks and no parasitics::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 37 s
    PASS  exceptions   3 of 3 items passed, 424 s
    PASS  constrained  19 of 19 items passed, 425 s
    PASS  sdc          21 of 21 items passed, 429 s
    SIGNOFF PARTIAL anole_cxb (not signed off): 5 passed

Hold was not judged, since the clocks are still ideal.
