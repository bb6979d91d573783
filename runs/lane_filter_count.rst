Lane size against NUM_FILTERS
=============================

The lane's planned size is 24,000 cells, and ``NUM_FILTERS`` (4 to 12) is
the parameter that moves it. We synthesized the lane RTL of the day at the
two ends of the range in a scratch build, with the flow's synthesis
settings (hierarchical, no adder map, ``-noabc``, LVT and RVT, SS):

.. list-table::
   :header-rows: 1

   * - NUM_FILTERS
     - Cells
     - Cell area (um2)
   * - 4
     - 10,351
     - 1,671.5
   * - 8 (lane-synth-2)
     - 15,521
     - 2,440.4
   * - 12
     - 20,649
     - 3,199.3

Each filter adds 1,287 cells and 191 um2: the comparator in
``lane_filter`` and its control synchronizer and clock gate in rx_clk, and
the value, mask and control banks and the hit counter in ``lane_regs``.
The three points lie on one line within 0.2%.

At 12 filters the lane comes to 20,649 cells, 86% of the plan and the
nearest that the accepted range reaches. The lane floorplan is sized from
the synthesized area, so the change needs no flow edit.

With ``NUM_FILTERS`` set to 12, the flow's own synthesis
(``lane-synth-3``) gives 20,661 cells and 3,199.4 um2, within 0.1% of the
scratch run.
