# Anole-CXB

Anole-CXB is one slice of the accelerator's CXL.cache bridge, built flat as the level `anole_cxb` on ASAP7 cut to seven metal layers (M1 to M7) at 1.0 GHz. Towards the device mesh it is the CHI home node for host-memory lines, and towards the CXL link layer it is the CXL.cache device agent. Four slices share the x16 port, interleaved on address bits 7:6, so one slice carries 32 GB/s each way. It holds a 512-entry four-way conflict table in eight 64x256 SRAMs, a 128-line data buffer, a bias table for 16 GB of device memory and an AXI4-Lite register port.

![routed anole_cxb](runs/r37_route.png)

The picture is the routed database of run 37 on its die of 220.968 by 329.400 um, M1 to M7 with the grid's straps. The placement coloured by unit is in `runs/units_place.png`.

**Status: not signed off.** The RTL was frozen at commit 69d85ac with the outline of 220.968 by 329.400 um. Five changes followed, each with its reason from a run's reports (specification, section RTL freeze), the last two the window index sized to the window depth (commit 8cbd7dd) and the context read forwarding's data pick moved a cycle later (commit d64b60a). The figures in the table below are those of run 37, the last routed database that went through the whole `signoff run` (flow of commit 8f2d4b4, no routed ECO): the detailed route was clean and 23 checks passed, among them DRC, LVS, routing, placement, grid, macros, parasitics, power, the gate simulation, the bench, mutants, coverage and every logic check; it failed setup (-107.1 ps at SS), hold (-13.3 ps at SS on eight crossings into `axi_clk`), slew and capacitance, clock port skew (58.8 ps against 50), clock slew at TT and static IR drop (5.59% on VDD and 6.28% on VSS against 3%). Each of these stands in `signoff/pending`; `signoff run --record` on it ended SIGNOFF OPEN and `signoff run --release` SIGNOFF FAIL, so no release 1.0 is named.

Run 37's build folder was lost with its machine, and the flow ran again from synthesis on the same RTL with the flow of commit 167d9d8 (runs 39 to 41): M7 straps every 5.12 um with bump pads over two or three straps, against IR drop; clock drivers of register clock pins sized after the trees, against clock slew; and repair margins at global route from run 37's routed misses (crossing hold, slew, capacitance and fanout). This placement reads -124.7 ps after the trees, against -86.4 ps in run 37, and the same tree without the driver step -165.8 ps (run 40). Run 41 took that tree through routing: no overflow (33.39%), detailed route clean in nine iterations (71 min). Its `signoff run` was stopped after the ir check, before its verdict: static IR drop now meets 3% (1.88% on VDD, 2.66% on VSS, an estimate on the SRAMs' stated power), capacitance meets its limit, and DRC, LVS, grid, power, gate simulation and every logic check pass; setup is -145.5 ps at SS (2,167 endpoints), hold -20.1 ps at SS on 4 endpoints, slew 0.566 ns on 1,550 pins, clock port skew 62.1 ps and clock slew 107.4 ps at TT (run 41 record). The table below still gives run 37's figures, and `runs/signoff.csv` is run 37's, until a whole `--record` run of the new flow ends.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV 5% | 1.0 GHz, setup uncertainty 30 ps | -107.1 ps in `func` on the routed and extracted database (1,372 endpoints, TNS -28.0 ns), from -22.9 ps placed, -86.4 ps after the clock trees and -95.4 ps at global route. The routed ECO has not been run on it | run 37 |
| AXI4-Lite clock | 500 MHz | +359.3 ps in the final stage's report on extracted parasitics | run 37 |
| hold at FF, both modes | 8 ps uncertainty | met at FF in both modes on the routed database; -13.3 ps at SS and -4.3 ps at TT on 8 crossing paths from `clk` into `s_axi_r_data` | run 37 |
| global route overflow | none | none on any layer, 32.35% of the tracks used | run 37 |
| routing DRC (router) | none | 0 violations after nine iterations of detailed route, 1 h 17 min at twelve threads | run 37 |
| standard cells | about 150,000, at most 300,000 | 148,886 after synthesis and 173,064 after the trees | run 37 |
| die area (goal) | at most 72,787 um2 | 72,787 um2 (220.968 by 329.400 um) | run 12 |
| SLVT share of instances | at most 28% | 7.2% after the trees | run 37 |
| static IR drop per rail | at most 3% | 1.88% on VDD and 2.66% on VSS, met (estimate: SRAM power as stated) | run 41 |
| metal above M7 in the GDS | none | none (`flow/checks/gds_layers.py` on the routed GDS) | run 37 |
| DRC and LVS | no class beyond a stock block's | both pass on the routed GDS | run 37 |
| request latency, CHI REQ to D2H request | at most 6 cycles | 5 cycles | bench `workload` |
| snoop latency, H2D snoop to CHI SNP | at most 6 cycles | 5 cycles | bench `workload` |
| requests and snoops accepted a cycle | 1.0 and 1.0 | 0.687 and 1.000, requests missed | bench `workload` |
| D2H and H2D data rate | 32 GB/s each | 23.72 and 20.49 GB/s, missed | bench `workload` |
| reads alone, 1 us host round trip | 32 GB/s | 32.00 GB/s, met | bench `coherent` |

Main at 5ea11d1, with the five port mends and their directed cases, gives the same bench figures, with lock, design, all 16 bench items, coverage and both mutant bars passing (`signoff run --only lock,design,bench,mutants,coverage`); the two survivors are those listed below. The bench figures first came from the frozen RTL's branch head (commit 1ea81e6, the same RTL as 69d85ac), run by `signoff run --only design,bench,mutants`. The coherent mix with CompAck, bounded by RXRSP, gives 0.643 requests and 0.702 snoops a cycle. Run records are in `runs/`.

## Open items

- Routing: the detailed route of run 37 ended clean after nine iterations in 1 h 17 min at twelve threads (25.7 GB), against about four hours at eight threads in run 21. Its global route had no overflow, with 32.35% of the tracks used and M3 the busiest layer at 52.97%. The global route stage repairs slew, the worst 5% of the setup endpoints and hold on its own parasitics before the detailed route. Its incremental global route prints no usage table, so `flow/checks/overflow.py` reads the table from before the repairs. Run 41, the first with the new grid, has no overflow either (33.39%, M3 53.12%, M7 9.01%); margins on slew, capacitance and fanout in the stage's repair_design were tried and dropped, because under the incremental global route that step did not end its first iteration in 16 to 26 minutes (run 41 record).
- Routed figures (run 37): slew and capacitance were repaired on global-route parasitics only, and on the routed database 1,569 pins are over the slew limit at SS (0.477 ns against 0.32 on high-fanout nets of the placement's buffer trees) and one driver over its capacitance. The clock port skew is 58.8 ps against 50 on 37 port registers of the CHI receive DAT queue, and 74 clock pins are over the 60 ps clock slew at TT. The static IR drop is 5.59% on VDD and 6.28% on VSS against 3%, spread over the core (20 to 30 mV in most 40 um tiles) rather than at one macro, so the grid between the M7 straps must be denser. The flow of commit 167d9d8 takes each on (runs 39 and 40): the M7 straps come every 5.12 um instead of 50 um, the global route stage repairs with margins taken from these misses, and the drivers of register clock pins are sized up after the trees. Sizing does not mend the clock slew, since the slow pins hang on nets that span up to 125 um, which a trial split of those nets (`flow/clock_leaf_split.tcl`, not yet in the flow) began to address. Run 41 is the first routed run of these changes.
- Routed ECO (run 26): on run 21's routed database `make route-eco` takes setup from -547.7 to -335.1 ps and hold from -43.4 ps at SS and -21.4 ps at FF to +10.0 ps or better in both modes before its detailed route, with 1,374 cells added, 1,439 resized and 5,563 nets rerouted. Its detailed route rips up the old wires window by window across the die, with the time and memory of a full route (22 GB at four threads), and was stopped at half its first iteration, so the extracted figures after the route are still to be measured.
- Timing after the trees: -86.4 ps on 1,669 endpoints (run 37) against the goal of -50 ps. Placement reaches -22.9 ps, and setup repair after the trees stopped after 1,700 moves. The worst paths at global route, in three classes of 70 to 95 ps (`alloc_write_state` into the CXL receive data head, the request pipe's replay outputs, and `d2h_data_ready` into the data buffer head), lose about 100 ps to the clock spread: the worst launches at 553.2 ps and captures at 451.4 ps. The trees, not the RTL, are the next fix. On run 39's placement the trees read -124.7 ps with the driver step and -165.8 ps without, the worst class from `u_chi_tx.link_ack` into `tx_dat_flit`; a useful-skew step that delays the gate groups with capture slack below their launch slack took 17 ns off TNS but not the worst path, and broke hold (-17.3 ps after repair), so it stays out (run 40). The forwarding class from `alloc_write_entry[0]` into `forward_data_q`, which led runs 34 to 36, is gone since commit d64b60a.
- Throughput: latency meets its bound, reads alone reach 32 GB/s and the workload takes one snoop a cycle, but requests reach 0.687 a cycle. Every request needs one write and one read of the two single-port context banks, which is their whole capacity at one request a cycle, and the one context read port serves the H2D data and the pulled slots in turn (runs 14 to 16).
- Review item R22: the window peaks at 8 entries under every traced load, because a window entry waits for the same row writes as its row queue entry. The depth stays 16, the least that the plan accepts, and entries 9 to 15 are never exercised.
- Mutants: two survive on 9c16a44, d64b60a and 5ea11d1, within the bar. The new one is the `!port_reset_in` term of the D2H output buffer's ready stuck at 1 (`rtl/cxb_cxl_tx.sv`). It acts only at the first clock edge after `rst_n` falls, one edge before the unit's registered reset clears the buffer, and changes only the D2H data fields, for one cycle and while their valid is low, so no test is written for it (Anole-CXB verification, section Mutants). The older one is `stage3_after_alloc_older` in the snoop pipe stuck at 0. No input can set that flop, because request stage 3 replays a request whose line is that of a snoop in snoop stage 1, so the guard repeats the request path's check (Anole-CXB verification, section Mutants). The respond candidate of entry 193, which the respond pick skipped while the work stage was busy, is caught by the directed case `comp_backlog`, in which a TXRSP credit every 250 cycles keeps Comps queued past the request deadline. Bit 13 of the window's gathered tag is caught by `window_tag`, which fills the window to its ninth entry with a line whose address bit 26 is set. That case reaches entry 9 with exactly nine entries valid, so a change of the row queue's timing can take it out of reach.
- Logic checks: on 9c16a44 (run 35) the sign-off tool's `rtl` check failed on ten registers of the RTL with no partner in the synthesized netlist, bit 5 of the window index, which was constant for a window of 16 entries and removed by synthesis. Commit 8cbd7dd sizes the index to the window depth, and `rtl` passes 7 of 7 on it (run 36) and on d64b60a (run 37), with 28 of about 75,000 compare points resting on random cycles.
- Clock spread: after the trees of run 37 the `clk` registers' arrivals spread over 112.4 ps at SS and 70.4 ps at FF (run 35: 122.2 and 76.1 ps, run 30: 124.6 and 92.0 ps), against the 100 ps that `make check-skew` allows. The clock gates spread over 207.2 ps at SS.
- The bench's runs took 48 s together in CI, over the 40 s that the sign-off tool asks, which slows its gate simulation and mutants.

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
| global route overflow by layer, from the router's final congestion report | `flow/checks/overflow.py` |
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
| `scripts/` | own checks that the sign-off tool does not make, and layout pictures |
| `tests/cases/` | stimulus, expected traffic, model counterexamples and bad inputs for the own checks |

## Tools

The project needs the installed `signoff` command, which is its sign-off. Only SIGNOFF PASS is signed off. Besides it the flow uses Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` needs rumur (Debian package `rumur`) and a C compiler.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command. It runs two lanes side by side. The function lane runs `signoff run` on lock, design, bench and mutants, `make coverage`, the four-state reset check and its bad input. The flow lane runs synthesis, floorplan and global placement (`3_1_gpl.odb` and a legalized copy, `3_1_gpl_legal.odb`), then the flow checks, `signoff run --early` on the legalized copy and every flow check on its bad input, these three side by side. Setup repair, detailed placement and later stages are left out. Each part prints its wall time. On a clean clone of commit c8a9721 (`SIGNOFF_CORES` 8, on a machine that also ran two flow runs) the whole run took 30 min 52 s: the function lane 14 min (bench and mutants 9 min 23 s, coverage 4 min), synthesis 7 min, global placement 17 min 31 s, and the flow checks, `signoff run --early` and the bad cases 5 min 40 s side by side. On a clean clone of commit 80f61ec (frozen RTL, `SIGNOFF_CORES` 4, beside a detailed route at eight threads) it passed in 41 min 22 s, with global placement at 27 min 22 s |
| `make place` | synthesis, floorplan, global placement with scan chains and design repair (`3_1_gpl.odb`, also `make global-place`), then setup repair and detailed placement (`3_place.odb`), in `build/anole_cxb/`. `make flow-checks CHECKED=build/anole_cxb/3_place` holds the finished placement to the flow checks |
| `make coverage` | line and branch coverage of the RTL over every bench run (`signoff run --only coverage`), which must reach 90% of each. It reaches 99.4% of lines and 97.9% of branches, with one arm of the response engine's bank choice excluded because no input can reach it. What no run reaches is listed in `build/signoff/coverage/coverage/uncovered.txt` |
| `make cts` | clock trees, scan order by clock leaf, setup and hold repair at both corners, then hold in `shift` at FF (`4_cts.odb`) |
| `make eco` | timing repair on the clock-tree database with the unchanged cells held in place, setup repair capped at 300 iterations (`4_eco.odb`). Unbounded, on run 13's database, it reached -120.6 ps and TNS -40.3 ns after 101 minutes of setup repair |
| `make route` | global route with its overflow check (`5_1_grt.odb`), detailed route at 12 threads and fill (`5_2_route.odb`). The router needs about 25 GB and must run alone on this machine |
| `make route-eco` | the routed ECO on `5_2_route.odb` at four threads: extracted reports of both modes, repair_design, setup repair on the worst 0.1% of the failing endpoints, hold repair in `func` and then in `shift`, legalization with the unchanged cells locked, incremental global route (`5_3_eco_grt.odb`), detailed route and fill (`5_3_eco.odb`), and the extracted reports again. `ROUTE_ECO_SETUP=0` leaves setup repair out and `ROUTE_ECO_SETUP_SHARE` sets its share in percent (run 26) |
| `make final`, `make gds` | the final database, DEF and netlists with extracted reports (`6_final.odb`, from `5_3_eco.odb`, or from `5_2_route.odb` with `FINAL_SOURCE=build/anole_cxb/5_2_route`), and the GDS streamed with the seven-layer map and the kit's cells (`6_final.gds`) |
| `make routed-checks` | scan shift, clock spread, GDS layers, utilization and SLVT share on the routed files, and `make routed-check-cases` on their bad inputs |
| `make model` | both Murphi models, with each fix in place and removed |
| `make views` | the hand-off views from `6_final.odb` (GDS, abstract LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of each mode), each read back once (Anole-CXB integration notes). Give it the same `FINAL_SOURCE` as `make final`, since the views depend on the final database through its stamp, and the default source is the routed ECO. On run 37's routed database `make -j 3 views VIEWS_THREADS=2 FINAL_SOURCE=build/anole_cxb/5_2_route` took about 25 minutes and every read-back passed |
| `make setup` | the seven-layer platform derived from the installed kit, with its check |
| `make signoff` | rebuilds every stage to the GDS, the routed ECO included, then runs the whole `signoff run`, `make routed-checks`, the four-state reset check, `make views` with its read-back and the flow checks on the legalized placement. The parts run side by side, each into its own log in `build/signoff/parts/`, and the target fails unless the command ends SIGNOFF PASS and every own check passes. `FINAL_SOURCE=build/anole_cxb/5_2_route` signs off the detailed route without the routed ECO, and `SIGNOFF_FLAGS=--record` writes the run's record |

`build/` is a scratch folder. Every stage is redone when the content of its inputs changes. Everything after `make place` runs outside `make ci`.
