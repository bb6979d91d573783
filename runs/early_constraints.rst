Early sign-off of the constraints
=================================

CI runs ``signoff run --early`` on the placed lane and on the top's
synthesized netlist. The first runs on the placed lane (``lane-place-1``)
and on ``top-synth-3`` failed in the ``sdc`` check, with everything else
that they judged passing::

    FAIL  sdc          15 of 23 items passed, 59 s
      fail input_delay/func: cfg_addr[0], cfg_addr[1], cfg_addr[2] and 39 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.55] ns as written at SS)
      fail driver/func: cfg_addr[0], cfg_addr[1], cfg_addr[2] and 76 more: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver

The lane's limits hold no port budgets, since the lane's ports face the
top, not the board. We added the lane's own ``[[timing.port]]`` entries
to ``signoff/lta_lane.toml``, with the budgets that its constraints derive
from the top's:

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Budget (ns)
     - Derivation
   * - ``rx_data``, ``rx_valid``
     - func
     - 0.650
     - the top's 0.620 plus 0.030 of feed from the top's south edge
   * - ``cfg_*``, ``lane_*``
     - func
     - 0.550
     - flop to flop across the north edge; the lane keeps 0.312 of the
       0.862 ns left after uncertainty for its register beside the pin
   * - scan and all other pins
     - shift
     - 3.3
     - the top's 3.0 plus 0.3 of top-level route from the west edge

At the top, the locked entries name the board-facing ports in functional
mode only. We added a catch-all entry for the drivers and loads of the
clock, reset, scan and test pins, and shift-mode entries with the scan
budget for the functional pins, which the tester drives on scan_clk.

Two earlier findings of the flow's own checks shaped the constraints:

- ``check_setup`` counts an input without a delay as unconstrained even
  when ``set_max_delay`` bounds it. Each raw reset now has an input delay
  of 0 on its own clock, with the bound and the hold false path on top.
- A false path alone left ``scan_out`` unconstrained in functional mode.
  It now has an output delay of 0 on its chain's clock under the false
  path.

After the changes the lane's early run ends::

    PASS  sdc          23 of 23 items passed, 47 s
    SIGNOFF PARTIAL lta_lane (not signed off): 5 passed; ...
