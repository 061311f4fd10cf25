Run 27: snoop gather, port reset copies and branch registers, through the clock trees
=====================================================================================

Run 24's two worst classes after the trees had causes that its reports show directly:

- The snoop lookup's way gather (``u_conflict_table.entry_state`` into ``u_snp_pipe.stage3_hit``, -170.6 ps). The RTL wrote it as a running OR over the 128 sets, and synthesis kept that as a chain of 13 AND4 and AND5 gates, since ABC saw no wire delay and the chain met its 1,000 ps target. Placed, the chain wove across the core and took 925 ps.
- The port gating from the core reset synchronizer, which sits by ``rst_n`` on the north edge, to the CXL ports on the east edge (-52.9 ps at ``cxl_d2h_rsp_valid``). The path crossed about 300 um.

At global route (run 25) a third cause came out: ``u_chi_tx.link_ack`` hung on a level-4 branch net of the tree, 100 um from its driver, with 255 ps of clock slew.

Changes
-------

- RTL (commits b789336 and 9463e3e): the gather is an OR in two levels with kept group outputs, each level a reduction of a vector, which synthesis builds as a balanced tree. Function unchanged.
- RTL (commit 50f90f5): four copies of the core synchronizer's second stage, one for the port gating of each CHI and CXL unit. This trial ran on this version. Synthesis merged the second stage into the first copy, and the sign-off tool's crossing check refuses a first stage that feeds more than one flop, so the design now gives each of the four units a two-stage synchronizer of its own for its port gating (commit 7c50d44, run 30). Both versions put one flop beside each unit's ports, so the timing of this run stands for both.
- Flow (commit e3c93d9): repair_design again after setup and hold repair, for the cloned clock gates' SE pins (488 ps in run 24).
- Flow (commit 9b38b32): after the tree is built, every register on a net that also drives buffers moves to the nearest leaf below that net, and SRAM clock pins take pure leaves only. Nine registers moved.

Results
-------

``make cts`` at four threads, beside a detailed route and an ECO route on the same machine::

    stage                                     run 24 (69d85ac)       run 27
    placed clk WNS / TNS                      -115.3 / -1.1 ns       -15.0 / -0.5 ns
    after the trees, clk WNS / TNS            -170.6 / -28.3 ns      -64.7 / -32.4 ns
    failing endpoints after the trees         1,285                  1,694
    axi_clk after the trees                   +422.9                 +441.8
    hold after repair (func, both corners)    -3.5                   +10.0 (margin met)
    shift hold at FF after its repair         -1.5                   +7.0
    setup repair at the trees                 70 min                 98 min (loaded machine)
    SLVT share after the trees                -                      7.0% of 176,461 cells

The snoop class is gone: at placement its worst endpoint has +15 ps, and after the trees it is not among the failing classes. The classes after the trees, from ``scripts/setup_classes.tcl`` (placement parasitics; its own reading of the constraints puts the worst at -83.1 ps)::

    class:    -83.1    208  flop cxl_d2h_data_data[]                  cxl_d2h_data_ready
    class:    -67.4     28  flop u_cxl_rx.u_rsp_skid.skid_data[]      cxl_h2d_rsp_valid
    class:    -66.3    270  flop u_cxl_tx.u_data_skid.skid_data[]     cxl_d2h_data_ready
    class:    -63.7    186  flop u_cxl_rx.data_head_data[]            cxl_h2d_data_valid
    class:    -53.3      1  flop u_data_buffer.wb_retire_valid        cxl_d2h_data_ready
    class:    -52.1      1  flop u_resp_engine.pick_owner[]           u_data_buffer.rsp_bind_slot[]

Every class worse than -52 ps now starts at a CXL handshake input and ends on a wide register that it enables. The worst path shows three physical causes: the input buffer lies far from its pin (82 ps on the pin's wire, 23 fF), the enable's last buffer drives 100 loads (77 ps, then 128 ps into the mux), and the data flops' clock arrives 76 ps before the mean arrival that the port budget counts from::

                            540.16  540.16   clock network delay (propagated)
                            500.00 1040.16 v input external delay
         1   23.35  107.92   82.38 1122.54 v cxl_d2h_data_ready (in)
       100   60.80   51.92   76.79 1327.44 v place17029/Y (BUFx12f_ASAP7_75t_SL)
         1    1.47   28.70  127.96 1455.40 v _194400_/Y (OA211x2_ASAP7_75t_SL)
                            464.49 1464.49   clock network delay (propagated)
                                  -64.66   slack (VIOLATED)

Hold repair now takes 2,873 buffers (144 in run 24) for a similar count of failing endpoints before repair (5,562 against 4,872) and a similar area (+1.9% against +1.5%), and it ends at the full 10 ps margin where run 24 stopped at -5.6 ps. The worst hold before repair is the CHI credit input ``u_chi_tx.u_rsp_channel.credit_in`` in both runs.

``make check-skew`` on this database (placement estimates) still fails the register spread at SS, though by less than run 22::

    clock    corner group          pins     min    mean     max  spread  p5-p95
    clk      SS     registers     23631   443.2   506.9   577.6   134.4    82.4
    clk      SS     clock_gates     724   311.1   441.9   506.9   195.8    99.3
    clk      SS     srams            11   428.0   518.3   568.2   140.2   121.6
    clk      FF     registers     23631   267.5   303.0   346.9    79.4    45.5
    FAIL skew: clk SS registers: spread 134.4 ps over 100 ps

Run 22 spread 146.6 ps at SS and 104.4 ps at FF.

Not run: global and detailed route, the sign-off run.
