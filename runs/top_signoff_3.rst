Third sign-off of the top, after the closure rebuild
====================================================

``top-signoff-3`` ran on ``top-eco-2``, the top rebuilt from its power
grid with the new bump map and grid (``runs/top_ir_bumps.rst``), the HB
cells barred outside hold repair, the tree balanced against the lane's
corrected views and the ECO stage (``runs/clock_hierarchy.rst``,
``runs/top_eco.rst``), and the new shift constraints
(``runs/top_shift_rx_chains.rst``). It was recorded with ``--record`` in
``runs/signoff.csv``. The lane's run ``lane-signoff-6`` signs off the
unchanged ``lane-route-7`` again with the die-area goal.

::

    SIGNOFF PASS lta_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL lta_top (not signed off): 25 passed; failed: slack, clocks; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The ``clocks`` check failed only on its pending row for the ``trig_out``
port register, which nothing fails under any more, and the ``slack``
check also named three pending rows that pass now (setup at SS, hold at
FF in func, output hold in shift). Those rows are removed.

.. list-table::
   :header-rows: 1

   * - check
     - top-signoff-2
     - top-signoff-3
   * - setup, func SS
     - -0.006 ns (10 endpoints)
     - passes
   * - hold, func FF
     - -0.004 ns (5 SRAM inputs)
     - passes
   * - output hold, shift SS (lanes' rx chains)
     - -0.325 ns
     - passes
   * - hold, shift FF
     - -0.020 ns (trace_ready into a FIFO read enable)
     - -0.006 ns (3 deskew chain links)
   * - slew
     - 0.82 ns on one scan link, 51 pins up to 0.38 ns at SS
     - 0.331 ns on one pin at SS (limit 0.32)
   * - port skew, trig_out register
     - 51 ps from the mean (limit 44)
     - passes
   * - IR drop, VDD / VSS
     - 4.77% / 2.86%
     - 1.67% / 2.13% (limit 2.0%)
   * - DRC, LVS, routing, grid
     - pass
     - pass

Own checks on the final databases
---------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``flat-timing`` (``flat-timing-2``)
     - fails: hold -1.5 ps at FF in func, -6.5 ps at FF in shift; skew across the hierarchy 84.3 / 71.0 / 63.5 ps and insertion 585.9 / 445.5 / 366.4 ps at SS / TT / FF pass
   * - ``check-clock-lane``, ``check-clock-top``
     - pass; the top's own flip-flops read 75.8 ps of skew and 577.4 ps of insertion at SS, equal to the flat run's top group
   * - ``check-hold-lane``, ``check-hold-top``
     - pass, 4.49% and 2.35%
   * - ``check-vt-lane``, ``check-vt-top``
     - pass, 0.69% and 1.21%
   * - ``idle-power``
     - pass, 0.134 (lane) and 0.138 (top)
   * - ``check-reset-tree``
     - pass, every synchronizer at SS and FF
   * - ``scan-sim-lane``, ``scan-sim-top``, ``reset-sim``, ``reset-sim-gate``, ``prove-scan-select``, ``check-top-outline``
     - pass
   * - every failing case (``*-case``, ``*-fault``)
     - fails as intended
   * - ``handoff-compare``
     - fails: earliest clock-to-output and the chain-head latches are not in the views

What is still open stands in ``signoff/pending``. The SS IR figure on VSS
is 0.13% over the top's share at the deskew register files, where the
solver takes each macro's current at its M4 pin bars; VDD passes with
0.33% to spare.
