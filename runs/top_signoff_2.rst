Second full sign-off of both levels
===================================

``lane-signoff-5`` ran on ``lane-route-7`` and ``top-signoff-2`` on
``top-route-3`` with that lane's routed views and GDS. The top's run was
recorded with ``--record`` in ``runs/signoff.csv``; the lane's figures
lie within 2% of the recorded ones. The changes behind both runs are in
``runs/lane_rx_pin.rst`` and ``runs/top_port_strip.rst``.

Lane
----

::

    SIGNOFF PASS lta_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +0.069 ns at SS (``cfg_req`` into the access register), hold
+0.005 ns in shift at FF, IR 0.29% on VDD, mutants 28 of 30 and 18 of
20, gatesim 22 of 22 runs, coverage 99.3% of lines and 98.1% of
branches.

Top
---

::

    SIGNOFF FAIL lta_top (not signed off): 24 passed; failed: slack, clocks, electrical, levels; open: ir

``levels`` failed only on its pending row, which the lane's pass made
stale, and electrical and clocks also named four rows that nothing fails
under any more (capacitance, port buffers, clock slew, shift port skew).
Those rows are removed.

.. list-table::
   :header-rows: 1

   * - check
     - top-signoff-1
     - top-signoff-2
   * - setup, func SS
     - -0.006 ns, 18 endpoints
     - -0.006 ns, 10 endpoints (formatter ``hold_valid`` into its record slots)
   * - hold, func
     - -0.145 ns SS, -0.101 ns FF (264 lane inputs)
     - -0.004 ns FF (5 SRAM data inputs)
   * - output hold, shift
     - -0.655 ns SS (172 outputs)
     - -0.325 ns SS (the 8 outputs of the lanes' rx chains)
   * - hold, shift
     - -0.001 ns FF
     - -0.020 ns FF (``trace_ready`` into a FIFO read enable), -0.003 ns SS and TT
   * - slew
     - 1.97 ns (scan head latch), 113 pins at SS
     - 0.82 ns (one scan link), 51 pins at SS
   * - capacitance
     - 116 fF on two scan inputs
     - passes
   * - port buffers
     - 293 ports without one
     - passes
   * - clock slew, TT
     - 89.7 ps
     - passes
   * - port skew
     - 0.82 ns in shift
     - shift passes; func SS: ``trig_out`` register 51 ps from the mean against 44 ps
   * - IR drop at the bump points
     - 11.0% VDD, 8.3% VSS
     - 4.77% VDD (``u_deskew3``), 2.86% VSS (``u_table0``)

The rest pass, among them bench, coverage, mutants, equiv, gatesim,
crossings, LVS, DRC, routing, power, macros, constrained, exceptions and
sdc.

Own checks on the final databases
---------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-sim-lane``, ``scan-sim-top``
     - pass, every chain flushed
   * - ``reset-sim``, ``reset-sim-gate``
     - pass
   * - ``check-hold-lane``, ``check-hold-top``
     - 4.49% and 2.19%
   * - ``check-vt-lane``, ``check-vt-top``
     - 0.69% and 2.05%
   * - ``check-top-outline``
     - 51.9%, channels 8.00 um
   * - ``idle-power``
     - lane 0.134, top 0.108
   * - ``check-clock-lane``, ``check-clock-top``
     - pass on the tree stages' estimates
   * - ``flat-timing``
     - fails: skew across the hierarchy 177.6 ps SS, 132.0 ps TT,
       104.9 ps FF; insertion 653.8 ps at SS; setup -5.8 ps SS; hold
       -3.7 ps func FF and -5.4 ps shift FF. Lane skew 62 to 67 ps at SS
       passes, and shift at SS and TT passes.

The failing cases ``reset-sim-fault``, ``scan-sim-fault``,
``check-clock-case``, ``check-hold-case``, ``check-vt-case``,
``check-top-outline-case``, ``prove-scan-select-case``,
``idle-power-fault`` and ``flat-timing-case`` were run on the same
databases. ``scan-sim-fault`` could first not make its fault on the new
lane, because the walked link ran through a hold buffer; the cut now
opens the SI pin whatever net it is on, and the case fails as intended.

What is left
------------

The top's misses are in the grid, the clock balance and a few picoseconds
of repair. The flat run shows what the views hide: the top's column
leaves alone spread 80 ps at SS, and the trunk, the leaves and the
balance pads reach 654 ps. The lanes' rx chains in shift need either a
shift-mode view of the lane or a delay on those eight outputs at the top.
