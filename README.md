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
| requests and snoops accepted a cycle | 1.0 and 1.0 | 0.607 and 0.725, missed | bench `workload` |
| D2H and H2D data rate | 32 GB/s each | 21.66 and 18.23 GB/s, missed | bench `workload` |
| reads alone, 1 us host round trip | 32 GB/s | 32.00 GB/s, met | bench `read_1us` |

The bench figures come from commits 872e6fa, c3c9646 and a75db71, run by `signoff run --only lock,design,bench`, where lock, design and every bench run pass (14 of 14 items). On the staged-write RTL (commit c20d8f0) with the bench of commit a1d1f65, lock, design and every bench run pass (16 of 16 items), and the mutants catch 28 of the 30 drawn over all modules (26 needed) and 20 of 20 in control logic (14 needed). The layout figures come from commit c3c9646 (run 12) and, after the clock trees, from commit 2a73a01 (run 13). Run records are in `runs/`.

## Open items

- Timing: the placed design is at -27.4 ps on `clk` (run 12), and -144.9 ps after the clock trees (run 13). Nearly every flop sits behind one of 670 clock gates, whose clock pins arrive about 200 ps before the registers behind them, so a gate enable made late in the cycle misses. The per-entry data gates of the context entries, replay queue, window and snoop trackers need their enables from registers a cycle ahead, or gate copies at the leaves, before the RTL is frozen and the design routed.
- Throughput: latency meets its bound and reads alone reach 32 GB/s, but the workload rates are below the specification's. The single RXRSP channel carries a CompAck for every read and a response for every snoop, so reads plus snoops cannot pass one a cycle (review item R21). Stage-1 admission still stalls on the replay reservation while the table is nearly full.
- Mutants: two of the 30 drawn over all modules survive, within the bar. One drops a snoop hold compare with the allocation two cycles back, for which no case at the ports was found, and one only delays a Comp, whose latency the interface leaves free.
- The window never loads entries 9 to 15: admission keeps at most 4 rows a bank in the row queue, so about 8 entries are ever valid (review item R22). Whether admission or the window depth should change is open.
- A GO_WritePull that finds no free data-buffer slot while the 8-entry UQID queue is full is still dropped and counted (review item R20). No run has reached that point.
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
| `make ci` | the test command: `signoff run` on lock, design, bench and mutants, the flow through placement with its checks, `signoff run --early` on the placed database, the four-state reset check, and every own check on its bad input |
| `make place` | synthesis, floorplan and placement into `build/anole_cxb/` |
| `make cts` | clock trees, scan order by clock leaf, setup and hold repair at both corners (`4_cts.odb`, outside `make ci`) |
| `make eco` | timing repair on the clock-tree database with the unchanged cells held in place (`4_eco.odb`, outside `make ci`); its first run, on run 13's database, had not finished after 75 minutes, so its effect is not measured yet |
| `make routed-checks` | scan shift, clock spread, GDS layers, utilization and SLVT share on the routed files, and `make routed-check-cases` on their bad inputs (both outside `make ci`, about 13 and 20 minutes on the clock-tree files) |
| `make model` | both Murphi models, with each fix in place and removed |
| `make views` | the hand-off views from `6_final.odb` (GDS, abstract LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of each mode), each read back once (Anole-CXB integration notes) |
| `make setup` | the seven-layer platform derived from the installed kit, with its check |
| `make signoff` | the whole `signoff run` |

`build/` is a scratch folder. Every stage is redone when the content of its inputs changes.
