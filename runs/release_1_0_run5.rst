Release 1.0, fifth run: make signoff from a clean checkout
=========================================================

Commit ``0d96f6e`` was checked out into a clean work tree, with
``build/`` linked to an empty folder, on the fifth build machine (15
cores), and built from the RTL with::

    make -j3 signoff release JOBS=6 SIGNOFF_ARGS=--record

It started at 10:03. The fourth run, of ``fa26b8e`` (whose flow is the
same: ``0d96f6e`` adds only ``runs/top_leaf_buffers.rst``), had given
SIGNOFF PASS on the lane under both bars (``lane-signoff-10``,
``lane-release-4-signoff``) and was stopped in the top's ECO stage by
the machine's shutdown, which also took its build; this run started
again from nothing. The runs are ``lane-release-5`` and
``top-release-5`` (flow), ``lane-signoff-11`` and ``top-signoff-9``
(sign-off, ``--record``), and ``lane-release-5-signoff`` and
``top-release-5-signoff`` (release bars).

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - synthesis of both levels
     - 10:03
     - 10:04
   * - lane: floorplan to the tree
     - 10:04
     - 10:09
   * - top: floorplan to placement, beside the lane
     - 10:04
     - 10:28
   * - lane: route (79 minutes, beside a CI run of 21 minutes)
     - 10:09
     - 11:33
   * - lane: ECO stage with its route, finish, views
     - 11:33
     - 12:44
   * - top: tree (on the lane's final views)
     - 12:44
     - 12:52
   * - top: route
     - 12:52
     - 13:52
   * - top ECO: clock, func, shift with its full route
     - 13:52
     - 14:56
   * - top ECO: fixfunc, fix with its route on the guides, flavour swap, finish
     - 14:56
     - 15:51
   * - top sign-off and release runs
     - 15:51
     - not ended at 17:05, when this record was last written

Lane
----

The lane's ECO stage added 5 slew buffers and routed the lane again on
its guides with 0 violations. Both lane runs give SIGNOFF PASS::

    SIGNOFF PASS lta_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record  (--record)
    SIGNOFF PASS lta_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          (--release)

.. list-table:: The lane against ``lane-signoff-9`` (third release run)
   :header-rows: 1

   * - figure
     - ``lane-signoff-9``
     - ``lane-signoff-11``
   * - setup at SS, func
     - +0.0683 ns
     - +0.0679 ns
   * - hold at FF, func / shift
     - +0.0083 / +0.0074 ns
     - +0.0087 / +0.0083 ns
   * - static IR drop, worst rail
     - 0.28%
     - 0.28% (1.98 mV)
   * - placed cells, cell area
     - 23,147, 3,568.9 um2
     - 23,140, 3,568.2 um2
   * - power (SRAM figures estimated)
     - 6.90 mW
     - 6.90 mW
   * - wire length
     - 141,585 um
     - 141,566 um

This machine's lane differs from the third run's by a few cells and
tenths of a picosecond, where the first and third machines had given
the same lane: runs repeat exactly on one machine at a fixed thread
count, not across machines.

Top
---

The tree stage moved the same four leaf buffers as on ``cts-trial-1``
(``runs/top_leaf_buffers.rst``)::

    Leaf clkbuf_4_7__f_column_clk\[0\] moved 27.3 um to the centre of its 8 loads
    Leaf clkbuf_4_0__f_trace_root_clk moved 35.6 um to the centre of its 17 loads
    Leaf clkbuf_4_1__f_trace_root_clk moved 27.7 um to the centre of its 11 loads
    Leaf clkbuf_4_5__f_trace_root_clk moved 21.3 um to the centre of its 13 loads
    Leaf buffers moved: 4

The ECO stage's sessions, from their logs::

    clock    2 balance pads removed; 41 cells added, 75 nets routed again
    func     316 cells added (slew, resize and hold), 723 nets routed again
    fixfunc  0 balance pads removed; 161 cells added, 332 nets routed again
    fix      routed again on the guides, 0 violations
    vt       1 cell swapped to another flavour, every wire kept
    final    33,938 cells, 5,054.9 um2 of standard cells, hold buffers
             2.17% of that area, SLVT 452 cells (1.3%)

``cts-trial-1``, the same flow on the fourth machine from
``top-route-5``'s placement, ended with 33,836 cells and 5,043.3 um2.

At 17:05 both top sign-off runs (``top-signoff-9``, ``top-release-5-signoff``)
were still running, past timing and IR, with no verdict; the hand-off
views and the own checks of ``make signoff`` had not started. Their
results are not recorded here, and the top's last verdict remains
``top-signoff-8`` (SIGNOFF OPEN).
