Top ECO: the fix session after the final route
==============================================

``top-signoff-3`` (on ``top-eco-2``) left shift hold at FF on three chain
links and one pin over the slew limit, and ``flat-timing-2`` read hold
at FF in func 1.5 ps short on a path from a lane's output::

    hold/shift/FF  -0.006 ns  u_deskew2/read_trail[5] -> delay_word[7][2]/SI
    hold/shift/FF  -0.006 ns  u_deskew2/out_data_a[22] -> delay_word[2][18]/SI
    hold/shift/FF  -0.000 ns  u_formatter/hold_record[1277] -> u_group0/slot[0][112]/SI
    slew                      0.331 ns at place4616/Y at SS (limit 0.32)
    flat, func FF  -1.5 ps    u_lane6/lane_data[0] -> g_input[6].data_reg[0]

The ECO stage had held these endpoints at +5 ps and the pin 10% under
the limit, on extracted wires, before its shift session routed every net
again from fresh guides.

Diagnosis
---------

The shift constraints were loaded on the database that enters the ECO's
functional session (``6_3_eco_clock``, the same in ``top-eco-2`` and in
every later run, since the clock session is unchanged) and each
endpoint's hold slack at FF was compared with ``top-signoff-3``'s. Of
the 5,725 endpoints under 25 ps in the flow, half moved by less than
0.1 ps and 99% by less than 2.7 ps; three chain links lost 17.7 to
21.2 ps::

    -21.2  u_formatter/u_group0/slot[0][112]/SI   flow 20.8   sign-off -0.4
    -17.7  u_deskew2/delay_word[2][18]/SI         flow 12.0   sign-off -5.7
    -17.7  u_deskew2/delay_word[7][2]/SI          flow 11.2   sign-off -6.5
    -11.3  lane_idle_seen[6]/SI                   flow 20.7   sign-off  9.4

On the routed database the flow's timer agrees with sign-off: the fix
session below read -6.46 ps on the first link, as ``top-signoff-3`` did.
The loss is made by the full route, which moves the wires of the clock
and of every net, and it falls on a few links. A margin wide enough for
them costs far more than they need (endpoints at FF on ``6_3_eco_clock``):

.. list-table::
   :header-rows: 1

   * - hold slack under
     - 5 ps
     - 8 ps
     - 10 ps
     - 12 ps
     - 15 ps
     - 20 ps
   * - chain links (SI pins)
     - 1
     - 11
     - 54
     - 322
     - 1,604
     - 4,904
   * - other endpoints, func
     - 39
     - 54
     - 93
     - 131
     - 217
     - 431

A trial with margins of 15 ps in func and 20 ps in shift
(``top-eco-trial-3``) inserted 1,834 and 3,335 hold buffers, which took
the top from 1,109 to 6,278 hold cells, about 12% of the cell area
against the limit of 8%. It was stopped before its route ended.

The flat hold miss has another cause: a lane's view holds only the
latest clock-to-output, and the path from the lane's output reads about
6.5 ps worse flat than through the view (``handoff-compare`` finds the
earliest clock-to-output up to 25.8 ps below the view's at SS).

Fix
---

- The ECO's margins go back to 5 ps for hold (slews 20%, setup 10 ps).
- The functional session takes the lanes' arcs 10% early for its hold
  repair, in place of the 5% of the constraints: about 10 ps at FF on a
  lane output's path, since the lane's clock tree lies inside its
  clock-to-output arcs. Sign-off's constraints are unchanged.
- A fourth session, ``fix``, runs on the routed database
  (``6_3_eco.odb`` to ``6_4_eco_fix.odb``, ``make eco-top``): it extracts
  the wires, repairs slews with a 10% margin and shift hold with a 5 ps
  margin, places the new cells with every other cell locked, updates the
  changed nets' guides by an incremental global route, and routes again
  on those guides.

Trials of the fix session on ``top-eco-2``
------------------------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - changes
     - route
     - shift hold at FF after
   * - ``eco-fix-trial-1``: old wires kept, changed nets' wires taken up
     - 7 slew buffers, 1 resized cell, 4 hold buffers (24 nets)
     - the router routed every net over the old wires: 928,690
       violations at 70% of its first pass; stopped
     - none
   * - ``eco-fix-trial-2``: every signal wire taken up, guides kept
     - the same
     - 43.5 minutes at 8 threads, 0 violations
     - -6.46 ps before, +5.00 ps after (flow, extracted wires)

The worst shift hold endpoints after ``eco-fix-trial-2``, on the flow's
extraction::

    u_formatter/u_ram_low/u_macro/ren_in          5.00 (MET)
    return_rdata[28]$_DFF_P_/SI                   5.60 (MET)
    u_formatter/u_ram_low/u_macro/waddr_in[4]     5.75 (MET)

Sign-off's verdict on the whole stage is that of the release run, which
builds the top through the four sessions from a clean checkout
(``runs/release_1_0.rst``). The second route of the fix session could in
turn move a few links; the release run's sign-off judges that.
