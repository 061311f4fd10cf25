# Anole-CXB

Anole-CXB is one slice of the accelerator's CXL.cache bridge, built flat as the level `anole_cxb` on ASAP7 cut to seven metal layers (M1 to M7) at 1.0 GHz. Towards the device mesh it is the CHI home node for host-memory lines, and towards the CXL link layer it is the CXL.cache device agent. Four slices share the x16 port, interleaved on address bits 7:6, so one slice carries 32 GB/s each way. It holds a 512-entry four-way conflict table in eight 64x256 SRAMs, a 128-line data buffer, a bias table for 16 GB of device memory and an AXI4-Lite register port.

![placed anole_cxb](runs/layout_place.png)

The picture is the placed database of run 03 (macros dark, standard cells red).

**Status: not signed off.** The design has been taken through placement. Clock tree, routing, GDS and the whole sign-off run have not been done. The open items are listed in `signoff/pending` and `tb/pending`.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV 5% | 1.0 GHz, setup uncertainty 30 ps | FILL | run 03, placed |
| AXI4-Lite clock | 500 MHz | FILL | run 03, placed |
| hold at FF | 8 ps uncertainty | not run (no clock tree yet) | |
| standard cells | about 50,000 | FILL | run 03 |
| SLVT share of instances | at most 28% | FILL | run 03 |
| static IR drop per rail | at most 3% | not run | |
| metal above M7 in the GDS | none | not run (no GDS yet) | |
| request latency, CHI REQ to D2H request | at most 6 cycles | FILL | bench `workload` |
| snoop latency, H2D snoop to CHI SNP | at most 6 cycles | FILL | bench `workload` |
| requests and snoops accepted a cycle | 1.0 and 1.0 | FILL | bench `workload` |
| D2H and H2D data rate | 32 GB/s each | FILL | bench `workload` |
| reads alone, 1 us host round trip | 32 GB/s | FILL | bench `read_1us` |

Figures come from commit FILL. Run records are in `runs/`.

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
| `make ci` | the test command: `signoff run` on lock, design and bench, the flow through placement with its checks, `signoff run --early` on the placed database, the four-state reset check, and every own check on its bad input |
| `make place` | synthesis, floorplan and placement into `build/anole_cxb/` |
| `make model` | both Murphi models, with each fix in place and removed |
| `make signoff` | the whole `signoff run` |

`build/` is a scratch folder. Every stage is redone when the content of its inputs changes.
