Lane views and the top's shift mode
===================================

The lane is placed eight times at the top from its own Liberty view,
written by ``write_timing_model`` from the placed lane with the
functional constraints. In that view the lane's rx_clk logic is timed
against the lane's ``rx_clk`` pin. In shift mode the lane's own clock mux
replaces rx_clk with the lane's ``scan_clk`` pin, which the view cannot
show, so the top's early run found the lanes' rx_clk chains untimed::

    FAIL  constrained  18 of 19 items passed, 72 s
      fail endpoints/shift: 8 endpoints are unconstrained: scan_out[0], scan_out[10], scan_out[12], scan_out[14], scan_out[2] and 3 more

A first fix wrote the views with test_mode free and scan_clk defined, so
that every rx_clk arc had a scan_clk twin. The top's functional mode then
found the lanes' ``scan_clk`` pins unclocked, and the top's placement
(``top-place-2``) stopped in the flow's own check::

    Warning: There are 8 unclocked register/latch pins.
    Warning: There are 280 unconstrained endpoints.
    Error: place.tcl, 50 check_setup: some timing is unconstrained

The views are functional again, with two changes: the scan inputs lose
their case analysis and the scan outputs their false path before the
model is written, so that the chain pins keep their arcs. The top's shift
constraints time the ``rx_clk_N`` ports as further sources of scan_clk,
which stands for what each lane's mux does inside. The lanes' rx_clk
chains are then timed against scan_clk through the lane's own clock path
from its rx_clk pin; the top's route from ``scan_clk`` to the lane's
``scan_clk`` pin is not in that figure, so shift hold between a lane's
rx_clk chain and the top is an estimate until flat timing.

.. list-table::
   :header-rows: 1

   * - Lane view
     - Top early run, shift
     - Top placement, functional
   * - functional
     - 8 unconstrained endpoints
     - clean
   * - both clocks
     - clean
     - 8 unclocked pins, 280 unconstrained endpoints
   * - functional, chain arcs kept, rx_clk ports as scan_clk sources
     - clean (constrained 19 of 19)
     - clean (``top-place-4``)
