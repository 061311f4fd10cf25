Run 07: setup repair at placement, and a region for the state flops
===================================================================

Both trials start from the floorplan of run 06's final RTL (commit a11fb3c), which placed at -447.1 ps with ``repair_design`` alone.

Setup repair
------------

Run 05 had stopped a ``repair_timing -setup`` over 20% of the failing endpoints, because it had not finished its first pass in 15 minutes. We tried the form that repairs the worst endpoint in each pass (``-repair_tns 0``, gate cloning off, at most 200 passes) on the placed database of run 06, with 4 threads. It took 7 minutes. Most of the gain came from Vt swaps, which move many shared paths at once.

::

        Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
           0*  |       0 |       0 |        0 |      0 |     0 |    +0.0% | -447.113 |  -127001.6 |  -756752.2 |   6301
         200*  |       0 |     167 |       27 |      0 |    14 |    +0.0% | -242.608 |   -82911.6 |  -657324.9 |   6301
        final  |       0 |    1788 |       27 |      0 |    27 |    +0.0% | -215.084 |   -57527.7 |  -281931.0 |   5281
    [INFO RSZ-0051] Resized 1788 instances: 189 up, 0 up match, 0 down, 1599 VT

The flow now runs this repair after ``repair_design`` and before detailed placement (commit bed3b44). Its worst path after repair is still request stage 2, from ``req_state_set`` into ``stage3_hit_retired``.

Region for the state flops
--------------------------

Run 06 found that any path that reaches all 2,048 entry state flops costs about a full cycle, because the placer spreads them over the core. We tried to hold them together in a region in the macro-free band below the tag block, with the placer free to put other cells there too.

- A region of 50 by 40 um (x 85 to 135, y 140 to 180) stopped global placement with ``GPL-0307 RePlAce divergence detected``.
- A region of 60 by 52 um (x 80 to 140, y 130 to 182), with ``-max_phi_coef 1.03`` as the message suggests, placed. With the same setup repair it gave -365.4 ps and TNS -629,338 ps on 5,927 endpoints, against -215.1 ps and -281,931 ps without the region.

.. list-table::
   :header-rows: 1

   * - trial
     - clk WNS (ps)
     - clk TNS (ps)
     - failing
   * - run 06, ``repair_design`` only
     - -447.1
     - -756,752
     - 6,301
   * - with setup repair
     - -215.1
     - -281,931
     - 5,281
   * - state flops in a 60 by 52 um region, with setup repair
     - -365.4
     - -629,338
     - 5,927

The region made timing worse. The read and write logic of the state flops is not in the region, and the paths from it into the data buffer and the pull pick grew (``pull_slot`` to ``work_state_entry`` is the worst path with the region, at -365 ps). We keep no region. The databases of both trials were not kept, and their pictures were not drawn.
