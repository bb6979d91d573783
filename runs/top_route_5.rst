Top rebuild: the spine row's rail, slew at the lanes' pins, setup after the full route
=====================================================================================

The top was rebuilt from its floorplan on the third build machine, at
the commits that carry the three changes below (``6f71e18`` for the
grid, the constraints and the functional fix session, then ``1820955``
and the commit of this record for the flavour-swap stage), and signed
off three times (``top-signoff-6`` to ``top-signoff-8``). The run is
``top-route-5``.

How it was run
--------------

``build/`` held a copy of the third release run's stages
(``runs/release_1_0_run3.rst``, commit ``7075724``). Every lane stage,
and the top's synthesis, were up to date by their inputs' content, and
the top was built from its floorplan with::

    make -o views-lane -o finish-lane finish-top

``-o`` keeps make from rebuilding the lane: ``flow/scripts/eco.tcl`` is
an input of the lane's ECO stage as well as of the top's, and its
changes here touch only the top's sessions (the lane's session runs the
same commands as before). The lane's databases and views are therefore
those of ``lane-release-3`` and its sign-off ``lane-signoff-9`` (SIGNOFF
PASS), which were not run again; a ``make signoff`` from a clean
checkout rebuilds the lane's ECO stage and everything after it. The
functional fix session ran with the SI change of ``flow/scripts/eco.tcl``
as committed; the fix session's database was saved before its last
reports failed (the script was edited while the session ran, so its
closing lines read a changed file), and it has no stamp. The stages
after it read it by its content.

Times (12 threads from the tree on): floorplan to placement 23:28 to
23:39; tree 23:43; route 00:09 (detailed route 22 minutes); ECO clock
and functional sessions 00:12; shift session with its full route 00:40
(24 minutes); functional fix session 00:41; fix session with its route
on the guides 01:08 (23 minutes); flavour-swap stage and finish 2 and 2
minutes.

1. The VSS rail of the north band's lowest row
----------------------------------------------

``top-signoff-5`` read 2.55% on VSS, 17.8 mV at
``core_clk_eco_pad58435`` (482.65, 117.72 um), and the drop along the
row at y = 117.72 um rose and fell between 2 and 18 mV with minima
every 65 um, where the rows above it read 1 to 2 mV:

.. code-block:: text

    y=117.72  x=0:9.3 60:2.5 120:1.8 180:3.2 250:2.9 280:13.6 320:3.4
              380:2.8 440:4.3 460:11.1 470:16.5 480..510:17.8 (mV)
    y=118.26  0.2 to 2.6 mV everywhere

That row stands on the lanes' keep-out, and the lanes' macro grid used
the keep-out (2.16 um) as its halo on the north side too, so that
pdngen stopped the core M5 straps over each lane at y = 118.24 um,
above the row's VSS rail at 117.72 um. The rail reached the grid only in
the channels between the lanes (the minima), and the east end, beyond
the last channel, holds the core_clk spine's BUFx12 pads. The lanes'
grid halo on the north side is now one row pair shorter (1.62 um): the
straps start at 117.29 um, and the vias on that rail went from 64 to 847
(``top-pdn-trial-1``, and the same on this run's grid). In
``top-signoff-7`` the rail reads at most 2.4 mV, and the worst VSS point
is again the deskew register files (14.8 mV, 2.11%), which four earlier
attempts did not close (``runs/top_ir_bumps.rst``).

2. Slew at the lanes' pins
--------------------------

The lane's views hold scalar setup and hold arcs at their inputs, made
with a ``BUFx2`` driving each input, and no slew limit on their pins.
On ``top-signoff-5``'s parasitics, with a design-wide limit of 320 ps
applied, 122 lane inputs were over it, up to 1.47 ns
(``u_lane7/scan_in[0]``), 89 of them ``cfg_wdata`` bits; flat timing had
read the path into ``u_lane7/cfg_wdata[17]`` 127 ps slower than the
view, with 898.8 ps at the lane's input buffer behind 8.3 kohm of wire.
The view's setup arc there is -75.6 ps whatever the slew, so the view
hid 127 ps of the lane's input buffer and hold buffer slowing down. The
top's constraints now set ``set_max_transition 320`` on the design,
which equals the kit's default and so binds only pins without a limit of
their own, the lanes' pins; sign-off's electrical check reads it too,
and the flow buffers those nets from placement on. In this run flat
timing and the views agree on the lanes' inputs: flat setup at SS is
+14.0 ps at ``u_lane7/u_regs/access_wdata[19]``.

3. Setup after the full route
-----------------------------

The ECO's clock session balances the clock branches on the first
route's wires, and the shift session's full route then moved them by
up to 40 ps, which left -16.9 ps of setup in ``top-signoff-5``. The
functional fix session, after that route, now balances the branches
once more (27 pads added here, mid-ranges 507.8 to 542.2 ps before and
531.8 to 553.3 ps after) and repairs setup at a 15 ps margin. The
flow's constraints time the scan flops' SI pins at the functional period
for hold repair; setup repair leaves them out, as sign-off's functional
mode does under the scan-select proof, since they had been the 35 worst
endpoints (-30.6 ps, ``smoke-fixfunc-2``) and had hidden the real ones.
Setup repair under the incremental global route works on a routed
database; the GRT-0703 of ``smoke-fixfunc-1`` came from a tree database
without routes.

On a copy of the release run's database (``top-eco-trial-5``), the fix
session's route still moved one lane 7 input 31 ps below the flow's
estimate (sign-off -16.1 ps), so a last stage, ``make eco-vt-top``
(``flow/scripts/eco_vt.tcl``), reads the routed top on its extracted
wires and mends setup and slew misses by threshold flavour swaps alone,
which keep each cell's outline and pins and so every wire. The
resizer's swaps need the global router's incremental mode, which took
up the wires of the swapped cell's nets (5 nets on that copy; the stage
caught them), so a second session applies the chosen swaps to the
database alone and checks that no net lost its wires. Its first build
saved the database after an extraction, which drops the router's
patches, and sign-off's ``gds/wires`` found nine M2 patches missing from
the GDS (``top-signoff-6``, stopped there); the database is now saved
before any extraction. On this run the stage found no setup miss
(+15.8 ps on its extracted estimate, as sign-off reads) and, after
``top-signoff-7``, one slew at 0.3209 ns against 0.32 behind an RVT
``INVx1``, which it swaps to LVT.

Results
-------

Sign-off before (``top-signoff-5``, the third release run) and after
(``top-signoff-8``), and flat timing (``flat-timing-3`` and
``flat-timing-5``):

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - top-signoff-5
     - top-signoff-8
   * - setup at SS, func
     - 0
     - -16.9 ps on 24 endpoints
     - +15.8 ps
   * - hold, worst of both modes and every corner
     - 0
     - +5.5 ps (shift, FF)
     - +2.9 ps (shift, FF; func +3.4 ps at FF)
   * - slew, data pins
     - 0.32 ns
     - 0.310 ns
     - passes (after the stage's slew swap; ``top-signoff-7`` read 0.3209 ns at one pin)
   * - clock slew at TT, registers
     - 60 ps
     - passes
     - 65.5 ps on 14 trace_clk registers (pending)
   * - static IR drop, VSS
     - 2.0%
     - 2.55% (spine row)
     - 2.11% (deskew register files; the spine row 0.35%)
   * - static IR drop, VDD
     - 2.0%
     - 1.67%
     - 1.67%
   * - flat setup at SS, func
     - 0
     - -16.9 ps
     - +14.0 ps
   * - flat hold at FF
     - 0
     - +5.5 ps (shift)
     - +3.4 ps (func and shift)
   * - flat core_clk skew across the hierarchy, SS / TT / FF
     - 100 ps
     - 79.6 / 65.4 / 58.3 ps
     - 54.3 / 41.5 / 37.6 ps
   * - flat core_clk insertion, SS / TT / FF
     - 600 ps
     - 578.8 / 437.1 / 358.5 ps
     - 568.5 / 429.0 / 350.1 ps
   * - cells, standard-cell area
     - 32,000 planned
     - 33,796, 5,013.9 um2
     - 33,859, 5,045.4 um2
   * - hold-buffer share, SLVT share
     - 8%, 25%
     - 2.62%, 1.23%
     - 2.96%, 1.39%
   * - idle over full-load power at TT
     - 0.15
     - 0.141
     - 0.145
   * - power at full load
     -
     - 142.5 mW
     - 142.7 mW

Every other own check passes on this run's final databases (make's
own-check list, run by hand on them with the lane of
``lane-release-3``), and each failing case fails as it should.
``make handoff`` and ``make handoff-compare`` were not run on them.

Still open
----------

- Static IR drop on VSS at the deskew register files, 2.11% against
  2.0%, the same figure as before the rail fix there: see the pending
  row and ``runs/top_ir_bumps.rst``.
- Clock slew at TT on one trace_clk leaf, 65.5 ps against 60 ps. The
  leaf's wire makes it: the faster flavour of its buffer gives 64.2 ps
  and a BUFx16f 63.4 ps on the same wires, so the leaf must be split in
  the tree or by an ECO with a placement and a route.
- The lane was not rebuilt at these commits, and no release run from a
  clean checkout has been made of them.
