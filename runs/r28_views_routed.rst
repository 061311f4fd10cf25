Run 28: hand-off views from a routed database
=============================================

``make views`` had only been run on a clock-tree database. Here it ran on the only routed and filled database there is, run 21's ``6_final.odb`` (RTL c8a9721, flow 5ad897c, no setup repair), with ``-o`` on the final database and GDS so that make took them as they were. Its timing figures are not the design's, because run 21 had no setup repair. The run shows that every view is written and read back from a routed database, and how long that takes.

Every step passed, in 41 minutes at two threads a session::

    PASS gds: 38 layers in anole_cxb and the 166 cells below it, none above M7 and none unnamed
    views: LEF anole_cxb 220.968 x 329.400 um, 1739 signal pins (M4 1595 M5 144)
    views: LEF POWER VDD on M7, 5 shapes
    views: LEF GROUND VSS on M7, 5 shapes
    views: LEF covered M1 100.00%, M2 100.00%, M3 100.00%, M4 100.05%, M5 100.00%, M6 100.00%, M7 100.00%
    PASS model_clocks: anole_cxb_SS.lib: 1526 pins on clk, 103 on axi_clk, 110 without arcs (unused inputs, constant outputs, test pins, supplies)
    PASS views: SS abstract and timing model read back
    PASS views: TT abstract and timing model read back
    PASS views: FF abstract and timing model read back
    views: read_sdc build/anole_cxb/views/anole_cxb_func.sdc, 2 clocks, 0 warnings
    PASS views: build/anole_cxb/views/anole_cxb_func.sdc reads on the netlist
    PASS views: build/anole_cxb/views/anole_cxb_shift.sdc reads on the netlist

Each corner's session extracts the routed database and writes its SPEF (370 MB each) and Liberty (1.4 MB) in about 8 minutes. The mean register arrivals that the integration notes ask for, from this database:

.. list-table::
   :header-rows: 1

   * - corner
     - clk, ideal edge (ps)
     - clk, BUFx2 at the pin (ps)
     - axi_clk, ideal edge (ps)
     - axi_clk, BUFx2 at the pin (ps)
   * - SS
     - 409.4
     - 467.2
     - 475.6
     - 483.5
   * - TT
     - 314.8
     - 349.1
     - 348.0
     - 353.5
   * - FF
     - 261.4
     - 283.9
     - 273.3
     - 277.2

The small top's read-back of the SS model reports -265.1 ps of hold into ``chi_rxreq_flitv`` and -314.2 ps into ``s_axi_aw_valid``, because its launch registers are clocked at the pin with no latency. The integration notes ask the chip to clock such registers together with the block's own registers, which the small top does not do. These figures are from a database that will be replaced, so the integration notes keep their placeholders until the release run.

Not run: ``make views-check-cases`` and the sign-off tool's ``rebuilt`` check on these views.
