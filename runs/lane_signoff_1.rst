Lane to GDS and its first full sign-off run
===========================================

Runs ``lane-place-5`` to ``lane-signoff-1`` take the lane from the scan
netlist to GDS and through one full ``signoff run signoff/lta_lane.toml``
(both modes, SS, TT and FF). The point was to see every class of miss
once. Each class below has its cause and the change that followed; the
changes are in the next lane run, which is recorded in the table of runs.

Scan
----

Stitching now starts every chain with a DHLx1 latch, open while the
first flop's clock is high, and ends it in an AND gate with
``test_mode``. The tie cell and the port buffer that the RTL's constant
left on ``scan_out`` are removed with their nets, so a written netlist
has one driver on each port. The placed lane walks as::

    scan_in[0]   scan_out[0]  rx_clk     any        1271 flops   1 lockup latches and a head latch
    scan_in[1]   scan_out[1]  core_clk   any        2345 flops  79 lockup latches and a head latch

``make scan-sim-lane`` and ``make scan-sim-top`` flush every chain of the
placed databases with no mismatch (20 chains at the top, the longest of
6,385 flops). ``make reset-sim-gate`` now passes on the placed netlists
with each lane's rx_clk stopped in turn; before the gate, ``scan_out`` of
the stopped lane stayed unknown after reset.

Routing stall at the elastic buffer
-----------------------------------

``lane-route-2`` stopped converging after twelve passes::

    [INFO DRT-0199]   Number of violations = 8795.
    ...
    [INFO DRT-0199]   Number of violations = 820.
    [INFO DRT-0199]   Number of violations = 797.

All 820 markers of pass 10 lay within 5 um of the register file's pin
column (x = 45 to 50 um, y = 60 to 80 um): 505 end-of-line keep-outs,
97 shorts between neighbouring data bits, 60 rect-only markers on M4.
The macro's pins are 24 nm squares on M4, two tracks apart. The
floorplan had placed the macro at a row boundary, which put the pin
centres 22 nm off the M5 tracks and 18 nm off the M4 tracks, so every
access jogged towards its neighbour. The floorplans now move each macro,
and at the top each lane, by less than one track pitch onto the tracks,
away from the core edge it is flush with. With the same routing
settings the next lane routed clean:

.. list-table::
   :header-rows: 1

   * - Pass
     - lane-route-2 (off track)
     - lane-route-3 (on track)
   * - 0
     - 8,795
     - 7,771
   * - 1
     - 2,324
     - 1,238
   * - 2
     - 2,034
     - 830
   * - last
     - 797 after 12 passes, stopped
     - 0 after 7 passes

Idle power
----------

The idle-power script read the lane's tree database (``lane-cts-2``,
placement parasitics) at 0.200 of full load, against 0.15. Of the
0.79 mW idle figure, 0.27 mW was the ungated core_clk tree that fed
about ninety bank and counter gates. The register banks' gates now hang
behind one root gate that opens in the access cycle, the event counters'
behind one that opens with a valid word or an access. The second gate
level raised core_clk skew from 33.6 to 63.6 ps at SS (limit 80) and
left the capture register of ``cfg_wdata`` 12 ps short after the tree
(``lane-cts-3``); repair at global route took it to +0.2 ps.

First full sign-off run
-----------------------

``lane-signoff-1`` ran on the routed ``lane-route-3`` database. Setup and
hold in functional mode pass at all three corners (setup +9.9 ps at SS,
hold +6.4 ps at FF), DRC and LVS are clean, the router's checker finds
no marker, and 22 checks pass. Seven fail:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
     - Change
   * - gatesim
     - 0 of 22 items
     - every run stopped at time 0 on an RTL assertion of the top's trace
       FIFO, evaluated on the random state before the first reset
     - assertions start at their domain's first reset
   * - slack (shift)
     - hold -0.055 ns, 411 to 475 endpoints; removal -0.110 ns
     - hold on the scan flops' D inputs between the rx_clk and core_clk
       trees, which both carry scan_clk; removal from ``rx_rst_n`` into
       its synchronizer
     - D is never sampled with scan_en high (proved for every SDFH cell
       by ``scripts/prove_scan_select.sh``), so the shift constraints
       drop those checks; the raw resets are held high during shift
   * - electrical
     - slew up to 1.48 ns; 7 unbuffered ports
     - ``test_mode`` is a constant in functional mode, which hid its net
       from repair; the flow buffered no port
     - ports are buffered after stitching, and ``test_mode`` is freed for
       repair there
   * - ir
     - 1.19% on VDD at the register file (limit 1.0%)
     - two core M5 straps cross the macro's M4 supply bars
     - M5 straps at 1.08 um over the macro
   * - structure
     - 8 constant outputs
     - ``lane_tag[31:24]`` is reserved
     - listed under ``[[allow]]`` with the interface's reason
   * - exceptions
     - 1 of 14 matches no path
     - the false path to ``scan_out``, held low by ``test_mode`` now
     - removed
   * - record
     - no row
     - first run
     - the final run is made with ``--record``

Other figures of the run: 23,052 placed cells, 3,564.9 um2 of cell area,
7.07 mW at TT on the bench's workload, hold cells 1,380 (3.95% of cell
area by the flow's count, which misses buffers inside modules; the
project's ``make check-hold-lane`` counts them).

Second run
----------

``lane-signoff-2`` ran on the lane rebuilt with those changes
(``lane-route-4``, detailed route clean after eight passes) and was
recorded with ``--record`` in ``runs/signoff.csv``. 27 checks pass,
gatesim among them (22 of 22 runs on the synthesized and the final
netlist, from three random starts and from all ones). One fails::

    FAIL  electrical   12 of 13 items passed, 142 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1]

``buffer_ports`` skips inputs under case analysis, and the functional
constraints hold ``scan_in`` at 0. Placement now frees ``scan_in`` as
well while the ports are buffered; this lane was built before that
change, so the miss stands in ``signoff/pending`` until the lane is
rebuilt.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-signoff-1
     - lane-signoff-2
   * - setup, func, SS (ns)
     - +0.010
     - +0.052
   * - hold, worst of both modes and three corners (ns)
     - -0.110 (removal, shift)
     - +0.003 (shift, FF)
   * - static IR drop on VDD
     - 1.19%
     - 0.29%
   * - gatesim
     - 0 of 22
     - 22 of 22
   * - placed cells / cell area (um2)
     - 23,052 / 3,564.9
     - 23,018 / 3,558.5
