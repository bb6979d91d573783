Top IR drop: bump map from the die outline
==========================================

``top-signoff-2`` read 4.77% of static drop on VDD at ``u_deskew3``'s
register file and 2.86% on VSS at the west sequencer table, against the
top's 2.0%::

    Worstcase IR drop: 3.34e-02 V
    Percentage drop  : 4.77 %

Diagnosis
---------

The feed points sat on a 50 um grid for each rail counted from the die
origin, so the last VDD row stood at y = 175 um and the north band, which
holds every SRAM, reached 42 um beyond it on a die 217 um tall. The top's
highest layer is M7, whose straps (0.544 um at a 10.8 um pitch, 5% of the
area for each rail) carried the current up to the band.

The trials below ran sign-off's own solver script (the ``ir`` folder of
``top-signoff-2``, with its instance powers) on copies of the routed top
``top-route-3``. For the grid trials the grid was deleted and rebuilt by
``flow/scripts/pdn_top.tcl`` on that database. The router's wires kept a
few M7 straps out of the lane row there, so those figures are slightly
pessimistic.

.. list-table::
   :header-rows: 1

   * - trial
     - VDD
     - VSS
     - worst point
   * - ``top-signoff-2`` (old map, old grid)
     - 4.77%
     - 2.86%
     - north band
   * - new map, old grid
     - 2.40%
     - 3.33%
     - formatter and table SRAMs, deskew SRAMs
   * - new map; M7 six straps a bump column, M6 0.544 um
     - 2.25%
     - 2.32%
     - deskew SRAMs (VSS 16.2 mV against 10 mV around them)
   * - as above, SRAM M6 straps of their own
     - 12.71%
     - 10.58%
     - the SRAM grids lost their M6 to M7 vias
   * - as the third row, SRAM M5 straps at 0.54 um instead of 1.08 um
     - 1.99%
     - 2.11%
     - deskew SRAMs (VSS 14.8 mV)

Fix
---

- ``flow/scripts/bump_map.tcl`` lays the bumps from the die outline: a
  checkerboard of nearly square cells, VDD where the row and column
  indices sum to an even number. Each outer row and column holds both
  rails, half a cell (17 and 18 um) from the die edge. The cell counts
  are rounded to the package's density of one bump of each rail per
  2,500 um2: 15 by 6 cells of 34.1 by 36.2 um, one bump of each rail per
  2,469 um2.
- ``flow/scripts/pdn_top.tcl`` derives the M7 pitch from the bump
  columns: six straps of each rail per column, with a VDD strap a quarter
  pitch left of each column's centre line and a VSS strap a quarter pitch
  right of it, so both rails lie under every bump. M6 runs at 0.544 um,
  the widest in the kit's width table. Every SRAM's own M5 straps run at
  0.54 um.
- ``scripts/bump_sources.tcl`` writes the feed points from the same map
  and fails where a bump finds no strap of its rail under it.

The grid as built puts the rails the other way round from the script's
comment: in the abstract of the release top ``top-release-6`` the VSS
strap stands 1.7 um left of each column's centre line and the VDD strap
1.1 um right of it. Both rails still have three straps under every bump.

The remaining drop is local to the 32x46 register files, the densest
supply load in the design (2 mW on 102 um2). The solver takes a macro's
current at its supply pins, and the M4 pin bars between the M5 straps
carry it.

A fourth trial on the final top
-------------------------------

On ``top-eco-2``'s final database, with ``top-signoff-3``'s instance
powers and feed points and the same solver script, the four deskew
register files were each moved along the north edge to the middle
between a VDD and a VSS bump column (by 3.1 to 17.3 um), and the grid
was built again around them (``top-ir-trial-5``). The signal wires were
left as they were, so the trial says nothing about routing.

.. list-table::
   :header-rows: 1

   * - register file
     - centre before, um
     - VSS before, mV
     - centre in the trial, um
     - VSS, mV
     - VDD, mV
   * - ``u_deskew0``
     - 64.9
     - 14.24
     - 68.0
     - 13.20
     - 11.99
   * - ``u_deskew1``
     - 194.3
     - 13.99
     - 204.4
     - 11.74
     - 11.71
   * - ``u_deskew2``
     - 323.6
     - 14.90
     - 340.9
     - 12.19
     - 15.00
   * - ``u_deskew3``
     - 453.0
     - 14.46
     - 443.2
     - 12.96
     - 15.16

VSS passes at 1.89% and VDD fails at 2.17%: the drop moves to the other
rail. The drop at a register file follows the distance to the nearest
bump of its rail: on VDD in ``top-signoff-3``, 5.9 and 6.2 mV with a VDD
bump within 6 um and 10.5 mV at 12.5 um; in the trial 11.7 to 15.2 mV
with bumps of both rails 16 to 18 um away; on VSS in ``top-signoff-3``,
14.0 to 14.9 mV at 19 to 35 um. With both rails' bumps 34 um apart in
the checkerboard, no place along the edge is close enough to both. What
would close it is a bump of each rail within about 12 um of every
register file (a change to the map near the north edge, to be stated in
the integration notes) or a shorter supply path into the register
files' M4 pin bars.

The feed points under the whole opening
---------------------------------------

``scripts/bump_sources.tcl`` feeds each M7 strap under a bump at three
points 6 um apart, which cover 1.6 um of the 16 um that the opening
spans. A bump's pad reaches every strap under it over that whole length,
so ``top-ir-trial-6`` asked how much of the remaining drop the three-point
model accounts for. On the release top ``top-release-6``, with the
instance powers of its sign-off run ``top-signoff-10`` and sign-off's own
solver script, the feed points were written every strap width (0.544 um)
along each strap under each opening, 29 points a strap and 3,915 a rail
instead of 405.

.. list-table::
   :header-rows: 1

   * - feed points
     - VSS
     - VDD
   * - three a strap (``top-signoff-10``)
     - 14.77 mV, 2.11%
     - 11.66 mV, 1.67%
   * - every 0.544 um under the opening (``top-ir-trial-6``)
     - 14.1 mV, 2.02%
     - 10.4 mV, 1.49%

The worst point stays at ``u_deskew2``. The feed model accounts for
0.7 mV of the drop, so the remaining miss lies in the grid between the
bumps and the register files and not in how a bump meets its straps. The
sign-off configuration keeps the three-point feed, the more pessimistic
of the two.

Result on the rebuilt top
-------------------------

See ``runs/top_signoff_3.rst``.

A denser M6 strip along the north edge
--------------------------------------

The release databases were lost with their machine, so
``top-ir-trial-7`` ran on a placed top of a new build of the same files
(``build/lta_top/5_place.odb``), with ``scripts/ir_trial.sh``: the grid
is built again on a copy by ``flow/scripts/pdn_top_grid.tcl`` with a
setting changed (``scripts/ir_trial_rebuild.tcl``), and each net is
solved with sign-off's resistances and the feed points of
``scripts/bump_sources.tcl`` (``scripts/ir_trial_grid.tcl``). Without
sign-off's instance powers, two models stand in for them:

- by area (``scripts/ir_trial_power.tcl``): each SRAM its stated power
  for IR, each lane its 6.90 mW, and the standard cells the rest of
  ``top-signoff-10``'s 142.7 mW in proportion to their area;
- by the timer (``scripts/ir_trial_power_timer.tcl``): each instance's
  power at TT with the default activity, the SRAMs' stated power added,
  the clock drivers' power shared among the registers (before the tree
  the timer puts each clock net on its driver), scaled to the same total.

Both read about half of sign-off's drop at the register files (timer:
VSS 6.6 to 7.4 mV against sign-off's 13.9 to 14.8 mV), so their figures
are compared with each other only. The timer's model puts the worst VDD
point at ``u_sequencer/u_table0``, as sign-off does.

.. list-table::
   :header-rows: 1

   * - grid (timer model)
     - VSS at deskew 0 to 3, mV
     - VDD at ``u_table0``, mV
   * - the flow's grid
     - 7.38, 6.62, 7.41, 6.71
     - 8.61
   * - built again on the placed copy, no strip (control)
     - 7.43, 6.69, 7.61, 6.72
     - 8.69
   * - second M6 straps of 0.288 um over the top 40 um
     - 5.64, 5.01, 5.72, 5.06
     - 7.11
   * - second M6 straps of 0.416 um over the top 40 um
     - 5.23, 4.62, 5.28, 4.70
     - 6.65
   * - the flow's grid with the 0.288 um strip (the same placement, built
       from the floorplan with the setting)
     - 5.60, 4.96, 5.56, 5.05
     - 7.03

The 0.288 um strip lowers the drop at the register files by a quarter
(7.61 to 5.72 mV at ``u_deskew2``) and at ``u_table0`` by 18%, and
the flow's own grid with it gives the same (7.41 to 5.56 mV, 8.61 to
7.03 mV); its placement is the same cell for cell. The
wider one gains 6 points more and takes half again as many M6 tracks in
a band whose congestion stands near the placer's target, so the 0.288 um
strip went into the flow (``north_m6_depth`` 40, ``north_m6_width`` 0.288
in the top's settings, commit a9c4fbb). If sign-off's drop fell by the
same share, the worst VSS point would read about 11 mV (1.6%).

What the trial showed besides:

- pdngen silently drops a second strap set on a layer with the same
  width and spacing as the first, whatever its offset: the first strip
  trials, at 0.544 um, had no strap more than the control, and the grid
  script now refuses that width.
- On the rebuilt copies, with and without the strip, VDD reads its worst
  at the port buffer ``input5093`` (12.7 mV), where the flow's own grid
  reads far less; building the grid again around placed cells is not
  the flow's order. The point is listed here and was not followed further.
- The trials judge no routing. The strip takes about a quarter of the M6
  tracks in the top 40 um of the band.

The strip in the flow
---------------------

``top-strip-1`` took the top with the strip from its floorplan through
the tree (on the views of ``lane-rebuild-1``, which ``lane-signoff-13``
signs off) to detailed routing, at 12 threads. The placement is the same
as without the strip, cell for cell. The detailed route did not converge.
After its first passes it stood at 27 violations, and through the guide
iterations it swung between 27 and 142. Every violation lay in one spot:
shorts and spacing on M6 (a few on M4 and V4) over the trace FIFO half
``u_formatter/u_ram_high`` (x = 359.97 to 368.33 um, y = 182.4 to
216.0 um), at x = 359 to 368 um and y = 187 to 198 um. Its twin
``u_ram_low``, mirrored with its pins on the other side, had none. The
likely cause, not traced further, is that the SRAM's own M5 grid at
0.54 um and the strip leave the signal wires over it little of M5 and
M6. make was stopped at 07:57, after 25 iterations and 2 hours of
routing, so that no ECO stage followed. The router itself was left to
run, so that sign-off's IR check could read its database, and was ended
at 08:09 in its 27th iteration at 108 violations, without writing one;
so the strip has no sign-off figure. The grid setting is off again
(``north_m6_depth`` 0): main builds the grid of Release 1.0. On the
floorplan of this build, the grid script of main and the one of Release
1.0 (``flow/scripts/pdn_top.tcl`` at commit 214ee34) wrote the same
302,970 supply shapes, each equal.

What would keep the gain is the strip without the SRAM bodies that carry
signal wires over them, the trace FIFOs first: the register files draw
their current within some 35 um of themselves, away from those FIFOs
except ``u_deskew2``'s east side. pdngen's core straps cannot be limited
in x, so that takes straps of their own, for example in a macro grid
around each register file with a wide halo. That, the route and a
sign-off run are the next attempt.

