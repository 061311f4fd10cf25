Run 13: first clock trees
=========================

The placement is run 12's, made again with the flow of commit 2a73a01 and with the same figures (clk -27.4 ps, TNS -1,279.5 ps, 201 failing). The new stage ``make cts`` (``flow/cts.tcl``) builds both trees on it with the tree builder's own balancing, BUFx12f at the root and BUFx4f to BUFx12f below, clock wires estimated on M5, and then repairs setup at SS and hold at FF in one session with both corners loaded.

Before that stage was written, trial sessions on the run 12 database measured the bare trees and tried four changes. Their figures are at SS with placement parasitics.

Bare trees
----------

- Almost every flop is behind one of the 670 clock gates of the RTL (median 16 registers a gate, a few pipeline stage gates with 250 to 315 registers over up to 300 um). The builder gives each gated net a subtree and balances the rest by 239 delay buffers, 11 of them in front of the ungated registers.
- Register clock arrival on clk is 426 to 570 ps (5% to 95%: 474 to 543 ps), while the gates' own clock pins see 260 to 390 ps.
- A gate's enable is therefore checked against a clock about 200 ps earlier than the one that launched it. Setup fell from -27.4 to -201.4 ps with 2,178 failing endpoints. The worst were the enables of the per-entry data gates (replay queue, window, context entries, snoop trackers), whose enable logic takes 800 to 850 ps.
- axi_clk, with a few dozen sinks, arrived about 400 ps before clk, and every crossing between the two failed hold by up to 341 ps.

Changes tried
-------------

- A chain of BUFx4f at the axi_clk root, sized from the mean arrivals, brings axi_clk to the clk tree: 21 buffers give 483.9 against 505.1 ps. The crossing hold misses went away. Kept.
- SRAM clock pins are taken off the net before the tree is built and put on the nearest ungated leaf of the register tree afterwards (5 to 53 um away), so no SRAM has a tree of its own. Kept.
- Scan chains ordered leaf by leaf of the tree after it is built (``flow/scan_reorder.tcl``). Each chain keeps its flops, between 220 and 345 leaves a chain. On the bare trees this cut the failing shift-input holds from 3,846 to 843. With the other changes, hold repair found 5,586 failing endpoints and inserted 7,312 buffers, where the same session without the new order found 15,020, inserted 19,411 and still missed by 108.8 ps. Kept.
- Every gate copied for each group of at most 32 registers within 50 um (1,047 copies). The register arrivals narrowed to 470 to 508 ps (5% to 95%), but the enable nets then reached every copy across the die and setup fell to -677.8 ps. Not kept. A variant that copied only the 64 gates whose enable had 250 ps of slack at placement (406 copies), run through the whole stage, ended at -150.9 ps with TNS -111.2 ns, 3,101 failing endpoints and 12,229 hold buffers, worse on every count than the stage without copies, so the script was dropped.

The stage
---------

::

    clock    corner  mean_arrival_ps
    clk      slow       479.8
    clk      fast       294.4
    axi_clk  slow       481.5
    axi_clk  fast       275.3

    clock      wns_ps    tns_ps  failing  endpoints
    clk        -144.9  -56793.0     1584      49663
    axi_clk     321.8       0.0        0        231

Hold meets at both corners after repair (worst +2.6 ps, with a 10 ps margin asked). Setup repair took 27 minutes and hold repair 20, at four threads.

.. list-table::
   :header-rows: 1

   * - figure
     - placed (run 12)
     - clock trees (run 13)
   * - clk WNS / TNS at SS
     - -27.4 ps / -1.3 ns
     - -144.9 ps / -56.8 ns
   * - failing endpoints
     - 201
     - 1,584 (157 gate enables)
   * - hold at FF
     - not timed
     - met, +2.6 ps
   * - clk mean arrival, SS / FF
     - ideal
     - 479.8 / 294.4 ps
   * - hold buffers
     - none
     - 7,312
   * - cells without taps / their area
     - 149,793 / 21,387 um2
     - 170,071 / 23,638 um2
   * - SLVT share of all cells
     - 6.7%
     - 7.0%

The classes left (worst slack, endpoints)::

    -144.9     4  gate  u_conflict_table.g_ctx_entry[].u_data_gate
    -124.3    31  flop  u_conflict_table.forward_data_q[]
    -121.2    36  flop  u_conflict_table.ctx_entry[]
    -121.0   128  flop  u_conflict_table.ctx_data[]
    -109.5    42  flop  u_req_pipe.replay_out_line[]
    -106.8   463  flop  u_conflict_table.entry_state[]
     -95.2     8  gate  u_conflict_table.g_row_queue[].g_entry[].u_data_gate

The worst path starts at ``u_resp_engine.install_entry[6]``, clocked at 582 ps, and ends at the enable of a context entry gate, clocked at 354 ps. Its 836 ps of logic would meet with the clock arriving together, so the miss is the gap between the gate and the registers behind it.

Next
----

The gate enables of the per-entry data gates must come from registers, a cycle ahead, or those gates must sit at the leaves with copies that their enables can reach. Either is a change of RTL or of the gate structure, and the RTL is not frozen yet. Routing waits for setup to be nearly met after the trees.

The ECO stage (``make eco``, gate cloning and pin swaps allowed, unchanged cells held) was started on this database and had not finished after 75 minutes at four threads when the session closed, so it has no result here.

Not run: routing, extraction, and the sign-off timing on this database. The figures above use placement parasitics.
