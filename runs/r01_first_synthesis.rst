Run 01: first full-size synthesis and the window depth
======================================================

The first synthesis of the complete RTL (commit 91e28fc, before the timing changes of run 02) used ``flow/synth.tcl`` at the SS corner with LVT and SLVT cells. Each depth was synthesized from the same RTL with only the default of ``WINDOW_DEPTH`` changed.

.. list-table::
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - cells
     - logic cells (no buffers, ties)
     - cell area (um2)
     - flops
     - SLVT share
   * - 16
     - 132,265
     - 118,942
     - 16,537
     - 20,320
     - 17.5%
   * - 32
     - 143,896
     - 129,340
     - 17,981
     - 21,176
     - 16.7%
   * - 48
     - 156,724
     - 140,941
     - 19,471
     - 22,032
     - 19.3%

Every depth lies far above the planned 50,000 cells, so we set ``WINDOW_DEPTH`` to 16, the legal depth nearest to the plan. The excess is structural. Of the 20,320 flops at depth 16, the 512 x 4 entry state, the 128 data-buffer slot records (30 bits each), the 32 snoop tracker entries, the inbound CHI queues (8 DAT beats of 309 bits) and the CXL skid buffers hold most. Each state array has several random read ports, and synthesis builds each as a 512:1 multiplexer. The cell count stays below the sign-off size bar (1.5 times the specification's ceiling of 100,000), but the outline grows with it.

Timing at zero wire load was far from the period:

::

    wns max -2662.05
    tns max -9913439.00
    u_conflict_table.g_row_queue[0].g_entry[0].row_q[23]$_DFF_P_/D  947.24 3609.29 -2662.05 (VIOLATED)

The worst path starts at ``retire_entry`` and passes about 150 AOI21 and OAI21 stages of 45 ps each. It is a priority scan written as a loop with a "found" flag over the 512 pending bits of the response engine, which synthesis keeps as a ripple chain. The same shape sits in the data buffer's 128-slot picks (-830 ps) and in the free-entry picks of the window and the tracker. Run 02 rewrites these picks as trees and registers their results a cycle ahead.
