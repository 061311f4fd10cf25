# Anole-CXB

Anole-CXB is one slice of the accelerator's CXL.cache bridge, built flat as the level `anole_cxb` on ASAP7 cut to seven metal layers (M1 to M7) at 1.0 GHz. Towards the device mesh it is the CHI home node for host-memory lines, and towards the CXL link layer it is the CXL.cache device agent. Four slices share the x16 port, interleaved on address bits 7:6, so one slice carries 32 GB/s each way. It holds a 512-entry four-way conflict table in eight 64x256 SRAMs, a 128-line data buffer, a bias table for 16 GB of device memory and an AXI4-Lite register port.

![placed anole_cxb](runs/layout_place.png)

The picture is the placed database of run 12 (macros dark, standard cells red): the tag block in the upper middle, the data block in the lower middle, the bias and context SRAMs in the north band, on a die of 220.968 by 329.400 um.

**Status: not signed off.** The design has been taken through placement and clock tree synthesis, where setup is 177 ps short (run 14). Routing, GDS and the whole sign-off run have not been done. The open items are listed in `signoff/pending` and below.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV 5% | 1.0 GHz, setup uncertainty 30 ps | WNS -27.4 ps placed (TNS -1.3 ns, 201 endpoints), within the placement goal of -50 ps; -176.9 ps after the clock trees and repair (TNS -12.9 ns, 555 endpoints), placement parasitics; not routed | runs 12, 14 |
| AXI4-Lite clock | 500 MHz | met, WNS +396.2 ps placed | run 12 |
| hold at FF | 8 ps uncertainty | -5.0 ps on 4 scan inputs after the clock trees and repair, placement parasitics, 11,037 hold buffers (run 13: met, +2.6 ps) | run 14 |
| standard cells | about 50,000 | 147,516 after synthesis, 159,669 placed | run 12 |
| SLVT share of instances | at most 28% | 6.7% placed | run 12 |
| static IR drop per rail | at most 3% | not run | |
| metal above M7 in the GDS | none | not run (no GDS yet) | |
| request latency, CHI REQ to D2H request | at most 6 cycles | 5 cycles | bench `workload` |
| snoop latency, H2D snoop to CHI SNP | at most 6 cycles | 5 cycles | bench `workload` |
| requests and snoops accepted a cycle | 1.0 and 1.0 | 0.607 and 0.725, missed | bench `workload` |
| D2H and H2D data rate | 32 GB/s each | 21.66 and 18.23 GB/s, missed | bench `workload` |
| reads alone, 1 us host round trip | 32 GB/s | 32.00 GB/s, met | bench `read_1us` |

The bench figures come from commits 872e6fa, c3c9646 and a75db71, run by `signoff run --only lock,design,bench`, where lock, design and every bench run pass (14 of 14 items). With the bench of commit a75db71 the mutants catch 27 of the 30 drawn over all modules (26 needed) and 20 of 20 in control logic (14 needed). The layout figures come from commit c3c9646 (run 12) and, after the clock trees, from commit c20d8f0 (run 14). Run records are in `runs/`.

## Open items

- Timing: the placed design is at -27.4 ps on `clk` (run 12). After the clock trees it is at -176.9 ps with 555 failing endpoints (run 14). The per-entry gates now take their enables from flops and no longer fail, but the worst classes start at `u_chi_tx.link_ack`, which the tree leaves on a leaf 130 ps later than the mean, and reach the H2D data gates and the context forward. Hold misses by 5.0 ps on four scan inputs, and the reset path to `cxl_d2h_data_valid` by 21.8 ps.
- Throughput: latency meets its bound and reads alone reach 32 GB/s, but the workload rates are below the specification's. The single RXRSP channel carries a CompAck for every read and a response for every snoop, so reads plus snoops cannot pass one a cycle (review item R21). Stage-1 admission still stalls on the replay reservation while the table is nearly full.
- Mutants: three of the 30 drawn over all modules survive, within the bar. Two sit in window entries 9 and 13, which no run loads, and one only delays a Comp, whose latency the interface leaves free.
- The window never loads entries 9 to 15: admission keeps at most 4 rows a bank in the row queue, so about 8 entries are ever valid (review item R22). Whether admission or the window depth should change is open.
- A GO_WritePull that finds no free data-buffer slot while the 8-entry UQID queue is full is still dropped and counted (review item R20). No run has reached that point.
- The cell count is about three times the plan's 50,000, mainly the entry state flops with their read ports, the 128 slot records of the data buffer, the snoop tracker and the inbound CHI queues (run 01).
- Not yet done: routing, GDS, the whole `signoff run`, IR drop, the scan shift simulation and the skew script.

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

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `anole_cxb` |
| `tb/` | self-checking testbench, SRAM models, four-state reset bench |
| `model/` | Python reference model, Murphi protocol models |
| `flow/` | Tcl flow by stage, constraints by mode, own flow checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, floorplan, design review, model check, verification |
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
| `make model` | both Murphi models, with each fix in place and removed |
| `make signoff` | the whole `signoff run` |

`build/` is a scratch folder. Every stage is redone when the content of its inputs changes.
