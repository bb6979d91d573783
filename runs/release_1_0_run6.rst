Release 1.0, sixth run: make signoff from a clean checkout
=========================================================

Commit ``7e37a3c`` was checked out into a clean work tree, with
``build/`` linked to an empty folder, on the sixth build machine (15
cores), and built from the RTL with::

    make -j3 signoff release JOBS=6 SIGNOFF_ARGS=--record

It started at 17:41. Its design and flow files are those of ``0d96f6e``,
whose fifth run lost its top's sign-off runs to the machine's shutdown
(``runs/release_1_0_run5.rst``); the commits between them change only
the records. The runs are ``lane-release-6`` and ``top-release-6``
(flow), ``lane-signoff-12`` and ``top-signoff-10`` (sign-off,
``--record``), and ``lane-release-6-signoff`` and
``top-release-6-signoff`` (release bars). A CI run on a clean clone of
the same commit went beside the lane's route from 17:42 to 18:00.

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - synthesis of both levels
     - 17:41
     - 17:42
   * - lane: floorplan to the tree
     - 17:42
     - 17:47
   * - top: floorplan to placement, beside the lane
     - 17:42
     - 18:07
   * - lane: route (66 minutes, the first 18 beside CI)
     - 17:47
     - 18:53
   * - lane: ECO stage with its route, finish, views
     - 18:53
     - 19:56
   * - lane sign-off and release runs, beside the top's flow
     - 19:56
     - 20:41
   * - top: tree (on the lane's final views)
     - 19:56
     - 20:05
   * - top: route
     - 20:05
     - 
     - running at 20:55

Lane
----

The lane's ECO stage added 6 slew buffers and no hold buffer, and routed
the lane again on its guides with 0 violations. Both lane runs give
SIGNOFF PASS::

    SIGNOFF PASS lta_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record  (--record)
    SIGNOFF PASS lta_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          (--release)

.. list-table:: The lane against ``lane-signoff-11`` (fifth run) and ``lane-signoff-10`` (fourth run)
   :header-rows: 1

   * - figure
     - ``lane-signoff-11``
     - ``lane-signoff-10``
     - ``lane-signoff-12``
   * - setup at SS, func
     - +0.067948 ns
     - +0.068281 ns
     - +0.068281 ns
   * - hold at FF, func / shift
     - +0.008696 / +0.008257 ns
     - +0.008275 / +0.007423 ns
     - +0.008275 / +0.007423 ns
   * - static IR drop, worst rail
     - 0.283%
     - 0.283%
     - 0.283% (1.98 mV)
   * - placed cells, cell area
     - 23,140, 3,568.2 um2
     - 23,147, 3,568.9 um2
     - 23,147, 3,568.9 um2
   * - power (SRAM figures estimated)
     - 6.900 mW
     - 6.899 mW
     - 6.899 mW
   * - wire length
     - 141,566 um
     - 141,585 um
     - 141,585 um

This machine gives the lane of the first, third and fourth machines
(``lane-signoff-9`` and ``lane-signoff-10`` read the same figures),
where the fifth machine's differed by a few cells.

Top
---

The tree stage moved the same four leaf buffers as on ``cts-trial-1``
and the fifth run::

    Leaf clkbuf_4_7__f_column_clk\[0\] moved 27.3 um to the centre of its 8 loads
    Leaf clkbuf_4_0__f_trace_root_clk moved 35.6 um to the centre of its 17 loads
    Leaf clkbuf_4_1__f_trace_root_clk moved 27.7 um to the centre of its 11 loads
    Leaf clkbuf_4_5__f_trace_root_clk moved 21.3 um to the centre of its 13 loads
    Leaf buffers moved: 4

The ECO stage's sessions, from their logs::

    clock    4 balance pads removed, 43 cells added, 77 nets routed again;
             branch mid-ranges at SS 488.7 to 568.1 ps before, 526.3 to 549.0 ps after
    func     75 slew buffers in 54 nets, 226 hold buffers (301 cells added)
    shift    3 hold buffers; 700 nets changed in the three sessions, routed again (0 violations)
    fixfunc  branch mid-ranges at SS 516.0 to 568.4 ps on that route's wires, 538.6 to 559.8 ps after;
             44 slew buffers, 8 cells resized, 8 hold buffers (78 cells added)
    fix      2 hold buffers, 167 nets routed again on the guides (0 violations)
    vt       1 cell swapped to another flavour, every wire kept
    final    33,836 cells, 5,043.3 um2 of standard cells, hold buffers
             2.04% of that area (997 cells, 103.1 um2), SLVT 461 cells (1.4%)

These are the cell count and area of ``cts-trial-1`` (the same flow on
the fourth machine from ``top-route-5``'s placement), where the fifth
machine's top had 33,938 cells and 5,054.9 um2.

The layout picture ``doc/lta_top_final.png`` was drawn by ``make
picture`` from this top's final database.

At 23:30 the top's sign-off runs (``top-signoff-10``,
``top-release-6-signoff``) had started; the hand-off views and the own
checks of ``make signoff`` follow them.
