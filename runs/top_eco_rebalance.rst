Top ECO trial: the clock balance again after the full route
===========================================================

Why
---

In ``top-release-3`` the ECO's clock session balanced the core_clk
branches (clock gates, ungated tap buffers and lane pins) to mid-ranges
of 538.3 to 558.8 ps at SS on the first route's wires. The shift
session then took up every signal wire and routed the top again, and
the functional fix session read the branches on that route's extracted
wires at 503.8 to 564.6 ps (``column_gate4_tap0`` 567.9 to 527.2 ps,
``column_gate0_tap2`` 539.3 to 503.8 ps). Sign-off then failed setup at
SS by 16.9 ps on an APB path whose launch branch came 78 ps after its
capture branch (``runs/release_1_0_run3.rst``).

Change tried
------------

On a copy of ``top-release-3``'s ``6_3_eco`` database (the shift
session's full route), the functional fix session balanced the branches
once more before its slew and hold repair, with the clock session's
procedure (pads of the clock root buffer added in front of early
branches, earlier pads taken out of late ones, to the lowest target that
every branch can reach) in one round, since new pads have no wires until
the next route. The fix session and the finish stage followed unchanged,
at 8 threads (the release run's top stages ran at 12). The code is not
in the flow: the result below does not support it as it stands.

Run ``top-eco-trial-4``::

    Branch mid-ranges at SS: 503.8 to 564.6 ps
    Clock balance target at SS: 541.0 ps
    Branch mid-ranges at SS: 530.6 to 553.1 ps      (new pads judged on their pins)
    Clock balance pads removed: 6
    Clock balance pads: 25
    [INFO RSZ-0038] Inserted 24 buffers in 33 nets.
    [INFO RSZ-0032] Inserted 87 hold buffers.
    ECO: 130 cells added, 272 nets to route again
    fix session: 1 hold buffer; route on the guides, 0 violations

The first attempt was killed by the kernel's out-of-memory killer
during its route (18 GB, beside both top sign-off runs of the release)
and was run again alone.

Result
------

``signoff run --only parasitics,corners,slack,electrical,clocks,ir`` on
the trial's database (``top-eco-trial-4-signoff``; its ``ir`` check had
not ended after 37 minutes when the work was handed in, and gives no
figure here) and ``make flat-timing`` at SS in func on its parasitics
(``flat-timing-4``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-release-3``
     - ``top-eco-trial-4``
   * - sign-off setup at SS, func
     - -16.9 ps, 24 endpoints
     - -5.3 ps, 6 endpoints (``u_apb/core_addr[5]`` into ``answer_rdata[16]``)
   * - sign-off clocks
     - pass
     - pass
   * - flat skew across the hierarchy, SS
     - 79.6 ps
     - 45.6 ps
   * - flat insertion at SS
     - 578.8 ps
     - 566.8 ps
   * - flat setup at SS, func
     - -16.9 ps (the APB path)
     - -35.2 ps at ``u_lane7/u_regs/access_wdata[17]``
   * - hold cells (flow's count)
     - 778, 1.61%
     - 841, 1.73%

The balance halves the skew across the hierarchy and lowers the
insertion delay, but without setup repair after it, the pads that it
moves shift setup from path to path: ``column_gate4_tap0``, the launch
branch of the lanes' configuration bus, gained a pad (24 ps later) and
lane 7's pin lost one (23 ps earlier), so that path lost about 47 ps.

A weakness found on the way
---------------------------

On that path, flat timing and the top's sign-off, which times the
lanes through their views, disagree by far more than the flow's margins:

.. list-table::
   :header-rows: 1

   * - run
     - sign-off, setup at ``u_lane7/cfg_wdata[17]``
     - flat, setup at ``u_lane7/u_regs/access_wdata[17]``
   * - ``top-release-3``
     - +136.1 ps
     - +9.1 ps
   * - ``top-eco-trial-4``
     - +90.8 ps
     - -35.2 ps

The flat path (release databases, SS) shows why::

    place4611/Y (BUFx6f)        5 loads, 76.5 fF                      812.4
    u_lane7/input1314/A         slew 898.8 ps, wire 300.4 ps         1112.7
    u_lane7/input1314/Y (BUFx2)                        125.6 ps      1238.4

``lane_cfg_wdata[17]`` runs from one BUFx6f to five lanes, and at lane
7's input buffer flat timing reads 0.9 ns of slew and 300 ps of wire.
The lane's view gives its setup arc for the slews of its own
characterization, and sign-off's slew check at the top saw nothing over
0.32 ns (worst 0.310 ns), so either the top's wire past the lane's pin
is counted only in flat timing, or the flat run joins the two
parasitics files at the pin wrongly. Which of the two has not been
found yet. Until it is, the top's sign-off slack on paths into the
lanes is not to be trusted by itself: ``make flat-timing`` is the check
that reads them, and it passed on ``top-release-3`` with +9.1 ps on this
path.

Next
----

- Setup repair after the last full route (the fixfunc session), on the
  extracted wires, so that a balance there can be kept; under the
  incremental global route it stopped with GRT-0703 (``smoke-fixfunc-1``),
  which was on estimated wires of the tree stage's database.
- The view against flat discrepancy on the lanes' configuration inputs,
  and buffering of ``lane_cfg_*`` before its long branches.
