Release 1.1: make signoff from a clean checkout
===============================================

Release 1.1 is the design of Release 1.0 signed off under the IR shares
of 0.5% in the lane and 2.5% at the top, with ``make signoff`` changed so
that its tail runs beside the sign-off runs. No RTL, floorplan or grid
changed. Commit ``cc7946b`` was cloned into a clean work tree, with
``build/`` linked to an empty folder, on a 15-core machine, and built
with::

    make -j4 signoff > build/signoff.log 2>&1

The runs are ``lane-release-7`` and ``top-release-7`` (flow),
``lane-release-7-signoff`` and ``top-release-7-signoff`` (one sign-off
run per level, under the release bars), ``parasitics-lta_lane`` and
``parasitics-lta_top`` (the command's netlists and parasitics, read by
the own checks and the hand-off views), ``own-checks-8``, ``handoff-2``
and ``handoff-compare-2``. The command takes ``--record`` and
``--release`` only apart, so the release runs compared their figures
with ``runs/signoff.csv`` (``lane-signoff-13`` and ``top-signoff-10``),
and every one lay within 2%. No ``--record`` run was made on this build.

Times
-----

The plan gave six hours from the empty folder to the last verdict. The
run took 4 h 12 min (15:23:12 to 19:35:04).

.. list-table::
   :header-rows: 1

   * - step
     - budget
     - from
     - to
   * - synthesis of both levels
     - 0:05
     - 15:23
     - 15:24
   * - lane: floorplan to the tree (top: floorplan to placement beside it, to 15:37)
     - 0:10
     - 15:24
     - 15:27
   * - lane: route (8 threads)
     - 1:05
     - 15:27
     - 16:13
   * - lane: views of the routed lane
     - 0:05
     - 16:13
     - 16:14
   * - lane: ECO stage with its route, finish, views (8 threads), beside the top's tree and route (7 threads, to 17:06)
     - 1:30
     - 16:14
     - 16:57
   * - lane: parasitics, sign-off and own checks, beside the top's ECO stages
     - (beside)
     - 16:57
     - 17:25
   * - top: ECO stages, flavour swap, finish (12 threads)
     - 2:05
     - 17:06
     - 18:19
   * - top: parasitics (18:38), sign-off, and beside it the own checks and hand-off views (to 19:05)
     - 1:00
     - 18:19
     - 19:35

The top's ECO stages took 28 minutes for the shift session with its full
route and 34 for the fix session with its route on the guides.

Verdicts
--------

::

    SIGNOFF PASS lta_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL lta_top (not signed off): 28 passed; failed: macros, ir; not applicable: frozen, antenna, rebuilt, faults

The top failed on two items of its configuration, not of its layout:

- ``macros``: ``lef/lta_lane: 12 differences from the LEF that the layout
  was made with: the obstructions on LVTN, ... M1 and 7 more``. Since
  commit 3fc84b3 the configuration named the routed lane's abstract. The
  top's database keeps the lane master of its floorplan, which reads the
  placed lane's abstract, and the later stages' ``read_lef`` does not
  replace it, so the top was made with the placed abstract, whose
  obstructions end at x = 55.632 um where the routed lane's end at
  55.901 um. Commit ``7f280b7`` names the placed abstract again, as
  Release 1.0 did. DRC and LVS of the merged GDS pass.
- ``ir``: ``nothing fails under the pending row lta_top:ir: remove the
  row``. The drop passes the 2.5% share, and ``7f280b7`` removes the row.

.. list-table:: Figures of the release runs
   :header-rows: 1

   * - figure
     - lta_lane
     - lta_top
   * - setup, SS, func
     - +68.3 ps
     - +13.8 ps
   * - hold, FF
     - +8.3 ps func, +7.4 ps shift
     - +4.3 ps func, +4.1 ps shift
   * - IR drop, VDD
     - 0.283% (1.98 mV at ``u_eb/u_ram``)
     - 1.67% (11.7 mV at ``u_sequencer/u_table0``)
   * - IR drop, VSS
     - 0.247% (1.73 mV)
     - 2.11% (14.8 mV at ``u_deskew2/u_store``)
   * - share
     - 0.5%
     - 2.5%
   * - clock slew at registers, TT
     - 36.1 ps
     - 33.4 ps
   * - power
     - 6.90 mW
     - 142.8 mW
   * - placed cells, cell area
     - 23,147, 3,568.9 um2
     - 33,885, 5,049.9 um2
   * - DRC, router violations
     - 0, 0
     - 0, 0

The lane equals ``lane-signoff-12`` of Release 1.0 to the last digit. At
a lane cell the two drops add to at most 2.11% + 0.28% = 2.39% of the 3%.

Own checks
----------

``make own-checks`` passed all 24 targets (``OWN CHECKS PASSED (24)``),
each failing case failing as it should. The lane's started at 16:57 and
the top's at 18:19, beside the sign-off runs.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``flat-timing`` at SS, func
     - setup +13.8 ps, hold +26.7 ps; skew across the hierarchy 46.4 ps over 24,973 registers, insertion 589.7 ps (limits 100 and 600), each lane 30.1 ps
   * - ``flat-timing`` at TT and FF
     - skew 37.3 ps and insertion 443.7 ps at TT; worst hold +4.3 ps at FF, at ``u_deskew0``'s register file input
   * - ``check-hold-lane``, ``check-hold-top``
     - 4.49% and 2.96% of standard-cell area (limit 8%)
   * - ``check-vt-lane``, ``check-vt-top``
     - SLVT 0.69% and 1.35% of cells (limit 25%)
   * - ``idle-power``
     - lane 0.1344, top 0.1490 (limit 0.15)
   * - ``check-clock-lane``
     - skew 31.4 ps, insertion 282.6 ps at SS
   * - ``check-reset-tree``
     - every synchronizer passes; least setup +22.4 ps at SS on the top's core_clk reset
   * - ``scan-sim-lane``, ``scan-sim-top``
     - every chain walked and flushed with no mismatch
   * - ``reset-sim``, ``reset-sim-gate``, ``prove-scan-select``, ``check-top-outline``
     - pass

The flow report's hold count now counts repair buffers at every level of
the hierarchy, as the check does: 1,466 cells and 2.96% at the top, equal
to ``check-hold-top``.

Hand-off views
--------------

``make handoff`` wrote both levels' views (``handoff-2``).
``make handoff-compare`` failed, as the pending list states
(``handoff-compare-2``): the views hold the latest clock-to-output only,
so the earliest outputs read up to 25.8 ps later than the netlist at the
lane's ``lane_tag[8]`` (SS), 61.6 ps at ``trace_valid`` and 107.3 ps at
``apb_pready`` (func, SS), and every shift view fails on the chain
inputs, where the head lockup latch becomes a rising-edge arc about
4.98 ns late. The failing cases of both targets passed.

After the run, the views were written again on the same databases with
early clock-to-output arcs (``flow/scripts/early_arcs.tcl``,
``runs/early_arcs.rst``) into a folder of their own (``handoff-3``), and
compared (``handoff-compare-3``). The functional views of both levels
then agree with their netlists on every port group at SS, TT and FF.
The shift views still fail on the chain inputs, and add_early_arcs
refused the top's shift views, where its late figure at ``scan_out[0]``
differed from the view's by 8.4 ps. ``7f280b7`` writes early arcs into
every view but the top's shift views.

Second run
----------

Commit ``7f280b7`` changes the top's sign-off configuration, the pending
list and the hand-off views, none of them an input of a flow stage. The
top's release run was repeated on the databases of this build with that
configuration, from 19:43 to 21:10 (``top-release-7-signoff-2``)::

    SIGNOFF PASS lta_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal the first run's: ``macros`` and ``ir`` pass, the latter
with 1.67% on VDD and 2.11% on VSS against 2.5%. A second
``make -j4 signoff`` of ``7f280b7`` from an empty build folder was
started at 19:43 (``release-1-1-run-2``), so that one run of one commit
gives the verdicts of both levels. At 21:20 it had reached the top's
route. Until it ends, Release 1.1's top verdict rests on the repeated
sign-off run on the first run's databases.

Not checked
-----------

- The top is routed against the placed lane's abstract, whose
  obstructions stop 0.27 um short of the lane's east edge. The merged
  GDS passes DRC and LVS, which judge the real geometry.
- Boundary hold rests on flat timing, since the views that the top's
  flow and sign-off read hold the latest clock-to-output only
  (``runs/lane_input_gap.rst`` gives the allowance at the lane's inputs).
- No ``--record`` run was made, so ``runs/signoff.csv`` still holds
  ``lane-signoff-13`` and ``top-signoff-10``.
