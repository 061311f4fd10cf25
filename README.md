# Anole-CXB

Anole-CXB is one slice of the accelerator's CXL.cache bridge, built flat as the level `anole_cxb` on ASAP7 cut to seven metal layers (M1 to M7) at 1.0 GHz. Towards the device mesh it is the CHI home node for host-memory lines, and towards the CXL link layer it is the CXL.cache device agent. Four slices share the x16 port, interleaved on address bits 7:6, so one slice carries 32 GB/s each way. It holds a 512-entry four-way conflict table in eight 64x256 SRAMs, a 128-line data buffer, a bias table for 16 GB of device memory and an AXI4-Lite register port.

![placed anole_cxb](runs/layout_place.png)

The picture is the placed database of run 12 (macros dark, standard cells red): the tag block in the upper middle, the data block in the lower middle, the bias and context SRAMs in the north band, on a die of 220.968 by 329.400 um.

**Status: not signed off.** The design has been taken through placement and a first pass of clock tree synthesis, where setup is 145 ps short. Routing, GDS and the whole sign-off run have not been done. The open items are listed in `signoff/pending` and below.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV 5% | 1.0 GHz, setup uncertainty 30 ps | WNS -27.4 ps placed (TNS -1.3 ns, 201 endpoints), within the placement goal of -50 ps; -144.9 ps after the clock trees and repair (TNS -56.8 ns, 1,584 endpoints), placement parasitics; not routed | runs 12, 13 |
| AXI4-Lite clock | 500 MHz | met, WNS +396.2 ps placed | run 12 |
| hold at FF | 8 ps uncertainty | met after the clock trees, +2.6 ps with placement parasitics, 7,312 hold buffers | run 13 |
| standard cells | about 50,000 | 147,516 after synthesis, 159,669 placed | run 12 |
| SLVT share of instances | at most 28% | 6.7% placed | run 12 |
| static IR drop per rail | at most 3% | not run | |
| metal above M7 in the GDS | none | not run (no GDS yet), `make check-gds` | |
| request latency, CHI REQ to D2H request | at most 6 cycles | 5 cycles | bench `workload` |
| snoop latency, H2D snoop to CHI SNP | at most 6 cycles | 5 cycles | bench `workload` |
| requests and snoops accepted a cycle | 1.0 and 1.0 | 0.687 and 1.000, requests missed | bench `workload` |
| D2H and H2D data rate | 32 GB/s each | 23.72 and 20.49 GB/s, missed | bench `workload` |
| reads alone, 1 us host round trip | 32 GB/s | 32.00 GB/s, met | bench `read_1us` |

The rate figures come from commit b82646e and the other bench figures from commits 872e6fa, c3c9646 and a75db71, run by `signoff run --only lock,design,bench`, where lock, design and every bench run pass (15 of 15 items on b82646e). The mutants were last run on commit c3c9646. There, with the bench of commit a75db71, the mutants catch 27 of the 30 drawn over all modules (26 needed) and 20 of 20 in control logic (14 needed). The layout figures come from commit c3c9646 (run 12) and, after the clock trees, from commit 2a73a01 (run 13). Run records are in `runs/`.

## Open items

- Timing: the placed design is at -27.4 ps on `clk` (run 12), and -144.9 ps after the clock trees (run 13). Nearly every flop sits behind one of 670 clock gates, whose clock pins arrive about 200 ps before the registers behind them, so a gate enable made late in the cycle misses. The per-entry data gates of the context entries, replay queue, window and snoop trackers need their enables from registers a cycle ahead, or gate copies at the leaves, before the RTL is frozen and the design routed.
- Throughput: latency meets its bound, reads alone reach 32 GB/s and the workload takes one snoop a cycle, but requests reach 0.687 a cycle. Every request needs one write and one read of the two single-port context banks, which is their whole capacity at one request a cycle, and the one context read port serves the H2D data and the pulled slots in turn. H2D data is therefore taken in 0.64 of the cycles, reads live about 720 cycles, sets fill and requests replay (runs 14 to 16).
- Mutants: three of the 30 drawn over all modules survive, within the bar. Two sit in window entries 9 and 13, which no run loads, and one only delays a Comp, whose latency the interface leaves free.
- The window never loads entries 9 to 15, because a window entry waits for the same row writes as its row queue entry and the queues hold 4 rows a bank (review item R22). The window depth stays 16, the least that the plan accepts.
- A GO_WritePull that finds no free data-buffer slot while the 8-entry UQID queue is full is still dropped and counted (review item R20). A directed stimulus outside the bench reaches it (run 16), and the fault stays open.
- The cell count is about three times the plan's 50,000, mainly the entry state flops with their read ports, the 128 slot records of the data buffer, the snoop tracker and the inbound CHI queues (run 01).
- Clock spread: after the clock trees the `clk` registers' arrivals spread over 201 ps at SS and 122 ps at FF, against the 100 ps that `make check-skew` allows. The registers without a clock gate sit 17 to 18 cells below the port, and the earliest gated ones 9 to 10.
- Not yet done: routing, GDS, the whole `signoff run` and IR drop. The scan shift simulation passes on the clock-tree netlist, with all 16 chains (23,276 flops).

## Own checks

These cover what `signoff` does not measure. Each is run on a bad input by `make check-cases` and must fail there.

| check | command |
|---|---|
| four-state reset simulation in Icarus, no control output unknown after reset | `scripts/reset_x_check.py` |
| seven-layer stack cut of the technology LEF | `flow/checks/stack_cut.py` |
| SLVT share of instances | `flow/checks/slvt_share.py` |
| outline and utilization | `flow/checks/utilization.py` |
| macro grid and orientation, pin sides, routing layers, scan chains | `flow/checks/floorplan_rules.py` |
| placed constraints and supplies | `flow/checks/placed.py` |
| GDS layers: only the seven-layer map and the kit's cells (by `make views-check-cases`) | `flow/checks/gds_layers.py` |
| timing model arcs on the right clock (by `make views-check-cases`) | `flow/checks/model_clocks.py` |
| abstract and timing model read back with a small top, SDC read back on the netlist (by `make views-check-cases`) | `flow/views_check.tcl`, `flow/views_check_sdc.tcl` |

On the routed design `make routed-checks` runs four more, and `make routed-check-cases` runs each on its bad inputs. They read `6_final.odb`, `6_final.v` and `6_final.gds`, or the files named in `ROUTED_ODB`, `ROUTED_NETLIST` and `ROUTED_GDS`.

| check | command |
|---|---|
| scan shift through every chain in Verilator, length and polarity from the netlist | `flow/checks/scan_shift.py` |
| clock arrival and spread at registers, clock gates and SRAMs, SS and FF | `flow/checks/clock_skew.py` |
| no layer above M7 and no unnamed layer in the GDS | `flow/checks/gds_layers.py` |
| outline, utilization and SLVT share of the routed design | `utilization.py`, `slvt_share.py` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `anole_cxb` |
| `tb/` | self-checking testbench, SRAM models, four-state reset bench |
| `model/` | Python reference model, Murphi protocol models |
| `flow/` | Tcl flow by stage, constraints by mode, own flow checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, floorplan, integration notes, design review, model check, verification |
| `runs/` | run table and run records |
| `scripts/` | own checks that the sign-off tool does not make |
| `tests/cases/` | stimulus, expected traffic, model counterexamples and bad inputs for the own checks |

## Tools

The project needs the installed `signoff` command, which is its sign-off. Only SIGNOFF PASS is signed off. Besides it the flow uses Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` needs rumur (Debian package `rumur`) and a C compiler.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command. It runs `signoff run` on lock, design, bench and mutants, `make coverage`, the four-state reset check and its bad input, then synthesis, floorplan and global placement (`3_1_gpl.odb` and a legalized copy, `3_1_gpl_legal.odb`), the flow checks and `signoff run --early` on the legalized copy, and every flow check on its bad input. Setup repair, detailed placement and later stages are left out. Each part prints its wall time. On a clean clone with `SIGNOFF_CORES=4` the whole run took 75 minutes, of which the function checks took 14, global placement 18, the flow checks 9, `signoff run --early` 7 and the bad cases 16 |
| `make place` | synthesis, floorplan, global placement with scan chains and design repair (`3_1_gpl.odb`, also `make global-place`), then setup repair and detailed placement (`3_place.odb`), in `build/anole_cxb/`. `make flow-checks CHECKED=build/anole_cxb/3_place` holds the finished placement to the flow checks |
| `make coverage` | line and branch coverage of the RTL over every bench run (`signoff run --only coverage`), which must reach 90% of each. It reaches 99.4% of lines and 97.9% of branches, with one arm of the response engine's bank choice excluded because no input can reach it. What no run reaches is listed in `build/signoff/coverage/coverage/uncovered.txt` |
| `make cts` | clock trees, scan order by clock leaf, setup and hold repair at both corners (`4_cts.odb`, outside `make ci`) |
| `make eco` | timing repair on the clock-tree database with the unchanged cells held in place (`4_eco.odb`, outside `make ci`); its first run, on run 13's database, had not finished after 75 minutes, so its effect is not measured yet |
| `make routed-checks` | scan shift, clock spread, GDS layers, utilization and SLVT share on the routed files, and `make routed-check-cases` on their bad inputs (both outside `make ci`, about 13 and 20 minutes on the clock-tree files) |
| `make model` | both Murphi models, with each fix in place and removed |
| `make views` | the hand-off views from `6_final.odb` (GDS, abstract LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of each mode), each read back once (Anole-CXB integration notes) |
| `make setup` | the seven-layer platform derived from the installed kit, with its check |
| `make signoff` | the whole `signoff run` |

`build/` is a scratch folder. Every stage is redone when the content of its inputs changes.
