Isaac-LTA integration notes
===========================

``lta_top`` is delivered as one hard block of 511.81 x 217.08 um, routed on M1 to M7. It contains eight placements of the lane partition ``lta_lane`` (56.70 x 111.24 um, routed on M1 to M6) in a row along the south edge, and the top logic and SRAMs in the north band above them. The lanes are placed from one set of views and need no work at the level above. The chip level sees only the top's pins, its M7 supply straps and its timing views.

These notes give what the level above needs to place, feed, clock, reset and test the block. The figures come from Release 1.1 (commit cc7946b, ``runs/release_1_1.rst``) unless a line names another run. Its runs are the final databases ``lane-release-7`` and ``top-release-7``, their sign-off runs under the release bars ``lane-release-7-signoff`` and ``top-release-7-signoff``, the command's netlists and parasitics ``parasitics-lta_lane`` and ``parasitics-lta_top``, the own checks ``own-checks-8``, and the hand-off views of ``handoff-2`` and ``handoff-3`` with their comparisons ``handoff-compare-2`` and ``handoff-compare-3``. The lane of Release 1.1 equals Release 1.0's to the last digit of every sign-off figure, so lines that name Release 1.0's lane runs (``lane-release-6``, ``lane-signoff-12``) hold for it. Lines about the top that name Release 1.0's runs (``top-release-6``, ``top-signoff-10``, ``own-checks-6``, ``own-checks-7``, ``handoff-1``) were not measured again. Figures that rest on the SRAMs' typical-only models (IR drop, power, and paths into or out of an SRAM) are estimates.

Pins
----

Pin positions were read from the abstract LEF that ``handoff-1`` wrote from the final database of ``top-release-6``. Signal pins stand 0.096 um apart within a group. Inputs are budgeted with a ``BUFx2_ASAP7_75t_R`` driver and outputs with a 4 fF load, and all minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - edge and layer
     - pins
     - position along the edge (um)
     - clock
     - budget, func
     - budget, shift
   * - south, M5
     - ``rx_clk_N``, ``rx_rst_n_N``, ``rx_data_N[31:0]``, ``rx_valid_N`` (35 a lane, 280 in all)
     - one group of 3.26 um under each lane, in that order and in bit order (positions below)
     - ``rx_clk_N``
     - 620 ps in
     - 3.0 ns in (data and valid)
   * - north, M5
     - ``core_clk``, ``core_rst_n``
     - x = 255.900 and 258.876
     - ``core_clk``
     - clock, raw reset
     - held low, held high
   * - north, M5
     - ``trace_clk``, ``trace_rst_n``, ``trace_ready``, ``trace_valid``, ``trace_data[127:0]`` (132)
     - x = 348.348 to 360.924, not in bit order
     - ``trace_clk``
     - 625 ps out and in
     - 3.0 ns out and in
   * - west, M4
     - ``apb_*`` (85), ``pclk``, ``presetn``
     - y = 117.756 to 129.756
     - ``pclk``
     - 2.75 ns out and in
     - 3.0 ns out and in
   * - west, M4
     - ``trig_out``, ``arm_in``
     - y = 129.660 and 125.628
     - ``core_clk``
     - 400 ps out and in
     - 3.0 ns out and in
   * - west, M4
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - y = 125.916 to 129.564
     - ``scan_clk``
     - inputs held at 0, outputs low
     - 3.0 ns out and in

Each south group sits directly under the lane's input pins, so the feed into the lane is a short vertical wire through the port buffer strip. ``rx_clk_N`` is the westmost pin of group N, at x = 28.140, 92.844, 157.548, 222.252, 286.956, 351.660, 416.316 and 481.020 um for N = 0 to 7. Six west pins (``scan_in[19:16]`` and ``apb_paddr[1:0]``) stand apart from the others at y = 171.324 to 171.804 um. ``apb_paddr[1:0]`` are not read, because the APB address is a byte address.

Budgets count from the mean arrival of the port's clock at its registers, given under Clocks. The constraints take the register nearest that mean as the reference. The rx inputs are the exception. No top register is on ``rx_clk_N``, so they count from the ``rx_clk_N`` edge at the port, and the lane absorbs its rx_clk tree (see The lane at its pins). The raw resets are asserted asynchronously and need no timing from the level above. In shift the tester drives and strobes the functional pins on scan_clk with the scan budget, and ``scan_en`` and ``test_mode`` change only while all clocks are held low.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - mean arrival at the registers, SS / TT / FF
   * - ``core_clk``
     - 888.8 ps
     - 26.7 ps
     - 548.1 / 413.5 / 337.5 ps (``trig_out``, ``arm_in``)
   * - ``rx_clk_N``
     - 1,551.5 ps (Gen2 3,103 ps)
     - 46.6 ps
     - no top register (lane intake 301.5 / 217.0 / 169.8 ps behind the lane pin)
   * - ``trace_clk``
     - 1,250 ps
     - 37.5 ps
     - 136.2 / 98.8 / 77.8 ps
   * - ``pclk``
     - 5,000 ps
     - 150 ps
     - 94.0 / 68.5 / 54.0 ps
   * - ``scan_clk``
     - 10,000 ps, shift only
     - 300 ps
     - 769.2 / 586.9 / 483.1 ps

Hold uncertainty is 8 ps on all clocks. The arrivals are those of sign-off (``top-signoff-10``, and ``lane-signoff-12`` for the lane intake), with extracted parasitics, the 5% derate and the port driver.

core_clk insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~

The neighbours on core_clk must match the insertion delay from the ``core_clk`` port to the flip-flops of both levels. The reference figure is ``make flat-timing``, which times the final netlists and parasitics of both levels in one session. A flip-flop's latency is taken midway between its early and late arrival, as Isaac-LTA specification, section Clocks, defines it, over the core_clk flip-flops of both levels.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (latest flip-flop)
     - skew across the hierarchy
   * - SS
     - 589.7 ps
     - 46.4 ps
   * - TT
     - 443.7 ps
     - 37.3 ps
   * - FF
     - 364.8 ps
     - 37.8 ps

These come from ``make flat-timing`` in ``own-checks-8``, on the sign-off netlists and parasitics of ``top-release-7`` and ``lane-release-7``. The limits are 600 ps of insertion and 100 ps of skew across the hierarchy, and both are met at every corner. The margin on insertion at SS is 10.3 ps. At SS the mean arrivals of the top's flip-flops lie between 548.9 and 582.4 ps and the lanes' between 543.3 and 589.7 ps. A lane's own flip-flops spread at most 30.1 ps at SS, 26.5 ps at TT and 25.7 ps at FF (limit 80 ps).

Supplies and IR drop
--------------------

The top's supply pins are its M7 straps, 0.544 um wide, 89 VDD and 90 VSS, all running the core height. Their pitch follows the bump columns, with six straps of each rail per column of 34.12 um at 5.686 um. In the abstract of ``handoff-1`` a VSS strap stands 1.69 to 1.76 um left of each column's centre line and a VDD strap 1.08 to 1.15 um right of it. The lanes' supply pins are 21 M6 straps a rail, which the top's M7 straps reach through V6 arrays. The block occupies every layer up to M7.

The block is fed from package bumps, not from each strap. The package gives one bump of each rail per 2,500 um2. The bump map (``flow/scripts/bump_map.tcl``) is laid from the die outline: a checkerboard of 15 columns of 34.12 um and 6 rows of 36.18 um, VDD where the column and row indices sum to an even number and VSS elsewhere. Every outer row and column holds both rails, the first and last bump centres stand half a cell (17.06 um and 18.09 um) from the die edges, and each rail has 45 bumps, one per 2,469 um2, 1% denser than the package's figure because the cell counts are whole numbers. ``scripts/bump_sources.tcl`` writes the feed points into the top's sign-off configuration from the final grid, at three points 6 um apart on each M7 strap of a bump's rail that lies under the bump's 16 um opening, and it fails where a bump has no strap of its rail under it. In the abstract of ``handoff-1`` three straps of its rail lie under every bump, and ``top-signoff-10`` is fed at 405 points on each rail.

Static IR drop may be at most 3% per rail. The drops of the two levels add at a lane cell, so the limit is shared as 0.5% in the lane (3.5 mV at 0.7 V, from its M6 pins) and 2.5% at the top (17.5 mV, from the bumps to the lanes' pins). These shares come from the drops that Release 1.0 measured, 0.28% in the lane and 2.11% at the top, in place of a first split of 1.0% and 2.0% that was set before either grid existed. A lane cell sees at most the sum of both levels' drops, and a top cell the top's alone. The SRAMs draw their stated power for IR (3 mW per 64x64, 2 mW per 32x46, 5 mW per 256x64 or 128x64), so the IR figures are estimates.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - VDD
     - VSS
     - run
   * - lane, from its M6 pins
     - 0.5%
     - 0.283% (1.98 mV at ``u_eb/u_ram``)
     - 0.247% (1.73 mV)
     - ``lane-release-7-signoff``
   * - top, worst node
     - 2.5%
     - 1.67% (11.7 mV at ``u_sequencer/u_table0``)
     - 2.11% (14.8 mV at ``u_deskew2``'s register file)
     - ``top-release-7-signoff``

A lane cell sees at most 2.11% + 0.28% = 2.39% of the 3% per rail. The lane keeps 0.22% of its share and the top 0.39%.

The deskew register files remain the top's worst point and a weakness of the grid. Each draws 2 mW on 102 um2 under one M7 strap of each rail, 33 um from the nearest VSS bump. The record of the IR attempts (``runs/top_ir_bumps.rst``) names the cure: a bump of each rail within about 12 um of each register file, or denser M6 around the register files that keeps clear of the SRAMs that signal wires cross, with a rebuild of the top from its grid.

Power
-----

Full load is the bench's sustained workload with all eight lanes streaming. Idle is all lanes in electrical idle with the sequencer disarmed. All figures are at TT.

.. list-table::
   :header-rows: 1

   * - level
     - full load
     - idle
     - run
   * - lane, standard cells (``u_lane0``)
     - 3.865 mW
     - 0.520 mW
     - ``make idle-power`` in ``own-checks-8``, on ``lane-release-7`` with the TT SPEF of ``parasitics-lta_lane``
   * - top, standard cells of the top
     - 21.552 mW
     - 3.211 mW
     - ``make idle-power`` in ``own-checks-8``, on ``top-release-7`` with the TT SPEF of ``parasitics-lta_top``
   * - lane, all
     - 6.90 mW (SRAM figures estimated)
     - not measured
     - ``lane-release-7-signoff``
   * - top with lanes and SRAMs
     - 142.8 mW (SRAM figures estimated)
     - not measured
     - ``top-release-7-signoff``

Sign-off averages over the whole workload run, and ``make idle-power`` over its streaming window, so their standard-cell figures differ. If each lane draws what ``u_lane0`` draws, the block's standard cells take 52.5 mW at full load and 7.37 mW in idle.

.. list-table::
   :header-rows: 1

   * - level
     - hold buffers (limit under 8% of standard-cell area)
     - idle over full load (limit 0.15)
   * - lane
     - 4.49% (SRAM 0.26, port 0.51, boundary 0.12, scan 3.60)
     - 0.1344
   * - top
     - 2.96% (SRAM 0.90, port 0.00, boundary 0.70, scan 1.30, other 0.05)
     - 0.1490

The hold shares come from ``make check-hold-lane`` and ``make check-hold-top`` in ``own-checks-8``, on the final databases of ``lane-release-7`` and ``top-release-7``, and the ratios from the ``make idle-power`` run above.

Scan
----

There is one mode besides functional operation: scan shift at 100 MHz on ``scan_clk``. ``test_mode`` high selects scan_clk in the clock muxes (core_clk, trace_clk and pclk at the top, rx_clk in each lane), opens the clock gates and holds the synchronized resets inactive. ``scan_en`` high selects the scan input of the scan flops. In shift the raw resets are held high and the functional clocks held low. There is no capture mode.

The top has 20 chains. Chain 2N+k is lane N chain k, wired pin to pin, and chains 16 to 19 hold the top registers, one clock branch each. Lengths are from ``make scan-sim-top`` in ``own-checks-6``, on ``top-release-6`` with the lanes of ``lane-release-6``, which shifted all 20 chains end to end.

.. list-table::
   :header-rows: 1

   * - chains
     - registers
     - flops
     - lockup latches
     - inverting
   * - 0, 2, ... 14 (lane N chain 0)
     - lane rx_clk
     - 1,271
     - 2
     - yes
   * - 1, 3, ... 15 (lane N chain 1)
     - lane core_clk
     - 2,345
     - 6
     - yes
   * - 16
     - top core_clk, gated
     - 6,057
     - 13
     - yes
   * - 17
     - top core_clk, ungated
     - 118
     - 1
     - no
   * - 18
     - top trace_clk
     - 180
     - 1
     - no
   * - 19
     - top pclk
     - 96
     - 1
     - no

Chain 16 sets the shift time at 6,057 cycles, 60.6 us a load. Inverting chains deliver the complement of the bit shifted in. Each chain starts with a latch at its ``scan_in`` (a lane chain at the lane's pin), transparent while its first flop's clock is high, so the first flop takes the value held since the falling edge and the 0 ns minimum input delay needs no hold buffers. Further lockup latches sit where a chain changes clock branch. Each ``scan_out`` is ANDed with ``test_mode`` (inside the lane for chains 0 to 15) and stays low in functional operation. Shift overwrites the registers, so functional operation after a scan session starts with the power-up sequence below.

Shift timing of the lanes' rx chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In shift a lane's rx chain runs on scan_clk, which enters at the lane's ``scan_clk`` pin and passes the lane's clock mux, while the lane's view times that chain from its ``rx_clk`` pin. The top's shift constraints therefore put a clock ``scan_clk_rx_N`` on each lane's ``rx_clk`` pin, with scan_clk's period and edges, whose early and late source latency is scan_clk's arrival at the same lane's ``scan_clk`` pin at the corner being timed. The ``rx_clk_N`` ports are unused in shift and take the scan budget. The model leaves out the AND gate in front of the lane's mux, one gate delay. ``make flat-timing`` times the lanes' netlists with that gate and is the reference for these paths.

A level above that reads the top's views in shift sees these chains through the top's own shift view, whose arcs count from ``scan_clk``.

Resets
------

All resets are active low, asserted asynchronously and released through the reset synchronizer of their domain. A domain enters its synchronous reset two edges of its clock after the raw reset falls and leaves it four edges after the raw reset rises. A domain whose clock is stopped is held in reset while its raw reset is low. A crossing that keeps state on both sides is reset when either side's raw reset is low, and the port in front of it stays closed until both sides are out of reset. The full rules are in Isaac-LTA interface, section Resets.

.. list-table::
   :header-rows: 1

   * - reset alone
     - clears
     - keeps
     - after release
   * - ``rx_rst_n_N``
     - lane N decode state, lock, filter windows, its elastic buffer
     - lane N registers and counters, everything else
     - lane N hunts and locks again. Its pair flags a pairing error (``DESKEW_STATUS``, write 1 to clear) and its link direction reads ``DOWN`` until training is seen again.
   * - ``core_rst_n``
     - all core_clk state: lane and top registers, counters, elastic buffers, deskew, link state, sequencer (disarmed), trace FIFO, timestamp
     - sequencer tables
     - software writes the lane and top registers again. ``LANE_CTRL.enable`` is 0, so the lanes stop decoding. The timestamp restarts at 0.
   * - ``trace_rst_n``
     - trace FIFO and its records, trace port
     - everything else
     - ordinary records made meanwhile are dropped and counted, trigger records wait in their queue while it has room, and an overflow record follows the release
   * - ``presetn``
     - APB slave and bridge, the access in flight
     - all registers
     - the APB master repeats the lost access

The sequence at power-up is the following:

1. Hold ``test_mode``, ``scan_en``, ``scan_clk`` and ``scan_in`` low, and all raw resets low, from power-on.
2. Start ``core_clk``, ``trace_clk`` and ``pclk``. ``rx_clk_N`` may start later, since a lane's rx domain stays in reset until its clock has run four edges after the release.
3. Keep each raw reset low for at least three edges of its running clock (two for the synchronizer and one for the registers). The testbench holds all of them low together for 60 ns, which is 12 ``pclk`` cycles.
4. Release the raw resets in any order. An APB access ends with ``apb_pslverr`` until the core_clk domain is out of reset, and an access in the first cycle after that is handled normally.
5. Write each sequencer table entry that can be reached from ``start_state`` before arming, since the tables power up random and no reset clears them. Then program the lanes, deskew and record enables.

A single reset alone follows steps 3 and 4 for its domain while the others keep running, and the table above gives what must be restored after it. A reset may be applied in mid-traffic and no port takes a transfer while the logic behind it is in reset. The testbench checks each reset alone in mid-traffic and an access in the first cycle after each release (bench run ``resets``, passing in ``top-signoff-10`` on the RTL and on the final netlist).

``make check-reset-tree`` in ``own-checks-7`` checks the structure and fan-out of every reset synchronizer on the sign-off netlists of both levels, and times each synchronized reset to the flops it clears at SS and FF. All pass. The least setup slack is +16.1 ps at SS, on the top's core_clk reset (5,355 flops), and the least hold slack +33.2 ps at FF, on a lane's rx_clk reset.

The lane at its pins
--------------------

The lane is hardened once and placed eight times in orientation R0 at y = 4.32 um, with lane N at x = 1.104, 65.808, 130.512, 195.216, 259.920, 324.624, 389.280 and 453.984 um. All its signal pins are on M5. The 35 lane input pins run along the south edge at x = 27.036 to 30.300 um of the lane, and the 159 core-side pins along the north edge at x = 19.068 to 48.444 um (configuration bus in the west, clock, reset and scan at the centre, word stream and status in the east). Its supply pins are 21 M6 straps a rail.

The lane's sign-off holds it to these budgets at its pins (SIGNOFF PASS in ``lane-signoff-12``, and under the release bars in ``lane-release-6-signoff``; the slacks of the table are ``lane-signoff-12``'s), with 0 ns minimum delays and the same drivers and loads as the top:

.. list-table::
   :header-rows: 1

   * - pins
     - clock
     - budget, func
     - budget, shift
     - counted from
     - worst setup slack at SS
   * - ``rx_data``, ``rx_valid``
     - ``rx_clk``
     - 650 ps in (the top's 620 ps plus 30 ps of feed)
     - 3.3 ns in
     - the ``rx_clk`` pin
     - +0.365 ns
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - ``core_clk``
     - 550 ps in
     - 3.3 ns in
     - mean arrival
     - +0.068 ns
   * - ``lane_*``, ``cfg_ack``, ``cfg_err``, ``cfg_rdata``
     - ``core_clk``
     - 550 ps out
     - 3.3 ns out
     - mean arrival
     - +0.079 ns
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - ``scan_clk``
     - held low
     - 3.3 ns in and out (the top's 3.0 ns plus 0.3 ns of route)
     - mean arrival
     - passes

The views' setup and hold arcs at the inputs are single values, made with a ``BUFx2_ASAP7_75t_R`` driving each input, and their pins carry no slew limit of their own. A level that times the lane through its views must therefore keep the slew at every lane input within the library's limit (320 ps at SS), as the top's constraints do with a design-wide ``set_max_transition 320``. Without it, the top brought up to 1.47 ns of slew to 122 lane inputs (``cfg_wdata``, ``cfg_addr``, ``cfg_write``, ``scan_in``) on the parasitics of the earlier run ``top-signoff-5``, and flat timing read a ``cfg_wdata`` path into lane 7 127 ps slower than the view did, since the lane's input buffer slows with the slew it receives. In ``top-signoff-10`` no pin exceeds the limit (worst 305.7 ps at SS).

On Release 1.1's databases flat timing reads the lane boundary tighter than the views do. Its worst setup slack into lane 7's ``cfg_wdata[19]`` is +52.2 ps at SS, where the top timed through the lane's view reads +101.2 ps (``lane-input-gap-1``, ``runs/lane_input_gap.rst``). The view's setup arc is a single value written at a sharp edge without derates. Of the 49.0 ps, 33.2 ps come from the 185 ps slew at the pin, which slows the lane's input buffer, and 15.5 ps from the 5% derates on the lane's own data path and clock tree. A level that times the lane through its views must allow, at SS, 5% of the lane's internal path (about 16 ps at the ``cfg`` inputs) and the input buffer's slowdown with the slew at the pin (about 16 ps at 150 ps, 33 ps at 185 ps and 45 ps at 305 ps). The same derates make hold at the lane inputs about 16 ps tighter at SS than the view reads. Setup and hold at the lane boundary are therefore taken from flat timing, which passes at SS, TT and FF in both modes in ``own-checks-8`` (worst setup +13.8 ps at SS, worst hold +4.3 ps at FF at an SRAM data input of ``u_deskew0``).

Worst hold slack in ``lane-signoff-12`` is +0.0083 ns in func and +0.0074 ns in shift, both at FF, and worst setup slack in func +0.068 ns at SS. Each north pin is registered beside the pin on both sides of the boundary, and the split of the core_clk period between the levels is derived in Isaac-LTA specification, section Lane boundary.

The hand-off latency is the clock-tree path from the lane's clock pin to its registers in its timing views, written by ``make views-lane`` from the final database of ``lane-release-6`` with its extracted wires, without derate or port driver. The functional views of ``handoff-1`` hold the same figures:

.. list-table::
   :header-rows: 1

   * - view corner
     - conditions
     - ``core_clk``
     - ``rx_clk``
     - ``core_clk`` pin capacitance
   * - SS
     - 0.63 V, 100 C
     - 218.9 to 266.9 ps
     - 251.7 to 303.6 ps
     - 5.08 fF
   * - TT
     - 0.70 V, 25 C
     - 160.7 to 198.7 ps
     - 183.6 to 219.7 ps
     - 5.20 fF
   * - FF
     - 0.77 V, 0 C
     - 126.7 to 159.5 ps
     - 144.3 to 172.7 ps
     - 5.38 fF

With the BUFx2 driver and the derate, ``lane-signoff-12`` places the mean core_clk arrival at the lane's registers at 271.2 ps (SS), 196.9 ps (TT) and 155.6 ps (FF). The skew among a lane's flip-flops in flat timing is given under core_clk insertion delay. The views of ``make views-lane``, which the top's flow and sign-off read, are written in functional mode. The scan inputs and ``test_mode`` are freed before writing so that the chain pins keep their arcs, and ``scan_clk`` has no arcs in the view.

Hand-off views
--------------

``make handoff`` writes the hand-off of each level into ``build/handoff/NAME/`` from its final database and the parasitics that sign-off extracted from it:

- GDS of the final layout (the top's with the lane's layout merged)
- the abstract LEF, with pins, supply straps and obstructions
- Liberty timing views at SS, TT and FF, one for ``func`` and one for ``shift`` at each corner, each written in a session of its own without port drivers or derates
- the final Verilog netlist, and the netlist with supply pins for LVS
- SPEF at each corner (the kit has one set of extraction rules, so the three files hold the same extraction)
- SDC for both modes as sign-off reads them, with the common file they source

Each clock-to-output arc of the hand-off views has a second timing group with the earliest delay, marked ``sdf_cond "early"`` (``flow/scripts/early_arcs.tcl``), which OpenSTA takes for hold checks while setup takes the latest (``runs/early_arcs.rst``). The top's shift views hold the latest delay only, because the script refused them where its late figure at ``scan_out[0]`` differed from the view's by 8.4 ps. The views that the top's own flow and sign-off read are written without early arcs.

``make handoff-compare`` times each view of both levels against its netlist with the same parasitics and port constraints. With early arcs (``handoff-compare-3``, on the views of ``handoff-3``), the functional views of both levels agree with their netlists on every port group at SS, TT and FF, within the 5 ps tolerance. Two things still make the comparison fail, and the level above must allow for them:

- The chain heads are lockup latches. The view turns each into a rising-edge setup arc that gives 4.95 to 5.00 ns more setup slack at ``scan_in`` than the netlist, so setup at ``scan_in`` must be taken from flat timing.
- In the top's shift views, the earliest arrivals at the outputs are later than the netlist's by up to 117.5 ps at ``apb_pready`` at SS (``handoff-compare-2``, late-only views), so a reader's shift hold checks at the top's outputs are optimistic by that much.

Open at hand-off
----------------

Both levels give SIGNOFF PASS under the release bars on the IR shares of 0.5% and 2.5% (``lane-release-7-signoff``, and ``top-release-7-signoff-2`` on the same databases with the configuration of commit 7f280b7). The weaknesses that remain:

- The hand-off views hold no latch at the chain heads, and the top's shift views no early arcs (``signoff/pending``, ``handoff_compare``; see Hand-off views).
- The deskew register files are the top's worst IR point, 2.11% of the 2.5% share on VSS (see Supplies and IR drop).
- The views' arcs at the lane's inputs are single values without derates, so setup and hold at the lane boundary are taken from flat timing (see the lane's timing).
- The top is routed against the placed lane's abstract, which its database keeps from the floorplan. Its obstructions end 0.27 um short of the routed lane's east edge. The merged GDS passes DRC and LVS.
