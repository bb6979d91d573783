Release 1.0, sixth run: make signoff from a clean checkout
==========================================================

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
     - 21:18
   * - top ECO: clock, func, shift with its full route
     - 21:18
     - 22:11
   * - top ECO: fixfunc, fix with its route on the guides, flavour swap, finish
     - 22:11
     - 23:16
   * - top release run (``--release``)
     - 23:16
     - 01:14
   * - top sign-off run (``--record``)
     - 23:16
     - 01:21
   * - own checks, by hand on the final databases (see below)
     - 23:44
     - 01:08, then stopped at ``idle-power``
   * - ``make signoff``'s hand-off views and own checks
     - 01:21
     - stopped with the session, in the top's views
   * - next day: ``make handoff`` in the same work tree
     - 01:44
     - 01:48
   * - next day: the own checks not yet run
     - 01:44
     - 02:15
   * - next day: ``make handoff-compare``
     - 01:52
     - 02:02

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

The flow's report finds hold buffers by the name ``hold*`` at the top of
the hierarchy only, so its 2.04% leaves out those placed inside modules.
``make check-hold-top`` counts 1,438 hold cells and 2.91% (``own-checks-6``),
the figure of the targets table.

These are the cell count and area of ``cts-trial-1`` (the same flow on
the fourth machine from ``top-route-5``'s placement), where the fifth
machine's top had 33,938 cells and 5,054.9 um2.

The layout picture ``doc/lta_top_final.png`` was drawn by ``make
picture`` from this top's final database.

Verdicts
--------

The top's runs ended at 01:14 (release bars) and 01:21 (``--record``)::

    SIGNOFF OPEN lta_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record  (--record)
    SIGNOFF FAIL lta_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults  (--release)

The release bars fail a row that ``signoff/pending`` holds open, and the
only such row is the IR drop. Its figures (``top-release-6-signoff``)
against ``top-signoff-8``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-signoff-8``
     - ``top-release-6-signoff``
   * - setup at SS, func
     - +0.0158 ns
     - +0.0122 ns (``u_formatter/hold_record[1576]``)
   * - hold at FF, func / shift
     - +0.0034 / +0.0029 ns
     - +0.0053 / +0.0053 ns (an SRAM data input)
   * - worst register clock slew
     - 65.5 ps at TT (limit 60), failed
     - 49.5 ps, passed
   * - static IR drop, worst rail
     - 2.11% (VSS)
     - 2.11% (14.77 mV), failed against 2.0%
   * - power at full load (SRAM figures estimated)
     - not listed in this record
     - 142.7 mW
   * - placed cells, cell area
     - 33,859, 5,045.4 um2
     - 33,836, 5,043.3 um2

The clock slew that ``top-signoff-8`` failed is closed by the tree
stage's leaf move (``runs/top_leaf_buffers.rst``). The IR drop is where
the four attempts of ``runs/top_ir_bumps.rst`` left it.

``make signoff`` builds the hand-off views and runs the own checks after
both runs. It began them at 01:21 and was stopped with the session while
it wrote the top's views. Its results are not recorded. The next day the
same targets were run by hand in the same work tree, on the same final
databases and sign-off parasitics: ``make handoff`` (``handoff-1``), the
own-check targets that the first pass had not reached (``own-checks-7``)
and ``make handoff-compare`` (``handoff-compare-1``), below.

Own checks
----------

Once the top's sign-off run had written its parasitics (23:43), ``make
own-checks`` was started by hand in the same work tree, on the final
databases of both levels and their sign-off parasitics, beside the
sign-off runs. It runs the targets that ``make signoff`` runs after the
sign-off runs, with the same settings. Each failing case is a target that
must see its check fail on a bad input, and passes when it does.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - figure
   * - ``reset-sim``, ``reset-sim-fault``
     - pass
     - no control output unknown after reset; the copy without trig_out's reset fails
   * - ``reset-sim-gate``
     - pass
     - the same bench on the placed netlists
   * - ``scan-sim-lane``, ``scan-sim-top``
     - pass
     - 2 chains (longest 2,345) and 20 chains (longest 6,057) shifted through
   * - ``scan-sim-fault``
     - pass
     - chain 1 of the lane opened halfway fails
   * - ``check-clock-lane``, ``check-clock-case``
     - pass
     - skew 31.4 ps SS, 26.9 ps TT, 26.0 ps FF (limit 80); insertion 282.6 ps at SS
   * - ``check-hold-lane``, ``check-hold-top``, ``check-hold-case``
     - pass
     - 4.49% of the lane's cell area, 2.91% of the top's (limit 8%)
   * - ``check-vt-lane``, ``check-vt-top``, ``check-vt-case``
     - pass
     - SLVT 0.69% of the lane's cells, 1.36% of the top's (limit 25%)
   * - ``check-top-outline``, ``check-top-outline-case``
     - pass
     - utilization 0.519 at the floorplan, channels 8.0 um (limit 12)
   * - ``flat-timing`` at SS, func and shift
     - pass
     - setup +2.8 ps, hold +32.1 ps; skew across the hierarchy 51.2 ps over
       24,973 registers, insertion 575.6 ps; each lane's skew 30.1 ps
   * - ``flat-timing`` at TT, func and shift
     - pass
     - setup +199.5 ps, hold +13.5 ps (shift); skew 43.4 ps, insertion 434.5 ps
   * - ``flat-timing`` at FF, func and shift
     - pass
     - setup +292.2 ps, hold +5.3 ps (an SRAM data input); skew 41.1 ps, insertion 355.8 ps
   * - ``flat-timing-case``
     - pass
     - the flat run at SS with limits of 5 ps of skew and 100 ps of insertion fails, as it should
   * - ``idle-power``, ``idle-power-fault`` (``own-checks-7``)
     - pass
     - idle over full load at TT: lane 0.1344 (0.5196 of 3.8651 mW), top 0.1455
       (3.1226 of 21.4616 mW), limit 0.15
   * - ``prove-scan-select``, ``prove-scan-select-case`` (``own-checks-7``)
     - pass
     - every scan flip-flop type holds its state independent of D with SE = 1
   * - ``check-reset-tree``, ``check-reset-tree-case`` (``own-checks-7``)
     - pass
     - all 10 synchronizers; worst fan-out slack +90.5 ps setup (SS) and
       +33.2 ps hold (FF) in the lane, +16.1 ps and +40.4 ps at the top

The top's hold share, 2.91%, is charged by worst hold path at FF (SRAM
0.90, port 0.00, boundary 0.65, scan 1.31, other 0.05). The flat setup
slack at SS, +2.8 ps at a lane's register-write data input, is smaller than
``flat-timing-5``'s +14.0 ps on ``top-route-5``.

Hand-off views
--------------

``make handoff`` (``handoff-1``) wrote both levels' GDS, LEF, netlists
with and without supply pins, the SPEF of SS, TT and FF from sign-off,
the SDC of both modes, and Liberty of ``func`` and ``shift`` at each
corner, in four minutes. ``make handoff-compare`` (``handoff-compare-1``)
then timed each view against its level's netlist with the same SPEF and
SDC, port group by port group, with a tolerance of 5 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - view against netlist, worst over both levels, modes and corners
   * - setup and hold at the functional inputs
     - within 0.1 ps (45 groups pass)
   * - latest arrival at the outputs
     - within 0.7 ps (``cfg_rdata[6]``, func, SS)
   * - earliest arrival at the outputs
     - later in the view by up to 25.8 ps at the lane's outputs
       (``lane_tag[8]``), 79.0 ps at ``trace_valid`` and 120.1 ps at
       ``apb_pready`` (shift, SS)
   * - setup at the chain inputs
     - about 4.9 ns later in the view (up to 4,995.5 ps at ``scan_in[1]``,
       FF), where the lockup latch at each chain head becomes a rising-edge
       setup arc
   * - rx, APB and trigger inputs in shift
     - untimed in both, since no clock of theirs runs in shift

Every level, mode and corner ends ``VIEW COMPARISON FAILED`` on the last
three rows. write_timing_model keeps one clock-to-output delay an arc,
the latest, and writes no latch, so a level above that times hold at
these outputs through the views would see up to 120 ps more hold slack
than the netlist has. That stays the ``handoff_compare`` row of
``signoff/pending``, and the integration notes give the level above
these figures to allow for.
