Run 02: restructuring the RTL for 1.0 GHz
=========================================

Run 01 timed at -2662 ps with no wire load, with 7,708 violating endpoints. Each step below was synthesized in full with ``flow/synth.tcl`` (SS, LVT and SLVT) and timed in OpenSTA with the func constraints and no parasitics.

.. list-table::
   :header-rows: 1

   * - step
     - change
     - WNS clk (ps)
     - TNS clk (ps)
   * - run 01
     - first full RTL
     - -2662
     - -9,913,439
   * - v1
     - response-engine and data-buffer picks as trees, registered a cycle ahead, counter pulses registered, way preference from the last context read
     - -579
     - -1,898,890
   * - v2
     - RXRSP skid buffer with the slot owner read on arrival, Comp retire through a pending flop, tree picks in the pipes and the window
     - -534
     - -1,629,764
   * - v3
     - occupancy counts registered from next state, window compare and row compose as AND-OR, RXDAT skid with slot record read on arrival
     - -134
     - -156,153
   * - v4
     - population counts as trees with the late terms added last
     - +23
     - 0
   * - v5
     - context bank select from flops, free-slot count over two cycles
     - +70
     - 0
   * - v6
     - late increment of the counts as a mux of precomputed sums, replay fields registered with their index
     - +103
     - 0

``axi_clk`` ends at +652 ps. The worst endpoints left are the SRAM address pins::

    clk   103.5  u_bias_table.u_bias.u_macro/addr_in[*]
    clk   118.2  u_conflict_table.u_ctx0.u_macro/addr_in[*]
    clk   130.2  u_conflict_table.u_ctx1.u_macro/addr_in[*]
    clk   135.1  u_conflict_table.forward_data_q[*]

Request and snoop latency stay at 5 cycles. CompAck and snoop-response handling, copy-back data, Comp and entry retire each moved one cycle later inside the slice. Every entry stays in the table until it retires, so the same-line rules of the interface specification still hold. Two visible effects changed: a counter event in the cycle before a clear is lost, and the data buffer's reserve of 16 slots for GO_WritePull can be off by up to 4 slots because its count is taken over two cycles.

The target was +150 ps with no wires, to leave room for the layout. It was not reached, and run 03 shows that the layout costs far more than 150 ps.
