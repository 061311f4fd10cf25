Run 25: route of the frozen RTL, stopped in detailed route
==========================================================

Run 24's clock-tree database of the frozen RTL (commit 69d85ac, flow 5bd3a32) went through ``make route`` with the flow of commit 4e60b51: global route at eight threads, then detailed route at eight threads. The detailed route was stopped by the kernel in its second iteration, when a second detailed route on the same machine (run 26) took the memory that this one needed. No routed database came out, so neither the final stage nor the sign-off run was reached.

Global route
------------

Pin access and global route took 19 minutes, and the reports 4 more. No layer overflows::

    overflow: M2   usage  41.29%  overflow 0
    overflow: M3   usage  52.36%  overflow 0
    overflow: M4   usage  29.36%  overflow 0
    overflow: M5   usage  33.21%  overflow 0
    overflow: M6   usage  18.03%  overflow 0
    overflow: M7   usage   8.69%  overflow 0
    PASS overflow: total usage 32.70%, overflow 0

.. image:: congestion_grt_r25.png

``scripts/congestion_picture.py`` on the guides::

    congestion picture: M3 gcells above 80% 37404, above 100% 9093
    congestion picture: M4 gcells above 80% 3170, above 100% 906
    congestion picture: M5 gcells above 80% 12814, above 100% 3792

The pressure lies where run 21 had it, in the east strip and the tag channel.

With the global route's parasitics, setup at SS is better at the worst endpoint than after the trees but fails on three times the endpoints, and slew fails on 2,483 pins, up to 662 ps::

    clock      wns_ps    tns_ps  failing  endpoints
    clk        -119.1 -128626.7     3679      50607
    axi_clk     378.3       0.0        0        231

     slack_ps  startpoint                                                   endpoint
       -119.1  u_chi_tx.link_ack$_DFF_P_/QN                                 u_cxl_rx.u_data_skid.skid_data[17]$_DFFE_PP_/D
       -116.1  u_conflict_table.entry_state[1948]$_SDFFE_PP0P_/QN           u_snp_pipe.stage3_hit_entry[1]$_DFF_P_/D

The worst class starts at ``u_chi_tx.link_ack``, whose clock pin the tree builder left on a level-4 branch net 100 um from its driver, beside the leaf buffers of that branch and a tag SRAM's 25 fF clock pin. It sees 255 ps of clock slew and a clock 100 ps later than its endpoints::

                    254.65    0.00  540.51 ^ u_chi_tx.link_ack$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         1    0.78   24.90   85.72  626.23 v u_chi_tx.link_ack$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         2    3.81   67.83  107.15  733.38 v hold30482/Y (HB4xp67_ASAP7_75t_L)

Fourteen registers and two SRAMs sit on such branch nets in run 24's database.

Detailed route
--------------

Pin access took 17 minutes. The first iteration took 1 h 14 min on a loaded machine (53 min in run 21) and ended with 89,318 violations (93,272 in run 21)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing     113   1798      0   9648      0   4710      0    164      0     10      0      5
    CutSpcTbl            0      0      0      0    687      0    790      0     40      0      7      0
    EOL                  0   4723      0   1184      0    306      0     39      0      4      0      0
    Metal Spacing        0   2123      0   4319      0   1002      0    631      0     22      0      0
    Recheck             50   7338      0   5176      0   1817      0    425      0     49      0      5
    Short                0   6506    287   2639     48    834    119    579     14     83      3      1
    eolKeepOut           0  25467      0   3961      0   1415      0    165      0     12      0      0
    [INFO DRT-0267] cpu time = 08:56:38, elapsed time = 01:14:07, memory = 23806.18 (MB), peak = 24516.63 (MB)

At 23:45, 42 minutes into the second iteration, the kernel stopped the router::

    Out of memory: Killed process 9413 (openroad.bin) total-vm:25740840kB, anon-rss:25044916kB

The routed ECO of run 26 had started its own detailed route at four threads once 18 GB were free, while this route was still below its peak. Each needs about 23 to 25 GB. From now on a detailed route of this design runs alone, with nothing else of more than a few GB beside it.

What followed
-------------

- The clock-tree stage moves registers off branch nets to the nearest leaf below, and gives SRAMs only pure leaves (run 27).
- Setup, hold and slew are repaired on the global route's own parasitics before the detailed route (run 28), so that the routed ECO has only small work left. The ECO of run 26 rerouted 5,563 nets, and its router then went through the whole die at the cost of a full route.

Not run: the rest of the detailed route, the final stage, the GDS, the routed checks and the sign-off run.
