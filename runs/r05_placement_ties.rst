Run 05: placement with split tie cells and the fixed scan stitch
================================================================

This run checks the two flow fixes that run 03 called for, on the floorplan database that the flow had built from the working RTL at that time (between commits 8e2f5b5 and 739407d, with part of the bench fixes of run 04). Its slack is therefore not that of any committed RTL, and it is kept only for the flow.

- ``repair_tie_fanout`` gives each constant pin a tie cell of its own. The worst slew fell from 29,190 ps (run 03) to 448 ps, and 168 pins remain above the 320 ps limit after ``repair_design``.
- The scan stitch, which stopped on a missing bracket once the scan-out tie cells were split, now builds its 16 chains.
- A bounded ``repair_timing -setup`` (20% of the endpoints, three passes) was tried before this run and stopped: it had not finished its first iteration after 15 minutes on 7,915 violating endpoints. It is not part of the flow.

::

    clock      wns_ps    tns_ps  failing  endpoints
    clk        -659.5 -3304759.9     7917      45649
    axi_clk     524.9       0.0        0        231

    Design area 33578 um^2 48% utilization.

The placement step took 18 minutes on 4 threads (global placement 15). The worst paths start at ``hold_state_entry`` again, as in run 03.

``signoff run --early`` on this database, after the port budgets for the scan ports, the clock and reset drivers and shift mode were added to the configuration (they failed in the early run on run 03's database):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 41 s
    PASS  exceptions   3 of 3 items passed, 320 s
    PASS  constrained  19 of 19 items passed, 322 s
    PASS  sdc          21 of 21 items passed, 324 s
    SIGNOFF PARTIAL anole_cxb (not signed off): 5 passed

The own checks pass on it as well: SLVT share 6.4% of 148,469 cells, placed utilization 47.7%, corridor 89.28 um, pins 872 west, 144 north and 723 east, the grid on 14.4% of the M6 tracks and 3.0% of the M7 tracks, and 16 chains (one on ``axi_clk`` of 94 flops, 15 on ``clk`` of 1,413 to 1,414 flops).
