Lane clock trees, routing and GDS
=================================

Runs ``lane-cts-1``, ``lane-route-1`` and ``lane-final-1`` take the placed
lane (``lane-place-4``) to GDS with the flow's own stages
(``flow/scripts/cts.tcl``, ``route.tcl`` and ``finish.tcl``). From the tree
on, the slow and the fast corner are loaded together, and the flow reads
``constraints/lta_lane.flow.sdc``, which is the functional mode with
``scan_en`` free. The shift paths into the flops' scan inputs are then
timed on the functional trees, which carry scan_clk in shift, and get
their hold repair.

Clock trees
-----------

Both trees are built behind their root gates with BUFx12 (LVT) and
balanced levels, with clock wires estimated on M5. The register file's
``wclk`` and ``rclk`` are taken off the net before the tree and hung on
the leaf that clocks most of the registers on their side of the macro,
among the leaves of the net they were on, so the gating is unchanged::

    u_eb/u_ram/u_macro/wclk on clknet_leaf_24_rx_clk_gated_regs (9 of 64 registers)
    u_eb/u_ram/u_macro/rclk on clknet_3_7__leaf_core_clk_gated (11 of 83 registers)

The constraints are read again once the tree exists, so that the port
delays count from the mean clock arrival. Arrival at every register, as
the mean of early and late latency (``report_clock_trees``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Clock
     - SS min / max (ps)
     - SS skew (ps)
     - FF min / max (ps)
     - FF skew (ps)
   * - tree, after repair
     - core_clk
     - 237.6 / 271.3
     - 33.7
     - 129.2 / 152.1
     - 22.9
   * - tree, after repair
     - rx_clk
     - 321.5 / 352.3
     - 30.8
     - 177.1 / 203.3
     - 26.2
   * - global route
     - core_clk
     - 244.5 / 276.3
     - 31.8
     - 133.6 / 155.0
     - 21.5
   * - global route
     - rx_clk
     - 328.8 / 360.6
     - 31.8
     - 181.4 / 207.1
     - 25.6

The lane's core_clk limits are 80 ps of skew and 600 ps of insertion at
every register. ``make check-clock-lane`` holds the tree to them, and
``make check-clock-case`` shows the same check failing with limits of
5 ps and 100 ps::

    FAIL core_clk SS: 2428 registers, skew 33.7 ps (limit 5), insertion 271.3 ps (limit 100)
    FAIL core_clk FF: 2428 registers, skew 22.9 ps (limit 5), insertion 152.1 ps (limit 100)
    CLOCK TREE CHECK FAILED

Hold
----

Hold is repaired at SS and FF in one session with a margin of 20 ps.
After the tree, 2,946 endpoints missed it (worst -72 ps), and repair put
in 3,000 buffers::

    final |       0 |    3000 |            0 |    +8.3% |  20.004 |   0.000 | u_regs/g_filter[9].u_value_lo/value[25]$_SDFF_PN0_/SI
    Hold cells 2935, 299.5 um2, 8.02% of 3735.8 um2 of standard cells

.. list-table::
   :header-rows: 1

   * - Hold cells by load
     - Cells
     - Area (um2)
   * - scan input of the next flop in a chain
     - 2,727
     - 278.3
   * - from a lane input port
     - 73
     - 7.5
   * - other
     - 135
     - 13.8
   * - register file pins
     - 0
     - 0

Nine in ten hold cells sit on chain links, where the scan output of a
flop drives the scan input of its neighbour with no logic between them.
The share is just over the 8% target, so it is open.

Two scratch runs of the same stage, from the same placement, with
smaller margins show that most chain links have between 10 and 20 ps of
hold slack before repair:

.. list-table::
   :header-rows: 1

   * - Hold margin (ps)
     - Endpoints to repair
     - Buffers inserted
     - Hold cells, share of cell area
     - Hold WNS after repair (ps)
   * - 20 (lane-cts-1)
     - 2,946
     - 3,000
     - 8.02%
     - +19.5
   * - 10
     - 235
     - 286
     - 0.58%
     - +9.6
   * - 5
     - 183
     - 214
     - 0.42%
     - +4.8

The next lane run should use 10 ps in ``flow/lta_lane/settings.tcl``, as
long as the lane's sign-off shows that margin is enough at FF with
extracted wires. That has not been checked yet.

Routing
-------

Global routing on M2 to M6, with a layer adjustment of 0.25, left no
overflow, so the router wrote no congestion report. Its first timing, at
SS and FF with the constraints read after the tree, missed setup by
111 ps::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_intake/out_data[12]$_DFF_P_
    u_intake/out_data[12]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  840.82  951.90 -111.08 (VIOLATED)

The flow constraints time ``scan_en`` from core_clk, so its path into the
rx_clk flops falls under the crossing bound of 888.8 ps. Electrical
repair had built its net as a chain of fifteen buffers. Setup repair
at global route took the miss to +1.7 ps with 17 resized cells and
17 buffers. Hold repair then added 10 buffers (+20.0 ps). Neither
sign-off mode times ``scan_en``, so the next run should bound it more
loosely in the flow constraints and keep this repair for real paths.

Detailed routing was slow on the shared machine. Its first pass took
25 minutes and ended with 9,190 violations::

    [INFO DRT-0199]   Number of violations = 9190.

The second pass ended with 2,320 violations. The third pass was
running faster, and routing was still in progress when this record was
written.

The finishing stage and the hand-off views were run in a scratch
folder on the tree's database (placed, not routed) to test the scripts.
The first attempt stopped in fill::

    [ERROR DPL-0050] No fillers found for LVTN.

The rows hold cells of all three Vts, so the legalizer needs fillers of
each. ``fill_cells`` now lists them. With that change the stage placed
66,544 fillers, wrote the database, DEF and netlist, and streamed the
GDS with KLayout from the DEF's own folder. The register file was the
only empty cell (``GDS_ALLOW_EMPTY``). The SS view was then written from
that database. The routed database, the fill, the GDS, the hand-off views
and the lane's first full sign-off run are still to come. Until then the
top is placed against the lane's placed views.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Cells
     - Cell area (um2)
   * - lane-place-4
     - 0.000
     - 0.000
     - -0.007
     - 20,769
     - 3,272.3
   * - lane-cts-1
     - -0.002
     - -0.020
     - +0.020
     - 24,661
     - 3,735.8
   * - lane-route-1, global route before repair
     - -0.111
     - -14.194
     - +0.017
     - 
     - 
   * - lane-route-1, global route after repair
     - +0.002
     - 0.000
     - +0.020
     - 
     - 
