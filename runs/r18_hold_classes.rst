Run 18: hold at the clock trees, by class and in both modes
===========================================================

Run 13's clock-tree stage met hold at FF in the ``func`` mode only, and its log reported 7,312 inserted hold buffers. This record sorts the hold cells of that database by the path that each serves, checks hold in ``shift``, and tries two cures on the largest classes. Every figure below uses placement parasitics at the fast corner, with run 12's placement and the flow of commits 2b5586b to 641f8c5.

Hold cells by class
-------------------

The resizer's count is of insertion points, not cells: ``4_cts.odb`` of run 13 holds 13,734 BUFx2 cells named ``hold*``. ``scripts/hold_classes.tcl`` follows each chain of them to its first register, clock gate, SRAM or port, and walks back to the register, SRAM or port that launches the path.

.. list-table::
   :header-rows: 1

   * - class
     - hold cells, run 13
     - banded scan order
   * - into SRAM inputs
     - 5,802
     - 5,791
   * - shift inputs (Q to SI)
     - 3,462
     - 1,534
   * - between gated registers, directly or through logic
     - 2,665
     - 2,601
   * - from input ports
     - 1,576
     - 1,593
   * - gated to ungated registers and the reverse
     - 184
     - 172
   * - between ``clk`` and ``axi_clk``
     - 43
     - 39
   * - all
     - 13,734
     - 11,733

The largest class is the SRAM inputs. The fakeram views ask 50 ps of hold on every input at every corner, and the registers that drive them launch 20 to 30 ps after their clock at FF, so each input needs about two BUFx2 on its own. The second is the shift inputs, where a chain hop from one clock leaf to another sees the skew between them with no logic in between.

Shift mode
----------

``flow/hold_shift.tcl`` now runs after the tree stage, with the ``shift`` constraints alone at FF and 8 ps of uncertainty. The kit's ICG view passes no edge with SE held at 1, so it reads the copy of the view without that condition that the hand-off views use. Without it, 32,619 endpoints behind the gates went untimed and the worst hold slack read +10.8 ps. With it, run 13's database fails by 0.4 ps at one endpoint (``u_cxl_rx.u_rsp_skid.skid_data[23]``), and one buffer mends it (+3.1 ps).

Cures tried
-----------

- Hold repair with the kit's delay cells. The platform bars ``*xp*`` cells, which takes out HB1xp67 to HB4xp67 too. With the 13,734 hold cells removed from run 13's database, 5,751 endpoints failed (worst -150.1 ps), and repair with the delay cells freed met them at +10 ps with 6,252 HB4xp67 and 3 BUFx2, 638 um2 against 1,001 um2, with setup unchanged at -145.0 ps. Kept for the hold steps of the tree, shift and ECO stages.
- Scan chains ordered from late clock leaves to early ones, in bands of 4 ps at FF, nearest leaf first within a band. On run 13's database with its hold cells removed, shift inputs within 10 ps of a hold miss fell from 839 to 216. Run through the whole tree stage it took the hold cells from 13,734 to 11,733 and the shift class from 3,462 to 1,534, but setup came out at -148.4 ps, TNS -126.8 ns and 2,545 failing endpoints, against -144.9 ps, -56.8 ns and 1,584. The worst paths are the same, so the loss is spread thin, most likely from the longer scan hops that now load the functional outputs of the flops. Not kept: the chains are stitched leaf by leaf in nearest order again, as in run 13.

Not run
-------

The whole tree stage with the delay cells. Their figure above comes from a repair on run 13's database in a session of its own, not from ``make cts``. Hold after routing is not known yet: with global-route parasitics run 13's database already fails hold by 49.6 ps (run 17).
