Release 1.0, third run: make signoff from a clean checkout
=========================================================

Commit ``7075724`` was checked out into a clean work tree, with
``build/`` linked to an empty folder, on the third build machine (15
cores), and built from the RTL with::

    make -j3 signoff release JOBS=6 SIGNOFF_ARGS=--record

The run started on ``582c026``, whose stage commands differ from
``7075724``'s only in the top's stages from the tree on (12 threads in
``7075724``, 8 before). It was stopped once, 3 minutes into the lane's
ECO stage, before any top stage after placement had run, and started
again on ``7075724``: every stage before that point was up to date by its
inputs' content, and every later stage ran on ``7075724``. The runs are
``lane-release-3`` and ``top-release-3`` (flow), ``lane-signoff-9`` and
``top-signoff-5`` (sign-off, ``--record``), and
``lane-release-3-signoff`` and ``top-release-3-signoff`` (release bars).

This machine repeats the first one: the lane up to its route is the
same as ``lane-route-7`` and ``lane-release`` (23,141 cells, 3,568.0
um2, the same slacks), where the second machine's lane differed from
the first placement on (``lane-release-2``).

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - synthesis of both levels
     - 16:43
     - 16:44
   * - lane: floorplan to route (route 47 minutes, 8 threads)
     - 16:44
     - 17:35
   * - top: floorplan to placement, beside the lane
     - 16:44
     - 17:04
   * - lane: ECO stage (route 44 minutes), finish, views
     - 17:37
     - 18:25
   * - lane sign-off and release runs, beside the top's flow
     - 18:25
     - 18:54
   * - top: tree, route (40 minutes at 12 threads)
     - 18:25
     - 19:14
   * - top ECO: clock, func, shift with its full route (29 minutes)
     - 19:14
     - 19:51
   * - top ECO: fixfunc, fix with its route on the guides (30 minutes), finish
     - 19:51
     - 20:29
   * - top sign-off and release runs
     - 20:29
     - 21:32

The release run of the top failed, and make stopped there, before the
sign-off target's hand-off views and own checks. Those were run after
it with ``make own-checks`` and ``make handoff`` on the same databases
and parasitics. The Makefile now keeps going after a failed target
(``MAKEFLAGS += --keep-going``), so that one ``make signoff release``
runs every step.

Lane
----

The lane's ECO stage added 6 slew buffers and no hold buffer, and
routed the lane again on its guides with 0 violations
(``runs/lane_eco.rst``). Both lane runs give SIGNOFF PASS::

    SIGNOFF PASS lta_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record  (--record)
    SIGNOFF PASS lta_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          (--release)

Setup +0.068 ns at SS, hold +0.0083 ns at FF in func and +0.0074 ns at
FF in shift, worst slew 0.2515 ns at SS, IR 0.28%, 6.90 mW, 23,147
cells on 3,568.9 um2.

Top ECO stage
-------------

::

    clock    38 pads added and 6 taken out; branch mid-ranges at SS 483.6 to 589.6 ps,
             538.3 to 558.8 ps after (target 547.6 ps), on the wires of the route
    func     49 slew buffers and 7 cells resized; 149 hold buffers (lanes' arcs 10% early);
             setup repair stopped on a scan link that sign-off does not time at core_clk
    shift    2 hold buffers; every signal wire taken up and routed again (0 violations)
    fixfunc  branch mid-ranges at SS 503.8 to 564.6 ps on the wires of that route;
             24 slew buffers and 2 cells resized; 23 hold buffers
    fix      2 hold buffers (shift hold -10.7 ps before, +5.4 ps after on the flow's
             extraction); routed again on the guides (0 violations, 30 minutes)

Verdicts
--------

::

    SIGNOFF FAIL lta_top (not signed off): 26 passed; failed: slack, electrical; open: ir; not applicable: frozen, antenna, rebuilt, faults, record  (--record)
    SIGNOFF FAIL lta_top (not signed off): 27 passed; failed: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults  (--release)

.. list-table:: The top against ``top-signoff-4`` (first release run)
   :header-rows: 1

   * - figure
     - ``top-signoff-4``
     - ``top-signoff-5``
   * - setup at SS, func
     - +0.0003 ns
     - -0.0169 ns, 24 of 7,569 endpoints, 0.137 ns in all
   * - hold at FF, func
     - -0.0075 ns on 4 endpoints
     - +0.0073 ns
   * - hold at FF, shift
     - +0.0049 ns
     - +0.0055 ns
   * - worst slew at SS
     - 0.342 ns (limit 0.32)
     - 0.3099 ns at ``place4547/Y``
   * - IR drop, VDD / VSS
     - 1.67% / 2.13%
     - 1.67% / 2.55%
   * - placed cells, cell area
     - 33,737, 5,007.7 um2
     - 33,796, 5,013.9 um2
   * - DRC, LVS, routing
     - clean
     - clean (0 router violations, 0 opens, 0 shorts)
   * - power at full load (estimate)
     - 143.9 mW
     - 142.5 mW

The functional fix session closed the two misses that ``top-signoff-4``
left (hold at FF in func and the slew), and both ``pending`` rows for
them failed as stale ("nothing fails under the pending row: remove the
row"). Two misses are new.

Setup at SS: the worst path runs from ``u_apb/core_addr[5]`` to
``u_apb/answer_rdata[21]``. Its launch register sits behind the
``u_request_gate`` branch (five tree pads and three ECO pads), at
565.6 ps, and its capture register behind the ``u_answer_gate`` branch
(six tree pads and two ECO pads), at 487.1 ps: the launch comes 78 ps
after the capture. The clock session had balanced the branches on the
wires of the first route; after the shift session's full route, the
fixfunc session read branch mid-ranges from 503.8 to 564.6 ps where the
func session had read 538.9 to 570.7 ps, so the full route moved
branches by up to 40 ps (``column_gate4_tap0`` 567.9 to 527.2 ps,
``column_gate0_tap2`` 539.3 to 503.8 ps). The fixfunc session repairs
no setup (``smoke-fixfunc-1``), so nothing after that route restored the
setup margin of the func session.

IR drop on VSS: the worst point is no longer a deskew register file
but the east end of the row at y = 117.72 um, the lowest row of the
north band, where the core_clk spine and its pads stand. Worst points
of VSS, one a 20 um neighbourhood (``build/signoff/lta_top/ir/VSS.voltage.csv``)::

    core_clk_eco_pad58435      482.65 117.72  17.83 mV   (BUFx12 beside core_clk_pad157 and core_clk_pad181)
    FILLER_5_9434              510.57 117.72  17.82 mV   (same row, at the east edge)
    u_deskew2/u_store/u_macro  323.62 206.98  14.76 mV
    u_deskew3/u_store/u_macro  453.03 206.98  14.32 mV
    u_deskew0/u_store/u_macro   64.86 206.98  14.12 mV
    u_deskew1/u_store/u_macro  194.26 206.98  13.86 mV
    core_clk_pad154            287.71 117.72  13.59 mV

The pads are BUFx12 cells switching twice a cycle, and the tree and the
ECO put them side by side on one row. The register files read as in
``top-signoff-4`` (14.9 mV then, 14.8 mV now).

Own checks
----------

The checks ran with ``make own-checks`` after the sign-off runs, on the
release's final databases and sign-off parasitics (``build/checks/``),
and ``make handoff`` after them.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``reset-sim``, ``reset-sim-gate``, ``scan-sim-lane``, ``scan-sim-top``
     - pass
   * - ``check-clock-lane``
     - pass: 31.4 / 26.9 / 26.0 ps of skew and 282.6 / 207.5 / 166.0 ps
       of insertion at SS / TT / FF
   * - ``check-hold-lane``, ``check-hold-top``
     - pass: 4.49% (SRAM 0.26, port 0.51, boundary 0.12, scan 3.60) and
       2.62% (SRAM 0.93, port 0.00, boundary 0.50, scan 1.02, other 0.17)
   * - ``check-vt-lane``, ``check-vt-top``
     - pass: 0.69% and 1.23%
   * - ``check-top-outline``
     - pass
   * - ``flat-timing`` (``flat-timing-3``)
     - fails: setup at SS in func, -16.9 ps at ``u_apb/answer_rdata[21]``
       (as sign-off). Passes: skew across the hierarchy 79.6 / 65.4 /
       58.3 ps and insertion 578.8 / 437.1 / 358.5 ps at SS / TT / FF,
       skew in each lane 30.1 ps at SS, setup at TT and FF, hold in func
       (+7.3 ps at FF) and in shift (+5.5 ps at FF)
   * - ``idle-power``
     - pass: lane 0.134 (0.520 of 3.865 mW), top 0.141 (2.982 of
       21.206 mW), TT parasitics
   * - ``prove-scan-select``, ``check-reset-tree``
     - pass
   * - every failing case (``reset-sim-fault``, ``scan-sim-fault``,
       ``check-clock-case``, ``check-hold-case``, ``check-vt-case``,
       ``check-top-outline-case``, ``flat-timing-case``,
       ``idle-power-fault``, ``prove-scan-select-case``,
       ``check-reset-tree-case``)
     - fails as intended
   * - ``make handoff``
     - every view written (GDS, LEF, netlists, SPEF, SDC, and Liberty at
       SS, TT and FF for func and shift at both levels);
       ``make handoff-compare`` was not run on this run's views

What follows
------------

The insertion delay, which the first run missed by 3.3 ps, passes with
21 ps to spare, and so do hold and slews after the functional fix
session. The setup miss comes from the clock balance being judged
before the full route that moves the branches; balancing again after
that route was tried on a copy (``runs/top_eco_rebalance.rst``): it
halves the skew but, without setup repair after it, moves the miss to
another path, and it showed that the top's view-based timing and flat
timing disagree by about 127 ps on the lanes' configuration inputs. The
IR drop at the spine row calls for the clock pads to be spread along
their row or made of smaller cells, which needs the ECO stage run
again from its clock session.
