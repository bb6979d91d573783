Top to GDS and its first full sign-off run
==========================================

Runs ``top-synth-6`` to ``top-signoff-1`` take the top from synthesis to
GDS with the lane of ``lane-route-4`` merged, and through one full
``signoff run signoff/lta_top.toml``. The top's clock trees are recorded
in ``runs/top_clock_tree.rst``.

Congestion beside lane 0
------------------------

The first global route of a trial tree database stopped::

    [ERROR GRT-0116] Global routing finished with congestion.

All 809 congested gcells had no horizontal capacity, in the lane row
west of and over lane 0: the APB and scan pins had been spread over the
whole west edge, and beside the lane row a wire can leave the edge only
on M7, which runs upright. The same report showed a tie net of 1,261
loads in the formatter. The west pins now stay within the north band,
and synthesis carries constants across module boundaries
(``SYNTH_OPT_HIER``), which took the top from 33,034 to 31,648 cells
(``top-synth-6``). Hold buffers on the lane inputs, which can only stand
in the north band and drag the net over a lane, are kept out at the
tree and at global route. ``top-route-1`` then routed without overflow,
and detailed routing was clean after seven passes::

    11595, 1419, 953, 20, 1, 1, 0

Sign-off
--------

``top-signoff-1`` ran on ``top-route-1`` with the lane's routed views.
It was recorded with ``--record`` in ``runs/signoff.csv``. 23 checks
pass, among them bench, coverage, mutants, equiv, gatesim (22 of 22 runs
from random starts and all ones), crossings, LVS, DRC (229 of 1,144
windows), routing, power, macros, constrained, exceptions and sdc. Six
fail (levels only because the lane's run ended FAIL):

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack, func
     - setup -0.006 ns at SS (18 endpoints); hold -0.145 ns at SS and
       -0.101 ns at FF (264 endpoints)
     - the setup misses sit behind the core_clk reset synchronizer's
       retimed output; the hold misses are the lane inputs, whose budget
       the top counts from the lane's clock pin while the lane's rx
       registers see its rx tree 108 to 248 ps later
   * - slack, shift
     - output hold -0.655 ns at SS (172 of 184 outputs); one chain link
       -0.001 ns at FF
     - shift outputs count from the mean scan_clk arrival, and the pclk
       and trace_clk trees and the unbuffered scan_clk net launch 0.5 to
       0.8 ns ahead of the core_clk trunk
   * - clocks
     - clock slew 89.7 ps at TT on 20 sequencer registers (limit 60);
       port registers up to 0.82 ns from the mean in shift (limit 0.5)
     - one overloaded leaf; the same tree spread in shift
   * - electrical
     - slews up to 1.97 ns, scan_in[13] and [14] over their capacitance
       limit, 293 ports with no buffer
     - scan ports were under case analysis when ports were buffered
       (fixed in the flow), scan_clk has no tree of its own, and the lane
       inputs run straight into the lanes, whose row has no rows
   * - structure
     - ``apb_paddr[1:0]`` unread
     - listed since; ``--only structure`` passes with the entry
   * - ir
     - error: feed points on no wire; with the points written again,
       11.0% on VDD and 8.3% on VSS (77.1 mV at ``u_deskew2``'s register
       file) against 2.0% (``signoff --only power,ir``, 143.6 mW in all)
     - the first points came from an earlier floorplan of the top; the
       grid ends in M7 straps 10.8 um apart, and the north band's macros
       sit 40 um beyond the last row of bumps

The project's own checks on the routed top (``6_final``):

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Result
   * - ``check-hold-top``
     - 1,410 cells, 2.96% of 4,837 um2 (SRAM 1.88%, scan 1.03%, port 0.00%)
     - pass
   * - ``check-vt-top``
     - SLVT 1.47% of 31,965 cells
     - pass
   * - ``check-top-outline``
     - utilization 0.519 of a 109,534 um2 core, seven channels of 8.00 um with no cells
     - pass
   * - ``scan-sim-top`` (routed lane and top)
     - 20 chains, the longest of 6,385 flops, no mismatch
     - pass
   * - ``reset-sim-gate`` (routed lane and top)
     - no control output unknown after reset, each lane's rx_clk stopped in turn
     - pass
   * - ``idle-power`` (TT SPEF of both levels)
     - top 0.107 (2.150 of 20.152 mW), lane 0.156 (0.616 of 3.942 mW)
     - top pass, lane fail
   * - ``flat-timing``
     - parasitics not annotated: 306,638 names of the top's SPEF not found
     - could not run

The lane inputs' hold is the largest class. The fix belongs in the lane,
whose rx inputs should be timed against the pin (``against = "pin"``) so
that its own flow repairs them beside the intake registers, where rows
exist. The shift-mode classes call for a scan_clk tree of its own and a
balance of the trees in shift. Flat timing could not run: the netlists
that signoff writes and its SPEFs (divider ``|``) did not match by name,
which ``scripts/flat_timing.tcl`` reports as a failure, so the skew and
insertion across the hierarchy rest on the tree stage's estimate
(115.8 ps and 580.1 ps at SS).
