Release 1.0: make signoff from a clean checkout
================================================

Commit ``05f3a97`` (a commit that is not in this repository's history: the machine it was built on was replaced before it landed; its flow files are those of ``07ad24f``, save the ECO fix session's slew margin at 10%) was cloned into an empty folder, with ``build/``
linked to an empty folder, and built from the RTL with::

    make -j3 signoff release JOBS=6 SIGNOFF_ARGS=--record

which synthesizes both levels, takes the lane to GDS and its views, the
top to GDS through its ECO stage, runs ``signoff run`` on each level
(``--record``, figures in ``runs/signoff.csv``), the hand-off views and
every own check, and, beside them, ``signoff run --release`` on each
level into ``build/signoff-release/``. Every OpenROAD stage ran at 8
threads. The runs are ``lane-release`` (flow), ``top-release`` (flow),
``lane-signoff-7`` and ``top-signoff-4`` (sign-off), and
``lane-release-signoff`` and ``top-release-signoff`` (release bars).

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - clone, synthesis of both levels
     - 06:28
     - 06:29
   * - lane: floorplan to GDS and its views (route 45 minutes)
     - 06:29
     - 07:19
   * - top: floorplan to placement, beside the lane
     - 06:29
     - 06:48
   * - lane sign-off and release runs, beside the top's flow
     - 07:19
     - 07:50
   * - top: tree, route (58 minutes)
     - 07:19
     - 08:22
   * - top ECO: clock, func, shift with its full route (51 minutes)
     - 08:22
     - 09:18
   * - top ECO: fix session with its route (48 minutes), finish
     - 09:18
     - 10:08
   * - top sign-off and release runs
     - 10:09
     - 11:32
   * - hand-off views and own checks
     - 11:32
     - running

The lane's database is the same as ``lane-route-7``'s, stage for stage
(the placed databases compare equal and the views of the routed lane
are the same files), and so is the top up to its ECO stage (placed
database equal to ``top-place-15``'s).

Top ECO stage
-------------

::

    clock  26 cells added (33 pads added, 8 taken out), target 541.2 ps at SS
    func   43 slew buffers, 10 cells resized, 148 hold buffers (lanes' arcs 10% early)
    shift  2 hold buffers; every signal wire taken up and routed again (0 violations)
    fix    shift hold -3.15 ps before; 4 slew buffers and 3 hold buffers;
           routed again on the guides (0 violations); shift hold +4.88 ps after (flow)

Verdicts
--------

::

    SIGNOFF PASS lta_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          (--release)
    SIGNOFF PASS lta_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record  (--record)
    SIGNOFF FAIL lta_top (not signed off): 26 passed; failed: slack, electrical; open: ir; not applicable: frozen, antenna, rebuilt, faults, record  (--record)
    SIGNOFF FAIL lta_top (not signed off): 27 passed; failed: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults  (--release)

The lane's figures equal ``lane-signoff-6``'s: setup +0.069 ns at SS,
hold +0.005 ns at FF in shift, IR 0.29%. The top's: setup +0.0003 ns at
SS, hold +0.0049 ns at FF in shift and -0.0075 ns at FF in func, IR
1.67% on VDD and 2.13% on VSS, 33,737 placed cells on 5,007.7 um2, DRC
and LVS clean, 143.9 mW at full load (estimate).

.. list-table:: What the top's runs fail
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack, hold/func/FF
     - -0.0075 ns, 4 of 7,506 endpoints, 0.0183 ns in all:
       ``u_timestamp/high_count[2]`` into ``u_apb/time_high_held[2]``
     - the capture register sits on the ``u_time_gate`` branch, which the
       clock balance padded, 79 ps after the launch register's branch at
       FF; the functional session repaired it to +5 ps, and the two full
       routes after it (shift and fix sessions) moved the clock trunk's
       wires (``core_clk_trunk2_0`` 77 ps on 24 fF). The fix session
       repairs shift hold only.
   * - electrical, slew at SS, both modes
     - 0.342 ns at ``place4561/Y`` (limit 0.32)
     - the fix session repaired slews on its own extraction with a 10%
       margin before its route, which moved this net again
   * - ir (open)
     - 2.13% on VSS, 14.9 mV at ``u_deskew2``'s register file; VDD 1.67%
     - see the pending row and ``runs/top_ir_bumps.rst``

Both top runs give the same figures. Shift hold, which ``top-signoff-3``
failed by 6 ps on three chain links, passes at every corner, and so does
setup.

Own checks
----------

The own checks ran after the sign-off runs, on the release's final
databases and sign-off parasitics (``build/checks/``). At the last
landing of this record they stood as follows; the rest were still
running and their results are not recorded here.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``reset-sim``, ``reset-sim-gate``, ``scan-sim-lane``, ``scan-sim-top``
     - pass
   * - ``check-clock-lane``
     - pass: 32.2 / 27.2 / 25.9 ps of skew and 283.6 / 208.5 / 166.8 ps of
       insertion at SS / TT / FF
   * - ``check-hold-lane``, ``check-hold-top``
     - pass: 4.49% and 2.57% (top: SRAM 0.93, port 0.00, boundary 0.45,
       scan 1.01, other 0.17)
   * - ``check-vt-lane``, ``check-vt-top``
     - pass: 0.69% and 1.23%
   * - ``check-top-outline``
     - pass
   * - every failing case run so far (``reset-sim-fault``,
       ``scan-sim-fault``, ``check-clock-case``, ``check-hold-case``,
       ``check-vt-case``, ``check-top-outline-case``)
     - fails as intended
   * - ``flat-timing``
     - fails: core_clk insertion 603.3 ps at SS (limit 600) and hold at
       FF in func, -7.5 ps on ``u_apb/time_high_held[2]`` (as sign-off).
       Passes: setup (+0.3 ps at SS), skew across the hierarchy 84.5 /
       71.4 / 64.6 ps and 30.9 ps in each lane at SS, insertion 463.0 ps
       at TT and 383.2 ps at FF, shift hold +23.9 / +11.4 / +4.9 ps at
       SS / TT / FF
   * - ``flat-timing-case``, ``idle-power``, ``prove-scan-select``,
       ``check-reset-tree`` and their failing cases
     - not finished
   * - ``make handoff``
     - ran before the own checks: every view written (GDS, LEF, netlists,
       SPEF, SDC, and Liberty at SS, TT and FF for func and shift at both
       levels)

What follows
------------

The flat insertion delay rose from 585.9 ps (``flat-timing-2``) to
603.3 ps at SS for the same reason. The two new misses come from the same cause as the old ones: each full
route moves the wires of every net, the clock's included, so a repair
made before it can be undone by a few picoseconds on a few endpoints.
The next step is a fix session that repairs both modes' hold (and setup)
on the final extraction, and a route after it that leaves the clock nets'
wires in place.
