Top clock trees
===============

The runs in scratch folders build the top's clock trees with
``flow/scripts/cts_top.tcl`` on a copy of the placed top
(``build/lta_top/5_place.odb`` of 11:17, WNS -0.5 ps at SS with ideal
clocks). The routed lane's views did not exist when the work began, so the lanes
are first seen through views written from the lane's own tree database
(``build/lta_lane/6_1_cts.odb``) by ``lane_cts/view.tcl``, which follows
``abstract_lane.tcl`` with the tree built. Two more runs use the placed
lane's views, the path that ``make cts-top`` takes until the routed views
exist. Both corners are loaded together, and the constraints are
``constraints/lta_top.func.sdc``.

.. list-table::
   :header-rows: 1

   * - Folder
     - Lane views
     - Hold repair
   * - ``top-cts-5``
     - tree
     - every path
   * - ``top-cts-6``
     - tree
     - rx feedthrough nets left out
   * - ``top-cts-5p``
     - placed
     - every path
   * - ``top-cts-6p``
     - placed
     - rx feedthrough nets left out

``top-cts-6`` and ``top-cts-6p`` come from the script before its last change, which
puts a lane's pads on the row above its pin and so touches only runs that
pad the lanes. ``top-cts-8``, at the end, comes from the script as it stands.
The four runs above are the same up to hold repair, and their clock
figures are equal to the last digit, so the clock figures below are given
once for each kind of view.

core_clk trunk
--------------

The trunk is built by the script, not by the tree builder. Its buffers
(BUFx12, LVT) are placed from the lanes' core_clk pins and the port:

- the scan mux (``u_core_clock_mux``) is moved under the core_clk port at
  the north edge centre, with a drop buffer beside it;
- the drop runs to the centre of a spine on the lowest row of the north
  band (y = 114.5 um), just above the lane row;
- an H-tree of seven buffers spans the eight lane pins, each node midway
  between its two children (x = 255, then 126 and 384, then 61, 190, 320
  and 449 um), so that every path to a lane tap has the same length and
  the same number of buffers;
- the west tap (column 8) hangs on the westmost node, 32 um from it toward
  the sequencer's registers, at (56.0, 141.6) um.

Each tap drives its lane's core_clk pin, its column gate
(``u_column_gateN``), the other clock gates of the ungated branch near it,
and one buffer that stands in for a root gate for the ungated registers
near it. The trunk cells are fixed after legalization, and the tree
builder is given only the nets below the taps (``-clk_nets``), so the trunk
is not buffered again.

Arrival at the taps of ``top-cts-6``, after the leaf trees and before any
balancing (mean of early and late latency, ps):

.. list-table::
   :header-rows: 1

   * - Tap
     - Lane pin SS
     - Lane pin FF
     - Column gate SS
     - Column gate FF
   * - 0
     - 312.9
     - 201.6
     - 330.0
     - 218.4
   * - 1
     - 310.2
     - 198.7
     - 320.1
     - 208.5
   * - 2
     - 303.3
     - 191.8
     - 321.3
     - 210.4
   * - 3
     - 298.4
     - 186.7
     - 318.9
     - 207.9
   * - 4
     - 292.4
     - 183.6
     - 305.1
     - 196.6
   * - 5
     - 293.6
     - 185.0
     - 296.2
     - 187.6
   * - 6
     - 296.2
     - 190.3
     - 306.7
     - 200.8
   * - 7
     - 286.7
     - 180.7
     - 301.8
     - 195.9
   * - 8
     -
     -
     - 323.1
     - 211.6
   * - spread
     - 26.2
     - 20.9
     - 33.7
     - 30.7

The planned spread between taps was 15 ps. The spread above comes from
the taps' loads rather than the H-tree's wires. The westmost node carries
taps 0, 1 and 8 with fourteen loads, against four to eleven on the
others, and the column gates stay where placement put them, near their
registers, so their wires from the tap differ. Latency to the output of
the last trunk node is 244 ps early and 309 ps late at SS (153 and 186 ps
at FF), against the 250 ps planned (``top-cts-5/trunk_path.log``, on the same
trunk). The late side includes 35 ps from the scan mux, whose output slew
reads 208 ps late and 12 ps early at SS with a 1.2 fF load.

Leaves and balance
------------------

Three changes to the leaves were needed before the trees could be
balanced:

- The column gates stay near their registers. With the gates moved to the
  taps, on a trial placement, each gate drove a long wire to the tree
  builder's root buffer and its leaf came out later.
- Registers of a column more than 1.5 lane pitches (97 um) east or west of
  its tap move to a copy of the column gate, with the same enables, at the
  nearest other tap. Placement had put the lane configuration bus of
  column 4 at the west end beside the APB bridge (34 registers at
  x = 22 to 31 um, tap 4 at x = 287 um). One tree over both parts reached a
  latch 724 ps and the nearest register 540 ps behind the port at SS
  (a scratch run). Seven copies were made (columns 0, 4 and 5).
- The ungated branch's clock gates (the APB bridge's four) hang on their
  taps like the column gates, instead of under the ungated buffer, so that
  their leaves can be balanced on their own.

The tree builder balances none of the leaf trees against another. The
script therefore measures each leaf's registers at SS and brings each
leaf, and each lane, up to the latest mid-range among them with BUFx12
pads in front of its gate, ungated buffer or lane pin. A lane counts with
the clock tree paths of its view (179.4 to 232.1 ps behind its pin at SS,
106.0 to 141.4 ps at FF). Pads are placed, legalized and measured again
in up to four rounds. The target was 518.6 ps, and 117 pads were placed
in three rounds.

.. list-table:: core_clk arrival at registers (ps); the hierarchy adds the lanes' tree paths to their pin arrival
   :header-rows: 1

   * - Stage
     - SS top registers
     - SS skew
     - SS across the hierarchy
     - FF top registers
     - FF skew
     - FF across the hierarchy
   * - tree, before balance
     - 325.0 to 542.0
     - 217.1
     - 220.0
     - 192.2 to 331.3
     - 139.1
     - 150.8
   * - after balance and repair
     - 486.8 to 577.8
     - 91.1
     - 98.1
     - 302.9 to 358.7
     - 55.7
     - 62.0
   * - placed lane views (``top-cts-6p``), after repair
     - 466.8 to 544.7
     - 77.9
     - not known
     - 285.2 to 337.7
     - 52.5
     - not known

The limits are 600 ps of insertion at every core_clk register and 100 ps
of skew across the hierarchy. On the placement's wire estimates both hold
at both corners, with 15 ps of insertion (at a lane register, by the
view) and 2 ps of skew to spare at SS. The skew across the hierarchy is
pessimistic, since the view's tree paths are the early and the late
extreme (52.7 ps apart at SS), where the lane's own report gives 33.6 ps
between mean arrivals. In the leaves looked at (columns 0 and 4), the
latest register is a scan lockup latch, which takes the falling edge and
arrives 40 to 55 ps after the mean of its leaf.

``make check-clock-top`` holds the top's registers to 100 ps and 600 ps.
Run by hand on ``top-cts-6`` (``top-cts-6/check_clock.log``), it passes, and with
limits of 50 ps and 500 ps (``top-cts-6/check_clock_case.log``) it fails::

    PASS core_clk SS: 6521 registers, skew 91.1 ps (limit 100), insertion 577.8 ps (limit 600)
    PASS core_clk FF: 6521 registers, skew 55.7 ps (limit 100), insertion 358.7 ps (limit 600)
    FAIL core_clk SS: 6521 registers, skew 91.1 ps (limit 50), insertion 577.8 ps (limit 500)
    CLOCK TREE CHECK FAILED

trace_clk and pclk have ordinary trees from their scan muxes:
trace_clk 169.1 to 183.3 ps at SS (14.2 ps of skew), pclk 122.7 to
124.9 ps. The SRAMs' clock pins were taken off before the trees and hung
on the leaf of their own registers after them, fourteen pins in all.

Timing and hold
---------------

Setup is repaired at SS and hold at SS and FF together, with a margin of
10 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Cells
     - Cell area (um2)
     - Hold cells (area, share)
   * - placement (``build/lta_top``, 11:17)
     - -0.0005
     - -0.0005
     - +0.020
     - 31,113
     - 4,753.4
     -
   * - ``top-cts-5``
     - -0.045
     - -0.051
     - +0.009
     - 34,772
     - 5,235.3
     - 2,205 (224.9 um2, 4.3%)
   * - ``top-cts-6``
     - -0.045
     - -0.051
     - -0.222
     - 33,708
     - 5,126.7
     - 1,141 (116.3 um2, 2.3%)
   * - ``top-cts-5p``
     - -0.015
     - -0.021
     - +0.007
     - 34,275
     - 5,183.3
     - 1,723 (175.6 um2, 3.4%)
   * - ``top-cts-6p``
     - -0.015
     - -0.021
     - -0.018
     - 34,011
     - 5,156.4
     - 1,459 (148.7 um2, 2.9%)

Only two endpoints miss setup, both the scan input of the first flop of a
chain behind its head latch, a half-cycle path::

    -44.6  core_clk  scan_lockup_0_1/Q  u_deskew3/read_pointer[1]$_SDFFE_PP0P_/SI
     -6.2  core_clk  scan_lockup_0_8/Q  g_input[7].data_reg[15]$_DFF_P_/SI

The latch of the first is clocked from column 0 at the west end, and the
flop it feeds is in deskew 3 at the east end, so the link runs across most
of the band through three repeaters. The latch takes the falling edge
through the late side of the trunk. The fix belongs to the chain order,
whose head should sit by its first flop. The next worst endpoint is at
+1.4 ps.

Hold cells by their load, counted on the database by
``tools/hold_by_load.tcl`` (``RUN/hold_by_load.log``).
``report_hold_cells`` counts only cells whose name begins with ``hold``
and misses those named inside a module (0.87% for ``top-cts-6``).

.. list-table::
   :header-rows: 1

   * - Load
     - ``top-cts-5``
     - ``top-cts-6``
     - ``top-cts-6p``
   * - lane input pin, from a port (rx_data_N, rx_valid_N)
     - 1,064 (108.6 um2)
     - 0
     - 0
   * - register D inside the top
     - 672 (68.4 um2)
     - 672 (68.4 um2)
     - 683 (69.5 um2)
   * - register D, from a lane
     - 0
     - 0
     - 310 (31.6 um2)
   * - register D, from a port
     - 49 (5.0 um2)
     - 49 (5.0 um2)
     - 49 (5.0 um2)
   * - scan input of a flop
     - 420 (42.9 um2)
     - 420 (42.9 um2)
     - 417 (42.6 um2)

In ``top-cts-5`` half the hold cells sit on the rx feedthroughs, four on each
of the 264 ``rx_data`` and ``rx_valid`` pins. The top's input delays on
these ports count from the port, since the top has no register on
rx_clk_N, while the lane's view puts its capture behind its rx_clk tree
(321 to 353 ps at SS in the lane's tree run). The lane row has no rows,
so those cells stand in the north band and each feedthrough climbs over
its lane and back. The script therefore leaves the feedthrough nets out
of hold repair, and in ``top-cts-6`` the 264 pins keep a hold miss of up to
222 ps (18 ps with the placed views), all of it on the rx pins
(``top-cts-6/hold_worst.log``). The budget at the top must allow for the
lane's rx tree before the routed views arrive.

The placed views show the lanes' outputs launched at their pin with no
tree behind it, which asks for 310 cells on the lane-to-top words that
the tree views do not need.

Global route
------------

``flow/scripts/route.tcl`` on ``top-cts-5`` (``top-cts-5/6_2_route.log``) stopped in
global routing after 23 minutes::

    [ERROR GRT-0116] Global routing finished with congestion.

All 809 congested tiles of its report (``top-cts-5/reports/6_2_congestion.rpt``)
lie in the lane row, below y = 112.3 um, where the lanes leave only M7
free. The rx feedthroughs with their hold cells climb through that row,
and so do the APB ports' nets, whose pins the placement put beside
lane 0 (117 of the 132 west-edge pins between y = 103.2 and 114.5 um,
``west_pins.log``), not in the north band as the specification has them.

The global route alone, with congestion allowed
(``tools/global_route_only.tcl``), shows that the rx hold cells were the
cause. Without them (``top-cts-6``) nothing overflows:

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (M2 / M3 / M4 / M5 / M7)
     - Wirelength (um)
     - core_clk SS (ps)
     - core_clk FF (ps)
     - WNS (ns)
     - Hold WNS (ns)
   * - ``top-cts-5``
     - 1,062 (562 / 442 / 24 / 26 / 8)
     - 556,290
     - 499.2 to 603.9 (104.7)
     - 305.3 to 385.9 (80.6)
     - -0.096
     - -0.011
   * - ``top-cts-6``
     - 0
     - 461,871
     - 498.2 to 597.2 (99.1)
     - 305.0 to 380.1 (75.0)
     - -0.089
     - -0.222

These are the global route's parasitics before its own repair. In
``top-cts-6`` the core_clk insertion stays under 600 ps and the skew of the
top's registers under 100 ps at both corners. Setup misses by up to
89 ps: the chain head of lane 7's column (-89 ps) and the trace port
(``trace_ready`` to ``trace_data``, -43 ps, against +1.4 ps after the
tree). Hold misses only on the rx feedthroughs. ``route.tcl`` repairs
hold on every net, so at its own repair it would put the rx hold cells
back. Detailed routing was not run.

Routed lane views
-----------------

The routed lane's views appeared in ``build/lta_lane/final`` (12:52) while
this work was under way, and ``make cts-top`` now reads them. ``top-cts-8``
repeats the stage with a copy of them (``lane_final``), with the script as
it stands. Its view gives 187.7 to 247.6 ps behind the lane's pin at SS
and a pin load of 2.3 fF. The taps after the leaf trees span 268.4 to
291.7 ps at the lane pins at SS (23.3 ps), 169.9 to 187.8 ps at FF.

.. list-table:: core_clk arrival at registers, ``top-cts-8`` (ps)
   :header-rows: 1

   * - Stage
     - SS top registers
     - SS skew
     - SS across the hierarchy
     - FF top registers
     - FF skew
     - FF across the hierarchy
   * - tree, before balance
     - 311.8 to 526.0
     - 214.2
     - 227.5
     - 187.8 to 322.9
     - 135.1
     - 144.2
   * - after balance and repair
     - 480.3 to 568.3
     - 88.0
     - 113.8
     - 299.8 to 349.6
     - 49.8
     - 63.2

The top's own registers meet both limits, and the skew across the
hierarchy misses 100 ps at SS by 13.8 ps. Both ends of that span are lane
registers. Lane 2 was left 10 ps under the target, within half a pad step,
and lanes 3, 4 and 6 took two pads each and overshot to 519 to 526 ps,
because the first pad in front of a lane pin moved its arrival by only a
few picoseconds and the second by about 20. The lane pins then span
54 ps, and the lane's own tree adds its 60 ps. Pads finer than a BUFx12,
or a last round that takes a pad out again, should close it. ``top-cts-8``
has WNS -0.030 ns (the same two chain heads), TNS -0.049 ns, hold WNS
-0.163 ns on the rx feedthroughs, 33,695 cells, 5,125.9 um2, and the
repair inserted 1,202 hold buffers.

Open
----

- With the routed lane's views (``top-cts-8``) the skew across the hierarchy
  is 113.8 ps at SS, over its 100 ps limit, from the lane pads' step size.
  The routed views came from a lane that is being rebuilt, and the
  boundary hold with them was not looked at separately.
- The rx feedthroughs miss hold by up to 222 ps with the tree views, since
  the top's budget on them does not allow for the lane's rx tree.
- Two chain heads miss setup by up to 45 ps.
- The tap spread is 26 ps at the lane pins against 15 ps planned, and the
  trunk's latency is 277 ps (mean) against 250 ps planned.
- ``route.tcl`` stops in global routing when the rx feedthroughs carry
  hold cells (``top-cts-5``), and its own hold repair would add them again.
  The west-edge pins stand beside lane 0, against the specification.
  Detailed routing, fill and GDS of the top were not run.
- The skew and insertion across the hierarchy are the stage's own
  estimate; sign-off has not judged the top.
