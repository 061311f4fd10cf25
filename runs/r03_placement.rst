Run 03: first placement of the restructured RTL
===============================================

The RTL of run 02 (commit 8e2f5b5) went through ``make place``: synthesis, the floorplan fixed from the first full synthesis, scan flops swapped in, 16 chains stitched, global placement, ``repair_design`` and detailed placement. The outline is 220.968 by 329.400 um, from 32,390 um2 of cells and macros at 46%.

::

    clock      wns_ps    tns_ps  failing  endpoints
    clk        -697.1 -3086591.8     7587      45369
    axi_clk     529.3       0.0        0        231

    Design area 33132 um^2 47% utilization.

.. list-table:: worst paths by class
   :header-rows: 1

   * - class
     - slack (ps)
     - path
   * - register to register
     - -697
     - ``hold_state_entry[2]`` to ``u_data_buffer.g_slot[45].state_q[0]``
   * - into an SRAM
     - -489
     - ``data_state_entry[2]`` to ``u_conflict_table.u_ctx0`` pins
   * - out of an SRAM
     - -16
     - ``u_conflict_table.u_tagq0`` to ``u_req_pipe.stage3_hit_retired``
   * - input ports
     - met
     -
   * - output ports
     - met
     -
   * - hold, ideal clocks
     - +11.7
     - ``s_axi_w_data[5]`` to ``bias_wdata[5]``

The layout costs about 800 ps against run 02, which met with no wires. Every failing path starts at one of the 512:1 reads of the entry state flops (``hold_state_entry``, ``data_state_entry``, ``go_state_entry``). The 2,048 state flops spread over the whole core, so each read is a mux tree across the die, and its result then fans out to the 128 slot records of the data buffer or to the context SRAM pins. The picks registered in run 02 do not help here, because the read itself is the long wire.

Two faults of the flow showed in the same run:

- Synthesis leaves one tie cell of each kind, and placement left it driving every constant pin of the die. The worst slew was 29 ns (``u_csr.window_used[5]``, the reset synchronizers' first stages). The next run splits the tie cells with ``repair_tie_fanout`` before global placement.
- The placement step ran ``repair_design`` only, so the slack above is before any sizing or buffering for timing. The next run adds a bounded ``repair_timing -setup`` after ``repair_design``.

The structural fix is in the RTL: each state read port is registered (index in one cycle, state out of a flop in the next), which moves every consumer of these reads one cycle later. That needs the same check against the same-line rules as run 02, and was not done in this session.
