Run 17: first route of the clock-tree database
==============================================

Run 13's clock-tree database (``4_cts.odb`` of commit 2a73a01, clk -144.9 ps after repair with placement parasitics) is routed as it is, with the routing stages of commit fcd8348: global route on M2 to M7 with the placement's 25% adjustment, fill cells of both Vt flavours placed ahead of the router, and detailed route at a pinned 8 threads. Nothing was repaired after the clock-tree stage, so this run shows what the router makes of that database and no more.

Global route
------------

Pin access took 25 minutes and the global route itself 4 min 40 s, at 8 threads on a machine loaded with other work. There is no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1497969        622801           41.58%             0 /  0 /  0
    M3             2046688       1068850           52.22%             0 /  0 /  0
    M4             1569378        473591           30.18%             0 /  0 /  0
    M5             1654946        528467           31.93%             0 /  0 /  0
    M6             1180948        218177           18.47%             0 /  0 /  0
    M7             1304950        118765            9.10%             0 /  0 /  0
    Total          9254879       3030651           32.75%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2086098 um

.. image:: congestion_grt.png

The picture (``scripts/congestion_picture.py`` on the route guides) shows the busiest gcells in the tag channel between the tag SRAMs, along the corridor under the data block, in the west half of the die and in the east strip. Red is full use of a layer's tracks and magenta more than full. The guides are wider than the wires that the router finally lays, so the picture overstates the demand. The router's own count above has no overflow.

With global-route parasitics, at SS for setup and at the worse corner for hold::

    clock      wns_ps    tns_ps  failing  endpoints
    clk        -150.8 -110653.7     2827      49663
    axi_clk     289.7       0.0        0        231
    worst slack min -49.6   tns min -3284.0

Setup is 6 ps worse than after the trees and TNS doubles, mainly on the same classes (``entry_state[]`` from ``alloc_write_state``, ``replay_out_line[]`` from ``stage2_valid``). Hold, met with placement parasitics, now fails by up to 49.6 ps. The worst is ``scan_in[0]`` into the first flop of the ``axi_clk`` chain (the port's budget counts from the ``clk`` arrival, 105 ps earlier at this corner), and the clock wires of the tree, which the earlier stages estimated on M5, are longer in the global route.

Detailed route
--------------

Fill cells of both flavours go in first, then the router runs at 8 threads with up to 64 iterations. Its first try stopped at once with ``[ERROR DPL-0050] No fillers found for SLVTN``, since the fill list held only LVT fillers, and the stage now names both. Pin access took 25 minutes again, track assignment 2, and the first iteration 1 h 27 min at about 5.5 cores of the machine, peaking at 26 GB::

    [INFO DRT-0199]   Number of violations = 89251.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing     142      0   1813      0   9968      0   4912      0    182      0     11      0      9
    CutSpcTbl            0      0      0      0      0    601      0    674      0     44      0     19      0
    EOL                  0      0   4666      0   1199      0    318      0     34      0      4      0      1
    Metal Spacing        0      0   2079      0   4033      0    836      0    612      0     28      0     28
    Recheck             53      0   7207      0   4879      0   1626      0    397      0     53      0      5
    Short                0      1   6586    314   2638     45    856    137    545     11    100      9      9
    eolKeepOut           0      0  25836      0   3937      0   1587      0    192      0     12      0      3

Most markers are on M2 and M3, where the cells' pins are reached, and the end-of-line keep-out on M2 alone is 29% of them. Later iterations work only where markers remain. The second iteration had not reported after 2 h 40 min, at about 5.8 cores and 27 GB, when the session closed and stopped the run. The route's end, its DRC count, the routed picture, the GDS and the sign-off run are therefore still to come, and the detailed route must start again from ``5_1_grt.odb``. At this pace the whole detailed route of about 400,000 instances with fill needs more than one session's free hours, so the next attempt should have the machine to itself and start first.

The final and GDS stages were tried on the global-route database: ``flow/final.tcl`` writes the database, DEF and netlists and runs its reports to the end (extraction finds no wires there, as expected), and ``flow/gds.py`` streams 167 cells with the fakeram macros left empty and nothing above M7 (``flow/checks/gds_layers.py`` passes on it). The first GDS try stopped on a Python syntax error, since ``def`` is a keyword, and the stage now passes the DEF as ``def_file``.
