Anole-CXB integration notes
===========================

Anole-CXB is one slice of the accelerator's CXL.cache bridge, hardened flat as the block ``anole_cxb`` on ASAP7 cut to seven metal layers (M1 to M7). It runs at 1.0 GHz on ``clk``, with the AXI4-Lite port on ``axi_clk`` at 500 MHz. The chip places it as a hard block, feeds its supply through bumps on its M7 straps, and connects the device mesh on the west edge, the CXL link layer on the east edge and the register bus, clocks, resets and test pins on the north edge.

The ports and their protocols are defined in the interface specification (Anole-CXB interface), and the design in the specification (Anole-CXB specification).

Views
-----

``make views`` writes the hand-off views into ``build/anole_cxb/views/`` from the final routed database ``build/anole_cxb/6_final.odb`` and its netlist ``6_final.v``, and reads each one back with the tool that will consume it.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - read back by
   * - ``anole_cxb.gds``
     - layout on M1 to M7, with the kit's cell layouts merged by reference
     - ``flow/checks/gds_layers.py`` (KLayout), which allows only the layers of the seven-layer map and of the kit's cells
   * - ``anole_cxb.lef``
     - abstract with the outline, the pins and their layers, ``VDD`` and ``VSS`` on the M7 straps, and obstructions on M1 to M7
     - OpenROAD, with a small top (``tests/cases/views/views_top.v``)
   * - ``anole_cxb_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of the functional mode at each corner
     - OpenSTA, with the same top, which times a path into and out of the block on each clock
   * - ``anole_cxb_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted parasitics of the routed block
     - OpenSTA, in the session that writes the model of the same corner
   * - ``anole_cxb_SS.latency.txt`` and the other corners
     - clock latency report of each corner
     -
   * - ``anole_cxb.v``
     - gate netlist with the scan chains stitched
     - OpenROAD, linked against the cell libraries, with each mode's SDC
   * - ``anole_cxb_func.sdc``, ``anole_cxb_shift.sdc``
     - constraints of each mode, written from the routed block
     - OpenSTA on the netlist, where ``read_sdc`` must give no warning and ``check_setup`` must be clean

The run took 25 minutes on two threads with placement parasitics, and extraction adds to the session of each corner. Each corner is written in a separate OpenROAD session, because with several corners loaded the fast model takes the slow clock-to-output delays. ``make views-check-cases`` shows that each read-back check refuses a damaged view.

Outline and orientation
-----------------------

The outline is 220.968 by 329.400 um (72,787 um2), 1.5 times taller than wide. The core is inset by 2.16 um on every side. The outline is derived in the specification (section Floorplan and clocking).

The block is delivered for orientation R0, with the CHI pins facing west towards the mesh and the CXL pins facing east towards the link layer. It must not be turned by 90 degrees, because its pins and its M7 straps follow the preferred directions of their layers. A mirrored placement swaps the pin edges and the feed points, so the chip would have to mirror its own connections with it.

Pins
----

Every pin is 0.2 um deep at the edge of the outline and 0.024 um wide, on the track grid of its layer. The pins of each edge are spread evenly over the height or width of the core, in the channel order below.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - order
     - pins
     - pitch (um)
   * - west, north to south
     - M4
     - ``chi_rx_linkactive*``, ``chi_tx_linkactive*``, RXREQ, TXSNP, RXRSP, TXRSP, TXDAT, RXDAT
     - 872
     - 0.336 to 0.384
   * - east, north to south
     - M4
     - H2D request, D2H request, H2D response, D2H response, H2D data, D2H data
     - 723
     - 0.432 to 0.480
   * - north, west half, west to east
     - M5
     - ``scan_in[0]`` to ``scan_in[15]``, ``scan_en``, ``test_mode``, ``rst_n``
     - 19
     - 5.568 to 5.616
   * - north, middle
     - M5
     - ``clk``, at x = 110.51 um
     - 1
     -
   * - north, east half, west to east
     - M5
     - ``axi_clk``, ``axi_rst_n``, AXI4-Lite AW, W, B, AR and R, ``scan_out[0]`` to ``scan_out[15]``
     - 124
     - 0.816 to 0.864

The exact position of every pin is in the abstract. On the west edge RXDAT takes the lowest 118 um and TXDAT the 116 um above it. On the east edge D2H data takes the lowest 125 um and H2D data the 122 um above it, so H2D data and TXDAT sit at about the same height on opposite edges.

Blockages
---------

The abstract blocks M1 to M7 over the whole outline. Only the pins are cleared, by two tracks of their layer on every side, so a wire of the chip can reach each pin from outside the outline on the pin's own layer. The stack ends at M7, so no chip net can cross the block. Nets between the west and east neighbours must go around it.

The block's cells and rails stay 2.16 um inside the outline, and its M7 straps end 2.15 um from the north and south edges. The chip needs no halo around the block beyond its own spacing rules.

Power grid
----------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal. Its grid is described in the floorplan note (Anole-CXB floorplan, section Power grid).

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54 (rows)
     - rails
   * - M5
     - vertical
     - 0.12
     - 5.4 a pair
     - straps, joined to the rails and to the SRAM supply bars on M4
   * - M6
     - horizontal
     - 0.288
     - 5.4 a pair
     - straps
   * - M7
     - vertical
     - 0.544
     - 5.12 a pair
     - straps and supply pins

The supply pins are the 85 M7 straps, which run from y = 2.15 to 327.25 um, the two rails alternating 2.56 um apart:

- ``VDD`` at x = 5.72 + 5.12 k um for k = 0 to 41 (strap centres, 5.72 to 215.64 um).
- ``VSS`` at x = 3.16 + 5.12 k um for k = 0 to 42 (3.16 to 218.20 um).

The chip connects to them through its bumps, one bump of each rail every 50 um in x and y. The block assumes a bump pad of 16 um on a side that joins every M7 strap of its rail lying wholly under it, two or three straps a bump; the chip's bump and redistribution design must make those connections, since the block's drop figure counts from them. ``make power-sources`` prints the feed points from the database, as ``power.sources`` lines for the sign-off configuration: three points on each strap under a pad, at the pad's middle and 5.33 um above and below it. For this outline:

- ``VDD`` has 35 bumps, centred at x = 14.66, 64.66, 114.66, 164.66 and 214.66 um and y = 14.66, 64.66, 114.66, 164.66, 214.66, 264.66 and 314.66 um.
- ``VSS`` has 30 bumps, centred at the same x and at y = 39.66, 89.66, 139.66, 189.66, 239.66 and 289.66 um.

The block's static IR drop (``IR_DROP_VDD`` and ``IR_DROP_VSS`` below) counts from these points, and the whole limit of 3% a rail belongs to the block (Anole-CXB specification, section Power grid). The drop in the chip's bumps and package adds to the block's figure, so the chip must share its own limit between the two.

Clocks
------

Both clocks come from one source and are timed together.

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - frequency
     - registers
   * - ``clk``
     - north edge, middle
     - 1.0 GHz
     - every table, pipeline, SRAM and the CSRs
   * - ``axi_clk``
     - north edge, east of ``clk``
     - 500 MHz, divided from the source of ``clk``
     - the AXI4-Lite slave and its reset synchronizer

A rising edge of ``axi_clk`` must coincide with every other rising edge of ``clk`` at the pins. Paths between the two clocks are timed with one core period and have no synchronizer (Anole-CXB specification, section Clocks, resets and modes). The chip must therefore deliver both pins from one tree with a small skew between them. The skew that the chip may add is bounded by the hold slack of the crossing paths at FF (``CROSSING_HOLD_SLACK_FF``).

The SRAM clock pins hang on the register tree, and the tree inside the block is built and balanced by the block's flow. A chain of ``BUFx4f_ASAP7_75t_L`` at the ``axi_clk`` root brings the mean register arrival of ``axi_clk`` to that of ``clk``. The chain is sized for the ``BUFx2_ASAP7_75t_L`` that the block's constraints put on every input, clock pins included. The ``clk`` pin drives a long wire down to its root buffer near the middle of the block (about 150 um in the clock-tree database), while ``axi_clk`` reaches its first buffer next to the pin, so the balance holds only for that driver. In the clock-tree database at SS, with placement parasitics, the mean arrivals of ``clk`` and ``axi_clk`` were 479.8 and 481.5 ps with ``BUFx2_ASAP7_75t_L`` on both pins, and 400.9 and 473.1 ps from an ideal edge.

- The chip must drive each clock pin with a ``BUFx2_ASAP7_75t_L`` placed at the pin, as the constraints assume, or else give ``axi_clk`` at its pin the lead that the release figures call for at each corner.
- ``make views`` prints the mean register arrival of each clock at each corner in both forms. ``CLK_INSERTION_SS`` and the other corners below are from an ideal edge, as in the timing model, and ``CLK_INSERTION_BUFX2_SS`` and the others are with the driver of the constraints.
- The timing model starts from an ideal edge at the clock pin, and the chip's timer adds only its driver's delay into the pin's load, not the slower edge along the wire inside. The chip's hold checks at the block's ports and across the two clocks are therefore judged by flat timing with the block's netlist and SPEF.

Target arrival at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean register arrival inside the block, not from the clock pin. The chip's registers that drive or take the block's ports should therefore see their clock edge together with the block's registers. The target is that ``clk`` reaches the block's pin earlier than those chip registers by the block's mean insertion delay with the pin's driver (``CLK_INSERTION_BUFX2_SS`` at SS with the driver of the constraints), and likewise for ``axi_clk``. The insertion delay changes from corner to corner, so the balance must hold at SS and at FF. When the timing model is read, the chip's timer sees this directly, because the model's setup and hold arcs include the insertion delay.

Port budgets and constraints
----------------------------

Every input is registered on entry and every output leaves a flop, so each budget covers one stage in each direction.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max (ps)
     - output delay, max (ps)
   * - ``chi_*``
     - ``clk``
     - 400
     - 400
   * - ``cxl_*``
     - ``clk``
     - 500
     - 500
   * - ``s_axi_*``
     - ``axi_clk``
     - 900
     - 900
   * - ``scan_in*``, ``scan_out*`` in ``func``
     - ``clk``
     - 100
     - 100
   * - ``scan_in*``, ``scan_out*`` in ``shift``
     - ``clk`` at 100 MHz
     - 2000
     - 2000

Every minimum delay is 0. Inputs are driven by ``BUFx2_ASAP7_75t_L`` and outputs see 5 fF. Inside the block each reset pin reaches the first stage of its synchronizer within one period of its clock (1,000 ps for ``rst_n``, 2,000 ps for ``axi_rst_n``), counted without clock latency. The chip's reset needs no timing against a clock edge.

The block's constraints are ``flow/constraints/anole_cxb_func.sdc`` and ``anole_cxb_shift.sdc``. They place each port budget at the register whose clock arrival is nearest the mean of its clock, which they find with the sign-off tool's ``at_mean_arrival`` on the built tree. They can therefore be read only where the block's netlist with its tree is loaded and ``/opt/signoff/sdc.tcl`` is installed. ``make views`` reads them on the routed block at SS and writes ``anole_cxb_func.sdc`` and ``anole_cxb_shift.sdc``, in which each port delay names that register's clock pin with ``-reference_pin``. We use them as follows:

- To time the block alone in the chip's tools, read the netlist, the SPEF of the corner and the written SDC of the mode. This repeats the block's sign-off, except that the reference register is the one chosen at SS for every corner.
- To time the chip with the block as a model, read the Liberty view of the corner and leave the block's SDC out. The chip's SDC defines ``clk`` and ``axi_clk`` at the chip's clock source with the same periods and uncertainty, and the chip's paths to the block's ports are timed against the model's arcs.
- To time the chip flat, read the block's netlist and SPEF into the chip (``read_spef -path``) and drop the block's port delays, since its ports become internal nets. The budgets above then become the split between the chip's path and the block's path.

In ``shift`` both clock pins carry the 100 MHz tester clock, ``scan_en`` and ``test_mode`` are 1, and both resets are held at 1. In ``func`` ``scan_en`` and ``test_mode`` are 0.

The kit's clock gate (``ICGx1_ASAP7_75t_L``) puts the condition ``(ENA) + (!ENA * SE)`` on its falling arc. With ``SE`` held at 1 in shift, OpenSTA then passes no clock edge through the gate and leaves the endpoints behind the gates unconstrained (32,619 of them in the clock-tree database). ``make views`` writes and reads the shift SDC with a copy of the cell view without that condition (``flow/views_liberty.tcl``), and a chip that times shift with the kit's view must make the same change.

Timing model
------------

The Liberty views are written by OpenSTA's ``write_timing_model`` from the routed block with extracted parasitics, one session a corner:

.. list-table::
   :header-rows: 1

   * - view
     - corner
     - cells
   * - ``anole_cxb_SS.lib``
     - SS, 0.63 V, 100 C
     - LVT and SLVT ``_SS`` Liberty of the kit
   * - ``anole_cxb_TT.lib``
     - TT, 0.7 V, 25 C
     - ``_TT``
   * - ``anole_cxb_FF.lib``
     - FF, 0.77 V, 0 C
     - ``_FF``

- The model is of the functional mode, with ``scan_en`` and ``test_mode`` at 0. The shift mode has no model. The tester's timing of the chains is judged on the netlist with ``anole_cxb_shift.sdc``.
- ``s_axi_*`` and ``axi_rst_n`` have their arcs on ``axi_clk``, and every other port on ``clk``. The one ``axi_clk`` scan chain (``scan_in[0]`` and ``scan_out[0]``) has its arcs on ``axi_clk`` as well. Unused flit fields, constant outputs (such as ``cxl_d2h_req_cqid[11:9]``), ``scan_en`` and ``test_mode`` have no arcs.
- The model is written without ``set_driving_cell``. With a driver on the clock port, ``write_timing_model`` adds that driver's delay to every arc, which the chip's own driver would then count twice.
- The model carries no derate. The chip applies its 5% on-chip variation to the block instance as to any cell.
- The kit has one set of extraction rules, so the SPEF is the same at every corner. The corners differ in their cells.

The SRAM macros (``fakeram7_64x256`` and ``fakeram7_256x32``) have only a typical Liberty view (0.7 V, 25 C), which the block's constraints use at every corner with a 10% derate on their delays. The SRAM clock pins load the register tree, so the insertion delays of every corner and the clock-to-output arcs of the model rest in part on that typical view. The SRAM paths themselves stay inside the block, since every port is registered, but the block's own slack on them is an estimate at SS and FF.

Resets
------

Each reset is active low, asserted asynchronously, and released through a two-stage synchronizer of its own clock inside the block. ``rst_n`` feeds five of them, the core's and one beside each CHI and CXL unit for the gating of its ports, so its wire reaches the west and east edges too. The chip needs no release aligned to a clock edge. The full rules are in the specification (section Clocks, resets and modes) and the interface specification (section Resets).

- ``rst_n`` resets the core. After its release the block clears the 256 words of the bias SRAM, which takes 256 cycles, and counts as in reset until then. No CHI link is activated, every CXL ready stays low and the AXI4-Lite port accepts nothing. ``STATUS`` bit 0 is set when the sweep is done.
- A quiet period of 2,048 cycles (``RESET_QUIET_CYCLES``) follows the sweep. The CHI links come up, CXL readies rise and host snoops are served, but no request leaves the request input queue, and every H2D response and data beat is dropped and counted in ``DROP_COUNT``. ``STATUS`` bit 2 is set during the quiet period.
- ``axi_rst_n`` resets only the AXI4-Lite port. An access in flight is abandoned without a response, and core traffic goes on.
- Either reset alone leaves the other domain running. In shift both are held at 1, and ``test_mode`` bypasses the synchronizers.

Duties of the neighbours
------------------------

The block relies on the mesh, the link layer and the host for the following. Each duty is stated at the ports in the interface specification.

The mesh:

- It activates each CHI link with the link activation handshake and grants at most 15 credits on any channel (section Link activation and credits).
- It keeps its requesters coherent with one another. A requester may send ReadShared or ReadUnique for a line only while no other requester holds the line or has such a request outstanding, unless that requester has already sent its WriteBackFull or Evict (section Translation).
- It returns one combined response on RXRSP for every snoop, from the node in ``SNP_TARGET`` (section Translation).
- Around a core reset it takes the inbound link as stopped when ``chi_rx_linkactiveack`` falls, forgets its granted credits when ``chi_tx_linkactivereq`` falls, and treats every transaction to the slice as lost (section Resets).

The link layer:

- It keeps each CXL channel's ``valid`` and fields until the transfer (section CXL.cache ports).
- It may deliver the two chunks of a line in either order and interleave lines, but at most four lines may have one chunk delivered and the other not (section Translation).
- Within 2,048 cycles after the block raises its CXL ready signals, it delivers every H2D message that it holds for requests sent before a core reset (section Resets).

The host:

- It sends each GO no later than its data, which the full data rate needs (section Translation).
- It sends no GO for a line while its snoop of that line is outstanding, has at most one snoop of a line outstanding, and takes the pulled data of a writeback before it completes a snoop to that line. A snoop is outstanding until its D2H response and data have been sent (section Lines that meet).
- It answers every request sent before a core reset within the quiet period, and expects no response to snoops in flight at the reset (section Resets).

Scan
----

The flow stitches 16 chains after placement. No chain mixes the two clocks, and the reset synchronizers stay out of the chains (Anole-CXB specification, section Test structures).

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``axi_clk``
     - 94
   * - 1 to 15
     - ``scan_in[1:15]``, ``scan_out[1:15]``
     - ``clk``
     - 1,545 or 1,546 each

- Shift runs at 100 MHz on both clock pins, with ``scan_en`` and ``test_mode`` at 1 and both resets at 1. A load of the longest chain takes 1,546 cycles, about 15.5 us.
- Every scan flop (``SDFHx1_ASAP7_75t_L``) passes its state on from ``QN``, so each stage inverts. A bit reaches ``scan_out`` inverted once for each flop of its chain.
- Each chain ends in a ``BUFx2_ASAP7_75t_L`` that drives its ``scan_out`` pin.
- The lengths are those of the placed design and follow the flop count of each clock.

Stack cut
---------

The seven-layer platform is not a separate kit. ``make setup`` derives it from the installed ASAP7 platform (``$FLOW_HOME/platforms/asap7``) into ``build/platform/``. It runs ``flow/setup``, which removes V7, M8, V8, M9, V9 and the pad layer from the technology LEF, the RC settings, the extraction rules and the KLayout layer map, and then ``flow/checks/stack_cut.py``, which fails unless the cut LEF has exactly the routing layers M1 to M7 and every other statement equal to the kit's. Nothing else changes, so the kit's DRC and LVS decks still apply. The chip can run the same step outside this repository:

.. code-block:: sh

   flow/setup --kit $FLOW_HOME/platforms/asap7 --out build/platform
   python3 flow/checks/stack_cut.py $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef \
       build/platform/asap7_tech_7m.lef

It writes ``asap7_tech_7m.lef``, ``setRC.tcl``, ``rcx_patterns.rules``, ``asap7_7m.lyt``, ``asap7_7m.lyp`` and the layer map ``asap7_7m.map``, with run-time copies of the cell LEF, GDS and Liberty files and of the SRAM LEF and Liberty.

The GDS is streamed with the layer map inside ``asap7_7m.lyt``. ``asap7_7m.map`` lists the same layers as a name and a GDS number each, which is not the form of a KLayout LEF/DEF map file. Given to the stream as its map file, it leaves every via cell empty, which the GDS check of ``make views`` reports.

The GDS holds no shape on the removed layers (GDS layers 75, 80, 85, 90 and 95), which ``make views`` checks. The kit has no layout for the SRAM macros, so their cells are empty in the GDS and their footprints are not covered by DRC or LVS of the block.

Open items
----------

The release run on run 37 fails (``signoff run --release``: ir, slack, clocks, electrical and goals), so no release is named. The figures below come from ``make views`` on the routed database of run 37 (RTL d64b60a, detailed route without the routed ECO, extracted parasitics) and from the whole ``signoff run`` on it, which does not pass. They will change with the next route. The SRAM delays in them rest on typical-only views, so the insertion delays and crossing slacks are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - ``clk`` mean register arrival from an ideal edge at the pin (ps)
     - 401.9
     - 309.4
     - 257.0
   * - ``axi_clk`` mean register arrival from an ideal edge at the pin (ps)
     - 472.0
     - 345.2
     - 271.0
   * - ``clk`` mean register arrival with ``BUFx2_ASAP7_75t_L`` at the pin (ps)
     - 459.9
     - 343.7
     - 279.6
   * - ``axi_clk`` mean register arrival with ``BUFx2_ASAP7_75t_L`` at the pin (ps)
     - 479.9
     - 350.8
     - 274.9
   * - worst hold slack from ``clk`` to ``axi_clk``, register to register (ps)
     - -9.0
     - -1.4
     - 3.8
   * - worst hold slack from ``axi_clk`` to ``clk``, register to register (ps)
     - 68.1
     - 39.4
     - 14.3

The net at the ``clk`` pin loads its driver far more than the one at ``axi_clk`` (58 ps against 8 ps of added delay at SS with ``BUFx2_ASAP7_75t_L``), so the two insertion delays differ by 70 ps at SS from an ideal edge and by 20 ps with the driver of the constraints, for which the flow balanced them. The crossing hold slack at FF (``CROSSING_HOLD_SLACK_FF``) is 3.8 ps, so the chip can add almost no skew between the two pins. The hold slack from ``clk`` to ``axi_clk`` at SS is negative in the model's constraints, which have no driving cell, and the block's own sign-off reads -13.3 ps on the same eight paths (``csr_ack_rdata`` into ``s_axi_r_data``).

The static IR drop that the sign-off tool computes with each SRAM at 5 mW and the workload's activity is 5.59% on VDD and 6.28% on VSS (``IR_DROP_VDD`` and ``IR_DROP_VSS``), against 3%, so the block's share of the chip's drop limit is not met.

The block is not signed off (``NOT_SIGNED_OFF``). The sign-off run on run 37 fails setup (-107.1 ps at SS in ``func``), hold (-13.3 ps at SS), slew and capacitance, clock port skew (58.8 ps against 50) and clock slew (104.6 ps at TT against 60), and IR drop. The README's targets table gives each with its run.
