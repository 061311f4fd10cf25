Run 43: the snoop tracker retire mend laid out
==============================================

The RTL of commit 2ab3918 retires a snoop tracker only with the written last beat of its SnpRespData (specification, section RTL freeze), which the directed case ``snoop_data_wait`` checks. The mend touches one term of the tracker retire, but synthesis maps the whole netlist afresh, so the block was laid out again from synthesis. The first pass stopped during its detailed route, when its machine was shut down; the run was then repeated from synthesis in an empty build folder with the same files and thread counts, and every figure below up to the detailed route's first iteration came out equal in both passes. The flow is that of run 42 for every stage that the run used (flow files of commit 1147110 for synthesis to detailed route and the final stage). A change to the clock-tree stage was tried first and taken out again (below).

Synthesis
---------

::

    standard cells                           161031
    flip-flops                               29722
    clock gates                              1229
    SLVT share of standard cells             12.5%
    standard-cell area (um2)                 21859.3

Against run 42 (161,473 cells, 21,893 um2) the netlist has 442 cells fewer, with the same flops and clock gates.

Placement
---------

::

    timing: clk wns -61.5 ps tns -1749.5 ps, 157 of 63093 endpoints failing

Placement reads -61.5 ps (run 42: -31.1 ps) on the known class of the snoop response UQID from ``ack_slot`` into the response engine's skid data.

Clock-tree stage, first attempt
-------------------------------

Routed wires load the placement's buffer trees far more than the placement estimate. On run 42's databases the worst load slew of ten such nets read 0.17 to 0.32 ns with placement parasitics and 0.34 to 0.55 ns on the routed extraction (for example ``net19014``, a BUFx10 driving 120 loads, 0.171 against 0.554 ns), and 1,928 pins on 194 nets of 16 to 137 loads were over the 0.32 ns limit at sign-off. The first attempt of this run therefore bounded fanout at 32 and kept a 30% slew and a 20% capacitance margin in the repair ahead of the clock-tree stage's timing repair (commit 2b8f7d6)::

    [INFO RSZ-0034] Found 1174 slew violations.
    [INFO RSZ-0035] Found 1107 fanout violations.
    [INFO RSZ-0038] Inserted 4440 buffers in 2206 nets.
    timing: clk wns -157.4 ps tns -157131.9 ps, 2942 of 63095 endpoints failing

Setup repair then started from -445.8 ps (run 42: -240.1 ps) and ended at -159.5 ps, and hold repair stopped after 75 buffers with 5,732 endpoints found and -23.2 ps left. The run was stopped there and the change taken out (commit d442bef); the clock-tree stage ran again with run 42's script on the same placement.

Clock trees
-----------

::

    timing: clk wns -72.5 ps tns -7572.3 ps, 752 of 63095 endpoints failing

Setup repair started from -204.5 ps on 3,858 endpoints and took 57 minutes. Hold repair left -6.1 ps at the fast corner (RSZ-0064), which the global route's hold repair then met. The worst class after the trees is the data buffer's ``free_write_slot`` into the response engine's RXRSP stage gate and skid data (-72.5 ps), then ``h2d_req_address`` into the request pipe's history gate (-66.9 ps).

Global route
------------

::

    Total          8950674       3321246           37.11%             0 /  0 /  0
    timing: func global route: setup slow -181.7 ps (2989, tns -78331.9), hold slow -1.3 ps (2, tns -2.4), hold fast -13.2 ps (39, tns -91.8)
    timing: func setup repair: setup slow -66.0 ps (652, tns -10495.3), hold slow -18.0 ps (7, tns -58.2), hold fast -21.6 ps (61, tns -222.8)
    timing: func hold repair: setup slow -65.2 ps (682, tns -10831.1), hold slow 10.8 ps (0, tns 0.0), hold fast 10.0 ps (0, tns 0.0)
    timing: clk wns -65.6 ps tns -8728.8 ps, 688 of 63095 endpoints failing

No layer overflows, with 37.11% of the tracks used (run 42: 35.98%) and M3 the busiest at 57.28%. The stage took 34 minutes (07:55 to 08:29). The worst class is the counter add of ``cxb_csr`` from ``count_step`` (-65.6 ps), then the replay output into the request pipe's window entry (-50.6 ps).

Routed ECO trial on run 42's database
-------------------------------------

While this run was placed, the routed ECO ran on a copy of run 42's routed database (``flow/route_eco.tcl`` of commit 74bffef with ``ROUTE_ECO_SETUP_SHARE=1``, the router's retry as in commit 3c691d0, at eight threads)::

    timing: func routed: setup slow -112.0 ps (2554, tns -57709.0), hold slow 3.1 ps (0, tns 0.0), hold fast -3.5 ps (2, tns -5.9)
    [INFO RSZ-0034] Found 249 slew violations.
    [INFO RSZ-0038] Inserted 296 buffers in 245 nets.
    timing: func setup repair: setup slow -86.7 ps (1504, tns -23835.4), hold slow -27.3 ps (8, tns -89.0), hold fast -10.5 ps (16, tns -55.5)
    timing: func hold repair: setup slow -86.7 ps (1506, tns -23836.1), hold slow 10.2 ps (0, tns 0.0), hold fast 10.0 ps (0, tns 0.0)
    route eco: 574 cells added, 54 resized, 0 removed
    route eco: 1259 nets to reroute

The repairs took 15 minutes. Counted as resized, the 1,654 Vt swaps of the setup repair had first sent 5,381 nets to the router; a swap keeps the outline and pins, so those cells are now locked with their wires (commit 74bffef). The router stopped at 20% of its first iteration with DRT-1231 on ``u_window.entry_line[483]/SI``, a pin of an untouched net whose neighbours had not moved, and the retry found no pin to clear, because the log still held the message in its buffer. The retry now reads the router's standard output (commit 3c691d0). Run that way, the first attempt stopped at the same pin after 14 minutes, the net lost its wire, and the second attempt went on. That first iteration ended after 23 minutes at eight threads with 35,981 violations (peak 26.5 GB), more than the full route of run 42 had after its second iteration (21,411), so the routed ECO's detailed route costs about as much as a new one. It was stopped there to leave the memory to this run's detailed route, and the routed ECO was not run on this run's database.

Detailed route
--------------

In the repeated pass the detailed route ran from 11:49 to 13:21 at the pinned twelve threads and ended clean after nine iterations in 88 minutes, at a peak of 27.6 GB::

    iteration      0       1       2      3     4    5    6    7    8
    violations 100448   22914   19508   1251   130   20    6    6    0
    minutes       23      26      22     12     3    1

The route is the same length as run 42's in time and memory (91 minutes, 27.6 GB, 99,041 violations after the first iteration), with 1,917,977 um of wire.

Final database
--------------

The final database, DEF, netlists, extraction and the GDS followed (``make build/anole_cxb/6_final.gds``, whose final stage now reads the detailed route's database by default), done at 13:29::

    timing: clk wns -115.8 ps tns -27189.5 ps, 1238 of 63095 endpoints failing
    timing: axi_clk wns 484.2 ps tns 0.0 ps, 0 of 231 endpoints failing

On extracted parasitics the worst class is the GO state of the conflict table read from ``h2d_rsp_next_entry`` into ``go_state_q`` (-115.8 ps), then the conflict table's entry states into ``pull_write_entry`` (-103.8 ps), the window's row gather from ``gather_set`` into ``row_tag_q`` (-101.1 ps, run 42: -106.9 ps), the GO write entry into the entry states (-88.3 ps) and the data buffer's ``send_slot`` into ``read_retire_q`` (-87.9 ps). Run 42's worst class, ``rsp_bind_pull`` into ``pick_owner`` (-112.0 ps there), is not among the twenty worst endpoints. Against run 42 the failing endpoints halve (1,238 against 2,493) and the total falls from -57.0 to -27.2 ns, while the worst path is 3.8 ps worse. The routed picture is ``runs/r43_route.png``.

.. list-table::
   :header-rows: 1

   * - stage
     - run 42 (RTL 5ea11d1)
     - run 43 (RTL 2ab3918)
   * - placed
     - -31.1 ps
     - -61.5 ps
   * - after the trees
     - -65.8 ps, TNS -12.1 ns
     - -72.5 ps, TNS -7.6 ns
   * - global route, after repair
     - -61.8 ps, TNS -30.3 ns
     - -65.6 ps, TNS -8.7 ns
   * - routed, final stage on extracted parasitics
     - -112.0 ps, TNS -57.0 ns
     - -115.8 ps, TNS -27.2 ns
   * - track usage at global route
     - 35.98%
     - 37.11%
   * - detailed route
     - 91 min, 0 after nine iterations
     - 88 min, 0 after nine iterations

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` ran on the final database from 13:40 to 15:06, the command and our own checks side by side, and wrote ``runs/signoff.csv``::

    SIGNOFF FAIL anole_cxb (not signed off): 24 passed; failed: slack; open: clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: FAILED: signoff-command routed-checks

Lock, design, size, structure, bench (16 of 16, the same figures as run 42's RTL), coverage, mutants (2 of 2, the two survivors of the README), gate simulation (24 of 24), equivalence, rtl, crossings, placement, grid, macros, DRC, LVS, parasitics, power (117.6 mW), static IR drop, corners, routing, sdc, constrained and exceptions pass. Static IR drop is 1.88% on VDD and 2.67% on VSS (run 42: 1.89% and 2.69%); power and drop are estimates on the SRAMs' stated power. The misses::

    fail setup/func/SS: -0.10784 ns (at least 0), h2d_rsp_next_entry[0]$_DFFE_PP_/QN to u_conflict_table.go_state_q[1]$_DFFE_PP_/D; 639 of 62511 endpoints miss, by 12.17 ns in all
    fail hold/func/FF: -0.00353 ns (at least 0), u_conflict_table.g_row_queue[0].g_entry[1].addr_q[1]$_DFF_P_/QN to u_conflict_table.g_row_queue[0].g_entry[2].row_q[124]$_DFF_P_/SI; 1 of 62509 endpoints miss, by 0.00353 ns in all
    fail pending/output_setup/*: nothing fails under the pending row anole_cxb:slack:output_setup/*: remove the row
    fail slew/func/SS: 1416 pins over; worst _155988_/B 0.4686 ns (at most 0.32), _240617_/A2 0.4562 ns (at most 0.32)
    fail capacitance/func/SS: 4 pins over; worst _195048_/Y 26.12 fF (at most 23.04), _194587_/Y 24.89 fF (at most 23.04)
    fail port_skew/func/SS/clk: 0.060549 ns (at most 0.05), h2d_req_uqid[6]$_DFFE_PP_/CLK at 0.3759, mean 0.4365; 14 of 2237 port registers over
    fail slew/func/TT: 98.159 ps (at most 60), u_req_pipe.g_replay[12].wait_kind_q[1]$_DFF_P_/CLK; 128 of 29722 pins over

Every miss but one fell under a pending row. The output budget of ``cxl_d2h_rsp_valid``, which missed by 44.6 ps in run 42, is met, so the row for it matched nothing and failed the slack group; that is the only reason the verdict is FAIL and not OPEN. The row was taken out and the other rows were given run 43's figures, and ``signoff run --only slack,electrical -j 6`` (14:36 to 15:00, its own output folder) then read::

    OPEN  electrical   1 of 13 items passed, 1510 s
    OPEN  slack        36 of 39 items passed, 1513 s

.. list-table::
   :header-rows: 1

   * - figure
     - run 42
     - run 43
   * - setup at SS
     - -91.8 ps, 1,563 endpoints, TNS -27.4 ns
     - -107.8 ps, 639 endpoints, TNS -12.2 ns
   * - hold at FF
     - -3.2 ps, 3 endpoints
     - -3.5 ps, 1 endpoint
   * - output budget
     - -44.6 ps on ``cxl_d2h_rsp_valid``
     - met
   * - slew at SS
     - 1,928 pins, 0.5415 ns
     - 1,416 pins, 0.4686 ns
   * - capacitance at SS
     - 1 driver, 23.28 fF
     - 4 drivers, 26.12 fF
   * - clock port skew
     - 53.6 ps, 1 register
     - 60.5 ps, 14 registers
   * - clock slew at TT
     - 118.8 ps, 62 pins
     - 98.2 ps, 128 pins
   * - static IR drop
     - 1.89% / 2.69%
     - 1.88% / 2.67%

The worst setup path starts at ``h2d_rsp_next_entry[0]``, clocked at 450 ps behind the gate of the H2D response skid head, and reaches the conflict table's GO state through two placement buffers of 108 and 30 loads that take 175 and 214 ps on routed wires, then a 512-entry select of eleven gates; its capture register is clocked at 425 ps.

Our own checks: scan shift through all 16 chains (29,710 flops), GDS layers (none above M7), utilization, the SLVT share (6.9% of 421,640 cells), the four-state reset check, the views with every read-back (SS, TT and FF, both SDC files) and the flow checks on the legalized placement pass. The clock spread fails at 134.5 ps over the ``clk`` registers at SS (76.3 ps at FF) against 100 ps, read with placement-estimate wire parasitics (run 42: 122.5 and 71.0 ps).
