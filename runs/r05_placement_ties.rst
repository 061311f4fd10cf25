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
