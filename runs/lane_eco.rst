Lane ECO stage: slews and hold on the extracted wires
====================================================

Why
---

On the second build machine the lane's flow placed the cells
differently from ``lane-route-7`` (the flow repeats at a fixed thread
count on one machine only), and its sign-off failed (``lane-signoff-8``,
on ``lane-release-2``)::

    electrical  slew at SS: 40 pins over 0.32 ns, worst 0.404 ns on u_regs/net1099
                (BUFx8 place1099 driving 71 AO22 B1 inputs)
    routing     1 Corner_Spacing on M4 at (52.497, 49.620)

The lane's route stage repairs slews 10% under the limit on the global
route's estimate. On that placement the extracted wires of one long
71-load net left the estimate behind by more than the margin. Setup
(+63 ps), hold (+7.9 ps in shift at FF) and IR (0.29%) passed.

Fix
---

The lane gained the same kind of ECO stage as the top (``make
eco-lane``, ``flow/scripts/eco.tcl`` with ``ECO_MODE=lane``), between
its route and its final database: the routed lane is extracted with
sign-off's rules at SS and FF, ``repair_design`` holds slews 20% under
the limit and ``repair_hold`` holds hold 5 ps over it, unchanged cells
keep their places, and the lane is routed again on the global route's
guides, with new guides for the nets that changed. The finish stage and
the views read ``6_3_eco``.

Result
------

Run ``lane-release-3`` (``make -j3 signoff release`` from a clean
checkout of 7075724 on the third build machine, 8 threads; its log is
``build/lta_lane/logs/6_3_eco.log``). The lane up to its route is the
same as ``lane-route-7`` and ``lane-release`` (23,141 cells, 3,568.0
um2, the same worst slacks), so this machine repeats the first one.

::

    Cells 23141 (area 3568.0 um2): flops and latches 3632, hold 1570, ...
    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0038] Inserted 6 buffers in 6 nets.
    [INFO RSZ-0033] No hold violations found.
    ECO: 6 cells added, 12 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 05:25:01, elapsed time = 00:43:46, ...
    worst slack max 68.42
    worst slack min 7.42
    Cells 23147 (area 3568.9 um2): ...

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane-signoff-7`` (no ECO stage)
     - ``lane-signoff-8`` (second machine, no ECO stage)
     - ``lane-signoff-9`` (ECO stage)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (electrical, routing)
     - SIGNOFF PASS (28 passed; ``record`` not applicable with ``--record``)
   * - setup at SS, func
     - +0.069 ns
     - +0.063 ns
     - +0.068 ns
   * - hold at FF, func / shift
     - +0.005 ns (worst of both modes)
     - +0.0088 / +0.0079 ns
     - +0.0083 / +0.0074 ns
   * - worst slew at SS
     - under 0.32 ns
     - 0.404 ns (40 pins over)
     - 0.2515 ns at u_regs/place1182/A
   * - router violations
     - 0
     - 1 (Corner_Spacing, M4)
     - 0
   * - cells, cell area
     - 23,141, 3,568.0 um2
     - 23,135, 3,567.3 um2
     - 23,147, 3,568.9 um2
   * - IR drop, power
     - 0.29%, 7.07 mW
     - 0.29%, 7.00 mW
     - 0.28%, 6.90 mW

``signoff run --release`` on the same databases (``lane-release-3-signoff``)
gives SIGNOFF PASS with 29 checks passed.

Cost: 44 minutes of detailed route at 8 threads, on every run of the
lane, for 6 buffers here. A route of only the changed nets was tried on
the second machine (``incr-route-1``): the router assigned tracks to
every net again, took as long and kept no wire, so the stage routes the
whole lane on its guides.
