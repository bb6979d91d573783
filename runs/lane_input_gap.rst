Lane input: flat timing against the lane's view
===============================================

On Release 1.0, flat timing read the setup path into lane 7's
``cfg_wdata[19]`` 51 ps tighter than the top's sign-off, which times the
lane through its view. We traced the same path on Release 1.1's final
databases (``lane-release-7``, ``top-release-7``) with the sign-off
netlists and SS parasitics of ``parasitics-lta_lane`` and
``parasitics-lta_top`` (run ``lane-input-gap-1``). The gap is 49.0 ps:

.. list-table::
   :header-rows: 1

   * - timing
     - setup slack at ``u_lane7/u_regs/access_wdata[19]``
     - command
   * - the top with the lane's SS view, as sign-off reads it
     - +101.2 ps (at the view pin ``u_lane7/cfg_wdata[19]``)
     - ``sta scripts/lane_input_gap_view.tcl``
   * - flat, both netlists and parasitics
     - +52.2 ps
     - ``sta scripts/lane_input_gap_flat.tcl``

Both reach the pin at the same time (1151.7 and 1152.0 ps, with 184.6 ps
of slew), so the top's side agrees. The difference lies in the view's
arc. Its setup constraint at ``cfg_wdata[19]`` is a single value
(``rise_constraint(scalar)``, -77.2 ps for a falling input), written from
a session with no derates and a sharp edge at the pin: the lane's input
buffer and hold buffer (125.2 ps), the setup time (21.9 ps) and the
capture clock's latency inside the lane (224.3 ps). In the flat run:

.. list-table::
   :header-rows: 1

   * - cause
     - ps
     - from
   * - the input buffer (``input1316``, BUFx2) slows with the 185 ps slew at the pin
     - 33.2
     - the lane alone at SS with 185 ps set at the pin and no derates: 158.4 ps to the register against 125.2
   * - 5% late derate on the lane's data path
     - 7.6
     - 166.0 ps flat against 158.4
   * - 5% early derate on the lane's capture clock tree
     - 7.9
     - 216.4 ps flat against 224.3
   * - total
     - 48.7
     - against 49.0 measured

The lane alone (``scripts/lane_input_gap.tcl`` on ``lane-release-7``,
with ``VIEW_BASIS`` and ``INPUT_SLEW``) gives the slew's share at other
slews: +15.6 ps at 150 ps and +45.4 ps at 305 ps, the largest lane input
slew in Release 1.0's top. The view was not mended, because the views
that the top's flow reads are part of the frozen build of Release 1.1.

What the level above must allow at a lane input, at SS, beyond the view's
setup arc:

- 5% of the lane's internal data delay and clock latency, about 16 ps at
  the ``cfg`` inputs,
- the input buffer's slowdown with the slew at the pin: about 16 ps at
  150 ps, 33 ps at 185 ps and 45 ps at 305 ps.

The same derates make hold at the lane inputs about 16 ps tighter at SS
than the view reads, while a slow edge only delays the data. Setup and
hold at the lane inputs are therefore taken from flat timing, which
passes at every corner in both modes in ``own-checks-8``.
