Top residual timing and the ECO stage
=====================================

``top-signoff-2`` left a few picoseconds of setup and hold, two kinds of
slew and one port register outside its budget::

    setup/func/SS        -0.006 ns  u_formatter/u_group0/slot[0][66]  (10 endpoints)
    hold/func/FF         -0.004 ns  u_table0 write data               (5 endpoints)
    hold/shift/FF        -0.020 ns  trace_ready into u_ram_low ren_in
    slew                  0.819 ns  u_apb/cfg_wdata[1]/SI, and 51 pins up to 0.38 ns at SS
    port_skew/func/SS     trig_out register 51 ps from the mean (limit 44)

Causes
------

- Setup: the formatter path ran ``hold_valid`` through an OR4, OR3 and
  AND4 into two fanout buffers in series, an ``HB3xp67`` (125 ps) and an
  ``HB1xp67`` (130 ps). The HB delay cells are freed for hold repair, and
  repair_design took 204 of them as fanout buffers at the top. The
  capture register also sat on a column gate copy 92 ps earlier than the
  launch register's (see ``runs/clock_hierarchy.rst``).
- Slew: the scan input of ``u_apb/cfg_wdata[1]`` was fed by a repeater
  455 um away (a chain link from the east end of the band to the APB
  block at the west edge), and 51 pins passed the global route's
  estimate and failed on extracted wires.
- Hold at the SRAM inputs: repaired with a 10 ps margin on the global
  route's estimate, and 4 ps short once extracted.
- Port skew: sign-off counts each port register from the mean arrival of
  all of the clock's registers. The ``trig_out`` register sat on column
  8's leaf, which arrived about 50 ps before the top's mean.

Fixes
-----

- The HB cells serve hold repair only at the top
  (``delay_cells_for_hold_only`` in ``flow/lta_top/settings.tcl``, the
  ``repair_hold`` procedure in ``flow/scripts/common.tcl``).
- A scripted ECO stage runs on the routed top before finishing
  (``flow/scripts/eco.tcl``, ``make eco-top``): the clock balance of
  ``runs/clock_hierarchy.rst`` first, which brings every branch, column
  8's included, near one latency, then repair_design with a 10% slew
  margin, setup repair with a 5 ps margin and hold repair with a 5 ps
  margin at SS and FF together, all on extracted wires with sign-off's
  extraction rules and cut resistances, then hold repair in shift with
  the shift constraints. Unchanged cells stay locked in place, and what
  the three sessions change is routed once at the end.

Two traps were met on the way. An ECO detailed route on the top takes
nearly as long as the first one (about 40 minutes at 8 threads), so the
sessions are not routed one by one. In shift, with ``test_mode`` held at
1, the kit's clock gates lose their clock arc, the registers behind them
are unclocked, and the timer crashed in ``report_worst_slack`` on the
lockup latches behind them; ``test_mode`` is freed in that session.

.. list-table:: ``top-route-4`` through the ECO sessions of ``top-eco-2`` (flow's own figures)
   :header-rows: 1

   * - session
     - changes
     - worst setup
     - worst hold
   * - clock
     - 33 pads added, 8 taken out, branch mid-ranges 483.6 to 583.2 ps, then 530.8 to 552.4 ps at SS
     -
     -
   * - functional
     - 21 slew buffers, 3 resized cells, 40 hold buffers
     - -94.3 ps, one scan link timed at core_clk in the flow's constraints; +6.0 ps elsewhere
     - +5.0 ps
   * - shift
     - 2 hold buffers, then the full route
     -
     - -6.5 ps in shift after the route (three deskew chain links), +18.3 ps in func

Result
------

``top-signoff-3``: setup +0.006 ns at SS, hold +0.005 ns at FF in func,
shift output hold of the rx chains passes, the ``trig_out`` register is
within its port skew, one pin reads 0.331 ns of slew at SS against
0.32 ns, and hold in shift at FF misses by 6 ps on three deskew chain
links whose wires the final route moved. The runs of the ECO stage that
failed (the incremental route's crash, and a shift session that stopped
on a report after routing and lost its database) are ``top-eco-1`` in
``runs/runs.csv``.
