Lane placement at twelve filters
================================

Run ``lane-place-3`` is the first placement of the lane with
``NUM_FILTERS`` at 12 (``lane-synth-3``, 20,661 cells). The floorplan
sizes the core from the synthesized area at 54% in a 1:2 outline::

    core 54.49 x 109.08 um, placed utilization 0.595 (scan, taps and repair included)

The elastic buffer's register file sits flush with the east core edge in
the upper half, pins west. The lane inputs are on the south edge in bit
order; the configuration bus, the clock, reset and scan pins and the word
stream follow west to east along the north edge, the word stream above
the register file. ``scripts/check_floorplan.py`` passes.

Timing at SS with ideal clocks, 5% OCV, 3% uncertainty, scan flops and
clock gates: setup repair found nothing to do::

    [INFO RSZ-0098] No setup violations found
    worst slack max 130.22
    Cells 20775 (area 3270.9 um2): flops and latches 3704, hold 1, LVT 11901, RVT 8874, SLVT 0 (0.0%), taps 1156

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Clock
     - Depth
     - Startpoint
     - Endpoint
   * - +130.2
     - core_clk
     - 9
     - ``u_regs/error``
     - ``u_regs/g_filter[5].u_hits/high[7]``
   * - +155.0
     - core_clk
     - 1
     - ``u_out/lane_tag[9]``
     - ``lane_tag[9]`` (port, 550 ps budget)
   * - +587.9
     - path delay
     - 4
     - ``u_regs/g_filter[11].u_value_hi/value[4]``
     - ``g_filter[11].u_filter/byte_mismatch[4]``
   * - +730.8
     - rx_clk
     - 9
     - ``u_block_sync/header_offset[1]``
     - ``u_block_sync/out_lock_start``

The worst core_clk paths run from the configuration error flag into the
upper half of the hit counters. The crossings from the configuration
registers into the filters keep 588 ps of their 889 ps bound. Hold is not
repaired before the clock tree and is not judged here.
