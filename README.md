# Anole-CXB

Anole-CXB is one slice of the accelerator's CXL.cache bridge, built flat as the level `anole_cxb` on ASAP7 cut to seven metal layers (M1 to M7) at 1.0 GHz. Towards the device mesh it is the CHI home node for host-memory lines, and towards the CXL link layer it is the CXL.cache device agent. Four slices share the x16 port, interleaved on address bits 7:6, so one slice carries 32 GB/s each way. It holds a 512-entry four-way conflict table in eight 64x256 SRAMs, a 128-line data buffer, a bias table for 16 GB of device memory and an AXI4-Lite register port.

![routed anole_cxb](runs/r43_route.png)

The picture is the routed database of run 43 on its die of 220.968 by 329.400 um, M1 to M7 with the grid's straps (an M7 pair every 5.12 um). The placement coloured by unit is in `runs/units_place.png`.

**Status: not signed off.** The RTL was frozen at commit 69d85ac with the outline of 220.968 by 329.400 um. Eleven changes followed, each with its reason from a run's report or a failing test (specification, section RTL freeze). The last six mend faults seen at the ports, each with a directed case that fails without it: a hold release and a new snoop took the last TXSNP output entry together (`held_snoop_release`), stray SnpResp and SnpRespData were taken as the answers of unsent snoops (`stray_snoop_answers`), a GO_WritePull was dropped when every slot was taken (review item R20, `pull_wait`; each entry now keeps its waiting pull's UQID), the drop and error counters lost events that came together (`errors_together`, `rst_core`), a CompAck that met the last CompData beat was lost (`early_compack`, `readonce_compack`), and a snoop tracker retired while the last beat of its SnpRespData waited in the RXDAT skid buffer and again when the beat was written, so that a later snoop on that entry lost its D2H response (`snoop_data_wait`).

Run 43 took this RTL (commit 2ab3918) from synthesis to GDS with the flow of main, which builds the final database from the detailed route, and no routed ECO (run 43 record): placed -61.5 ps, -72.5 ps after the trees, -65.6 ps at global route with no overflow (37.11%), detailed route clean after nine iterations in 88 minutes. `make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12` ran on it. Lock, design, size, structure, bench (16 of 16), coverage, mutants, gate simulation (24 of 24), equivalence, rtl, crossings, placement, grid, macros, DRC, LVS, parasitics, power (117.6 mW, an estimate on the SRAMs' stated power), static IR drop, corners, routing, sdc, constrained and exceptions pass. Setup misses by 107.8 ps at SS on 639 endpoints (TNS -12.2 ns, against -91.8 ps on 1,563 endpoints and -27.4 ns in run 42), hold by 3.5 ps at FF on one scan input, slew on 1,416 pins at SS, capacitance on 4 drivers (26.12 fF against 23.04), the clock port skew by 10.5 ps on 14 registers and the clock slew at TT on 128 pins. Each stands in `signoff/pending` with its figure and cause. The output port `cxl_d2h_rsp_valid` meets its budget, so its pending row was taken out after this run, and the run's verdict was SIGNOFF FAIL on that stale row alone; `signoff run --only slack,electrical` with the rows of run 43 then reads OPEN for both groups. Of our own checks scan shift, GDS layers, routed utilization, SLVT share, the four-state reset check, the views with their read-back and the flow checks pass, and the clock spread fails (134.5 ps over the `clk` registers at SS against 100).

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV 5% | 1.0 GHz, setup uncertainty 30 ps | -107.8 ps in `func` on the routed and extracted database (639 endpoints, TNS -12.2 ns), from -61.5 ps placed, -72.5 ps after the clock trees and -65.6 ps at global route. The routed ECO has not been run on it | run 43 |
| AXI4-Lite clock | 500 MHz | +484.2 ps in the final stage's report on extracted parasitics | run 43 |
| hold at FF, both modes | 8 ps uncertainty | -3.5 ps at FF in both modes on one scan input of the conflict table's row queue, met at SS and TT | run 43 |
| global route overflow | none | none on any layer, 37.11% of the tracks used | run 43 |
| routing DRC (router) | none | 0 violations after nine iterations of detailed route, 88 min at twelve threads | run 43 |
| standard cells | about 150,000, at most 300,000 | 161,031 after synthesis | run 43 |
| die area (goal) | at most 72,787 um2 | 72,787 um2 (220.968 by 329.400 um) | run 12 |
| SLVT share of instances | at most 28% | 6.9% in the routed netlist | run 43 |
| static IR drop per rail | at most 3% | 1.88% on VDD and 2.67% on VSS, met (estimate: SRAM power as stated) | run 43 |
| metal above M7 in the GDS | none | none (`flow/checks/gds_layers.py` on the routed GDS) | run 43 |
| DRC and LVS | no class beyond a stock block's | both pass on the routed GDS | run 43 |
| request latency, CHI REQ to D2H request | at most 6 cycles | 5 cycles | bench `workload` |
| snoop latency, H2D snoop to CHI SNP | at most 6 cycles | 5 cycles | bench `workload` |
| requests and snoops accepted a cycle | 1.0 and 1.0 | 0.687 and 1.000, requests missed | bench `workload` |
| D2H and H2D data rate | 32 GB/s each | 23.72 and 20.49 GB/s, missed | bench `workload` |
| reads alone, 1 us host round trip | 32 GB/s | 32.00 GB/s, met | bench `coherent` |

Main at 3c691d0 (the RTL of 2ab3918 with the case `snoop_data_wait`) gives the same bench figures, as does run 43's sign-off run, with lock, design, all 16 bench items, coverage and both mutant bars passing (`signoff run --only lock,design,bench,coverage,mutants`); the two survivors are those listed below. The bench figures first came from the frozen RTL's branch head (commit 1ea81e6, the same RTL as 69d85ac), run by `signoff run --only design,bench,mutants`. The coherent mix with CompAck, bounded by RXRSP, gives 0.643 requests and 0.702 snoops a cycle. Run records are in `runs/`.

## Open items

- Routing: the detailed route of run 43 ended clean after nine iterations in 88 minutes at twelve threads (27.6 GB), from 100,448 violations after the first. Its global route had no overflow, with 37.11% of the tracks used and M3 the busiest layer at 57.28%. The global route stage repairs slew, the worst setup endpoints and hold on its own parasitics; margins on slew, capacitance and fanout there were tried and dropped, because under the incremental global route that step did not end its first iteration in 16 to 26 minutes (run 41 record). `flow/checks/overflow.py` reads the usage table from before the repairs.
- Routed figures (run 43): slew and capacitance were repaired on global-route parasitics only, and on the routed database 1,416 pins are over the slew limit at SS (0.4686 ns against 0.32, on loads of the placement's buffer trees and the conflict table's snoop gather) and 4 drivers over their capacitance (worst 26.12 fF against 23.04, AOI21x1 gates). The output budgets are met, `cxl_d2h_rsp_valid` included, which missed by 44.6 ps in run 42. The clock port skew is 60.5 ps against 50 on 14 registers and 128 clock pins are over the 60 ps clock slew at TT (worst 98.2 ps), on long leaf nets of the gated subtrees. A trial split of those nets (`flow/clock_leaf_split.tcl`, not in the flow, at commit 9f940d5) took the SS pins over 60 ps from 172 to 143 on run 40's tree, and on run 43's tree at placement parasitics the TT pins over 60 ps only from 232 to 203, so it stays out. The routed ECO is the next step for slew, capacitance and hold.
- Routed ECO: `flow/route_eco.tcl`, `flow/route_eco_drt.tcl` and `make route-eco` were last run at commit 3c691d0, on run 42's routed database (run 43 record). With a 1% setup share they took setup from -112.0 to -86.7 ps and hold to +10 ps at both corners on the flow's own extraction, with 574 cells added, 54 resized and 1,259 nets to reroute, in 15 minutes. Its detailed route first stopped on DRT-1231 at a pin of an untouched net, and after the retry its first iteration ended with 35,981 violations in 23 minutes at eight threads (26.5 GB), so its route costs about as much as a new detailed route. It was stopped there, and the routed ECO stays outside the build until its route is confined to the nets it changes; it has not been run on run 43's database.
- Timing: -72.5 ps after the trees of run 43 on 752 endpoints, -107.8 ps routed on 639 endpoints, against the goal of -50 ps after the trees. The worst routed class is the conflict table's GO state read from `h2d_rsp_next_entry` into `go_state_q`, whose entry index reaches its 512-entry select through two placement buffers of 108 and 30 loads (389 ps on routed wires); then the entry states into `pull_write_entry` and the window's row gather into `row_tag_q`. Run 42's worst class, `rsp_bind_pull` into `pick_owner`, is not among the twenty worst endpoints of run 43's final stage. Tree methods tried on run 39's placement (runs 38 to 40) and their figures are in `signoff/pending`; `flow/useful_skew.tcl` (CTS_USEFUL_SKEW=1, unchanged since commit 00d46ba, tried in run 40) and `flow/early_tap.tcl` (as of commit 238615c, with no result yet) stay outside the flow and CI.
- Throughput: latency meets its bound, reads alone reach 32 GB/s and the workload takes one snoop a cycle, but requests reach 0.687 a cycle. Every request needs one write and one read of the two single-port context banks, which is their whole capacity at one request a cycle, and the one context read port serves the H2D data and the pulled slots in turn (runs 14 to 16).
- Review item R22: the window peaks at 8 entries under every traced load, because a window entry waits for the same row writes as its row queue entry. The depth stays 16, the least that the plan accepts, and entries 9 to 15 are never exercised.
- Mutants: two survive on 9c16a44, d64b60a, 5ea11d1 and 3c691d0, within the bar. The new one is the `!port_reset_in` term of the D2H output buffer's ready stuck at 1 (`rtl/cxb_cxl_tx.sv`). It acts only at the first clock edge after `rst_n` falls, one edge before the unit's registered reset clears the buffer, and changes only the D2H data fields, for one cycle and while their valid is low, so no test is written for it (Anole-CXB verification, section Mutants). The older one is `stage3_after_alloc_older` in the snoop pipe stuck at 0. No input can set that flop, because request stage 3 replays a request whose line is that of a snoop in snoop stage 1, so the guard repeats the request path's check (Anole-CXB verification, section Mutants). The respond candidate of entry 193, which the respond pick skipped while the work stage was busy, is caught by the directed case `comp_backlog`, in which a TXRSP credit every 250 cycles keeps Comps queued past the request deadline. Bit 13 of the window's gathered tag is caught by `window_tag`, which fills the window to its ninth entry with a line whose address bit 26 is set. That case reaches entry 9 with exactly nine entries valid, so a change of the row queue's timing can take it out of reach.
- Logic checks: on 9c16a44 (run 35) the sign-off tool's `rtl` check failed on ten registers of the RTL with no partner in the synthesized netlist, bit 5 of the window index, which was constant for a window of 16 entries and removed by synthesis. Commit 8cbd7dd sizes the index to the window depth, and `rtl` passes 7 of 7 on it (run 36) and on d64b60a (run 37), with 28 of about 75,000 compare points resting on random cycles.
- Clock spread: on run 43's routed database the `clk` registers' arrivals spread over 134.5 ps at SS and 76.3 ps at FF (run 42: 122.5 and 71.0 ps), against the 100 ps that `make check-skew` allows; the check reads placement-estimate wire parasitics. The clock gates spread over 159.3 ps at SS.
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
| `make route-eco` | the routed ECO on `5_2_route.odb`, outside the build: extracted reports of both modes, repair_design, setup repair on the worst 5% of the failing endpoints, hold repair in `func` and then in `shift`, legalization with the unchanged cells and Vt swaps locked, incremental global route (`5_3_eco_grt.odb`), detailed route at four threads with a retry on DRT-1231 and fill (`5_3_eco.odb`), and the extracted reports again. `ROUTE_ECO_SETUP=0` leaves setup repair out and `ROUTE_ECO_SETUP_SHARE` sets its share in percent. It was last run, to the first iteration of its detailed route, at commit 3c691d0 on run 42's database (run 43 record) |
| `make final`, `make gds` | the final database, DEF and netlists with extracted reports (`6_final.odb`, from `5_2_route.odb`, or from the routed ECO's `5_3_eco.odb` with `FINAL_SOURCE=build/anole_cxb/5_3_eco`), and the GDS streamed with the seven-layer map and the kit's cells (`6_final.gds`) |
| `make routed-checks` | scan shift, clock spread, GDS layers, utilization and SLVT share on the routed files, and `make routed-check-cases` on their bad inputs |
| `make model` | both Murphi models, with each fix in place and removed |
| `make views` | the hand-off views from `6_final.odb` (GDS, abstract LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of each mode), each read back once (Anole-CXB integration notes). Give it the same `FINAL_SOURCE` as `make final`, since the views depend on the final database through its stamp. On run 37's routed database `make -j 3 views VIEWS_THREADS=2 FINAL_SOURCE=build/anole_cxb/5_2_route` took about 25 minutes and every read-back passed |
| `make setup` | the seven-layer platform derived from the installed kit, with its check |
| `make signoff` | rebuilds every stage to the GDS, then runs the whole `signoff run`, `make routed-checks`, the four-state reset check, `make views` with its read-back and the flow checks on the legalized placement. The parts run side by side, each into its own log in `build/signoff/parts/`, and the target fails unless the command ends SIGNOFF PASS and every own check passes. `FINAL_SOURCE=build/anole_cxb/5_3_eco` signs off the routed ECO's database instead, and `SIGNOFF_FLAGS=--record` writes the run's record |

`build/` is a scratch folder. Every stage is redone when the content of its inputs changes. Everything after `make place` runs outside `make ci`.
