Run 26: routed ECO on run 21's database
=======================================

Run 21 routed the RTL of commit c8a9721 without setup repair, and its sign-off run failed slack and electrical: setup -536.0 ps at SS, hold -43.1 ps at SS and -21.6 ps at FF, 5,273 slew pins on the scan hops and two capacitance pins. This run proves ``make route-eco`` (flow of commit c020945) on that routed and filled database, copied into a build folder of its own. The stage's recipes were run by hand in the order that ``flow/flow.mk`` gives, because the earlier stages of this checkout have no stamps. Every session ran at the pinned four threads, beside a detailed route at eight threads and a clock-tree run on the same machine.

Steps
-----

The stage runs four sessions:

- ``flow/route_eco_report.tcl`` extracts ``5_2_route.odb`` with the platform's rules, writes ``5_2_route.spef``, reads it back for the slow and the fast corner, and reports setup and hold at SS and FF with slew, capacitance and fanout, in ``func`` and then in ``shift``.
- ``flow/route_eco.tcl`` reads the same SPEF for both corners, removes the fill and starts the incremental global route. It then runs repair_design, setup repair on the worst 0.1% of the failing endpoints with at most 10 passes each, hold repair in ``func`` with the 10 ps margin and the kit's delay cells, and hold repair in ``shift`` without margin. The unchanged cells are locked for detailed placement, every net whose pins are new, gone, resized or moved loses its wire, and the incremental global route ends (``5_3_eco_grt.odb``).
- ``flow/route_eco_drt.tcl`` routes in detail, fills the rows again and writes ``5_3_eco.odb`` and ``5_3_eco.v``. On DRT-1231 it would destroy the wires of the nets named and route again, at most twice.
- ``flow/route_eco_report.tcl`` reports ``5_3_eco.odb`` as it did the routed database.

Setup repair
------------

The first attempt capped setup repair at 150 iterations and was stopped after 15 minutes without a progress line. The second capped it at 20. It gained 166 ps in its first 10 iterations and aborted the session once it reached the cap::

          10* |       0 |       8 |        0 |      0 |     1 |    +0.0% | -384.315 |  -334956.0 |  -989032.2 |   6661 | u_snp_pipe.stage3_hit_entry\[1\]$_DFF_P_/D
          20* |       0 |      17 |        0 |      0 |     2 |    +0.0% | -381.551 |  -327002.5 |  -988893.7 |   6661 | h2d_data_next_entry\[8\]$_DFFE_PP_/D
    /usr/include/c++/14/bits/stl_stack.h:232: ... Assertion '!this->empty()' failed.
     6# odb::dbDatabase::commitEco(odb::dbBlock*) in /usr/local/bin/openroad.bin
     7# rsz::Resizer::journalEnd() in /usr/local/bin/openroad.bin

This build of OpenROAD ends the resizer's journal twice when ``-max_iterations`` is reached. The stage therefore bounds the repair by the share of the failing endpoints (``-repair_tns 0.1``, the worst 6 of 6,661) and by 10 passes for each, and it skips the last sweep over every endpoint. Set so, the repair took 3 min 13 s, swapped 1,430 cells to SLVT and sized up 17::

        final |       0 |    1447 |        0 |      0 |     9 |    +0.0% | -335.052 |  -162591.4 |  -710760.8 |   6573 | u_resp_engine.pick_entry\[2\]$_DFFE_PP_/D
    [INFO RSZ-0051] Resized 1447 instances: 17 up, 0 up match, 0 down, 1430 VT

Slew, capacitance and hold
--------------------------

repair_design found 386 slew and 2 capacitance violations where the timer counted 6,334 pins at SS, because the timer counts pins and the resizer nets, and a slow net fails at each of its loads. It warned EST-0027 (no estimated parasitics), since the SPEF stands in for an estimate, and inserted 527 buffers in 384 nets and resized 8 cells. Hold repair in ``func`` inserted 695 delay cells and buffers. Shift hold was then +9.1 ps at FF, so its repair found nothing to do.

The shift constraints are read over the functional ones in the same session. A session that read only the shift constraints on the same SPEF gave the same figures to the tenth of a picosecond (setup +7191.2 ps, hold -43.4 ps at SS and -21.4 ps at FF, 131 endpoints).

Results
-------

Before is the extracted routed database. After repair is the state of ``5_3_eco_grt.odb`` in the repair session, with the routed SPEF on the unchanged nets and no wire parasitics on the 5,563 nets that wait for the router, so its figures are optimistic and its slew and capacitance were not counted.

.. list-table::
   :header-rows: 1

   * - figure
     - before (extracted)
     - after repair, before detailed route
     - after detailed route (extracted)
   * - setup at SS, func
     - -547.7 ps, TNS -1,016.1 ns, 6,809 endpoints
     - -335.1 ps, TNS -737.2 ns, 6,600 endpoints
     - not measured
   * - hold at SS, func
     - -43.4 ps, 4 endpoints
     - +10.2 ps
     - not measured
   * - hold at FF, func
     - -21.4 ps, 131 endpoints
     - +10.0 ps
     - not measured
   * - hold at SS and FF, shift
     - -43.4 ps and -21.4 ps, 4 and 131 endpoints
     - +10.2 ps and +9.1 ps
     - not measured
   * - slew pins over, SS and FF
     - 6,334 and 3,931
     - not counted (386 nets repaired)
     - not measured
   * - capacitance pins over, SS and FF
     - 2 and 2
     - not counted (2 repaired)
     - not measured
   * - cells added, resized, removed
     -
     - 1,374, 1,439, 0
     -
   * - nets rerouted
     -
     - 5,563
     -
   * - router violations
     - 0
     -
     - not ended

The sign-off run of run 21 read setup -536.0 ps, hold -43.1 ps at SS and -21.6 ps at FF with 125 endpoints, and 5,273 slew pins, so the slack in the stage's own report of the routed database is within 12 ps of sign-off's.

Wall time and peak memory of each step, at four threads on the shared machine:

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - peak memory
   * - report of 5_2_route: extraction, SPEF written and read for both corners
     - 6 min 40 s
     - not recorded (4.9 GB seen during the next step)
   * - report of 5_2_route: func constraints and reports
     - 8 min 15 s
     - not recorded
   * - report of 5_2_route: shift constraints and reports
     - 5 min 31 s
     - not recorded
   * - repair: database, SPEF for both corners, func constraints
     - 9 min 58 s
     - 4.5 GB
   * - repair: fill removed, incremental global route started
     - 35 s
     - 6.3 GB
   * - repair_design
     - 2 min 2 s
     - 6.4 GB
   * - setup repair
     - 3 min 13 s
     - 6.5 GB
   * - hold repair, func
     - 3 min 44 s
     - 6.5 GB
   * - shift constraints and shift hold repair
     - 6 min 12 s
     - 6.5 GB
   * - legalization and wires of changed nets destroyed
     - 23 s
     - 7.4 GB
   * - incremental global route and 5_3_eco_grt.odb
     - 11 s
     - 7.5 GB
   * - detailed route: pin access
     - 37 min 13 s
     - 2.1 GB
   * - detailed route: track assignment
     - 1 min 39 s
     - 5.6 GB
   * - detailed route: iteration 0
     - not ended: 50% after 49 min 2 s
     - 22.9 GB at 50%

The incremental global route wrote no congestion report. The constraints take most of a report session, because each budget in them measures the clock arrival at every register (``at_mean_arrival``).

What failed or was not run
--------------------------

- The detailed route was stopped at half of its first iteration, when its session ended. While it ran beside run 25's detailed route at eight threads, the two routes together needed more than the machine's 48 GB, and the kernel stopped run 25's router (out of memory, 25 GB at its second iteration). This route had started once 18 GB were free, before the other route reached its peak. Two detailed routes of this design must not run side by side on this machine. Its first iteration reported::

      Completing 10% with 0 violations.
      elapsed time = 00:10:41, memory = 12028.73 (MB).
      Completing 20% with 0 violations.
      elapsed time = 00:21:16, memory = 19613.60 (MB).
      Completing 30% with 10521 violations.
      elapsed time = 00:30:11, memory = 22018.79 (MB).
      Completing 40% with 10521 violations.
      elapsed time = 00:41:56, memory = 21811.25 (MB).
      Completing 50% with 16512 violations.
      elapsed time = 00:49:02, memory = 22899.67 (MB).

  The router works through the whole die in its first iteration, whatever the size of the change, so the iteration takes about 100 minutes at four threads and the memory of a full route, and it counted 16,512 violations at 50% against none at 20%. Where they lie was not read, since the stage wrote its markers only at the end of the route; ``flow/route_eco_drt.tcl`` now writes them after every iteration. The stage thus costs about as much as a full detailed route on this design, not the 15 minutes that a small ECO took on a smaller block, and it needs about 23 GB.
- The report of ``5_3_eco.odb`` (extracted setup, hold, slew and capacitance after the route) waits for the route, so every after-route figure above is not measured. DRT-1231 did not occur in the part of the route that ran.
- ``make final``, the GDS and ``signoff run`` were not run on the ECO's database.
- The stage's recipes were run by hand, in the make order, because the copied routed database has no stamps of the earlier stages.
