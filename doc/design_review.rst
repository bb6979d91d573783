Isaac-LTA design review
=======================

Each row is a fault in the plan that was shown with a concrete failing case, worked through step by step against the requirements. The plan, now the specification, was changed to fix each one, and no requirement was eased. R1 to R11 come from the review of the first plan, and R12 to R17 from a second pass over the plan as fixed. C1 to C6 come from the review of the closure work. P1 to P5 come from the review of the plan for the releases after Release 1.0, and S1 records the change of the IR shares that Release 1.0's drops called for. A row stays planned until the run that covers it exists. The status names the result of that run at the last landing.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 32 18 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Two sequencer states wait for flags on lanes 0 and 1. With 1 ns of skew the second flag arrives one cycle after the first, is compared with the old state's entry and is lost. A third transition in the next cycle finds no entry fetched.
     - high
     - Every flag vector is compared with both branches of the current state in the cycle it arrives. The final form reads both tables inside the state loop (R14).
     - bench run ``trigger`` (flags 0 to 3 cycles apart on one lane and across pairs, trigger within 1 to 6 cycles of arrival) and the sequencer assertions
     - passes
   * - R2
     - Software configures a lane while its rx gate is closed, rx_clk is stopped or ``rx_rst_n`` is low. The handshake into rx_clk never completes and APB hangs. A PHY reset also wipes the lane's settings.
     - high
     - Lane registers on the ungated core_clk branch, reset by ``core_rst_n`` only, behind write-enable gates. The rx logic reads them as synchronized levels, and a filter's control word crosses on a handshake that no access waits for. Every access ends in a fixed number of cycles, with ``cfg_err`` where the logic behind it is in reset.
     - bench run ``registers`` (every lane after idle, with rx_clk stopped, with rx_rst_n low and in the first cycle after release)
     - passes
   * - R3
     - With 0.3 ns of pair skew the two elastic-buffer synchronizers deliver word k of the two lanes -1 to +2 cycles apart. A trailing lane read without delay meets entry k before its write and takes the word from 32 entries earlier.
     - high
     - Word-indexed deskew with an occupancy check and a register delay on the trailing lane (8 cycles since R12).
     - bench runs ``deskew_g3`` and ``deskew_g2`` (skews 0, 0.3 ns both ways, 1 ns and 24 ns, lane clocks 40 to 380 ppm apart)
     - passes
   * - R4
     - Two capture-all lanes offer 1.25 G records/s against 0.8 G drained. The FIFO stays full, and the overflow record and a trigger record inside the overload compete with ordinary records and are lost.
     - medium
     - Entries kept back from ordinary records, priority trigger, overflow, ordinary. The overflow record carries the drop count and the time of the first drop. The reserve and the gap rule were reworked in R13.
     - bench runs ``overload`` and ``overload_stall``
     - passes
   * - R5
     - A 12-bit APB address reaches 1,024 words, while the two tables alone take 1,024 and the eight lane windows 2,048.
     - medium
     - 16-bit ``apb_paddr`` with the map in Isaac-LTA interface, section Top-level APB map.
     - bench run ``registers`` (first and last address of every window, accesses outside)
     - passes
   * - R6
     - ``rx_rst_n_2`` alone in mid-traffic drops the elastic-buffer write pointer from Gray 0001111 to 0, four bits at once. The unreset reader sees a mixed value and replays about 113 unwritten entries with random flags. ``core_rst_n`` alone replays words and ``trace_rst_n`` alone resends records.
     - high
     - Every two-sided crossing is reset from both domains through the AND of both raw resets. Ports stay closed until both sides are out of reset, and a reader treats its buffer as empty while the writer is in reset.
     - bench run ``resets``: ``rx_rst_n_3``, ``_1``, ``_0`` and ``_2`` in turn, ``core_rst_n``, ``trace_rst_n`` and ``presetn``, each alone in mid-traffic, with a lane word, an arm, a trace transfer or an APB setup in the first cycle after each release, checked against the model; lanes 4 to 7 are not reset in mid-traffic; bench run ``apb_core_reset``: 57 ``core_rst_n`` pulses and 6 ``presetn`` pulses alone while the master idles with its last write's address and data on the bus, after odd and even access counts, with pclk running and stopped, and 28 reads of ``ID`` set up in the first pclk cycle after the core_clk domain leaves reset; bench run ``deskew_idle``: all four pairs through electrical idle and a relock one block apart
     - passes
   * - R7
     - At power-up with no link the root gates close from the first reset edge, so synchronous-reset registers see no clock in reset. ``trig_out`` and the formatter write pointer keep power-up values and give a false trigger and random records.
     - high
     - Every root gate forced open while its domain is in reset and four cycles after release. Closing conditions come only from ungated registers with stated reset values.
     - four-state reset simulation in Icarus with all lanes idle and one rx_clk stopped; gate-level simulation from random starts
     - passes: make reset-sim (RTL) and make reset-sim-gate on the routed netlists of both levels; sign-off gatesim from three random starts and from all ones passes at both levels (lane-signoff-5, top-signoff-2, and again in lane-signoff-12 and top-signoff-10 on Release 1.0, with make reset-sim-gate in own-checks-6)
   * - R8
     - After reset all lanes are idle and the top gate is closed. A table write from APB reaches a macro with a stopped clock and is lost, and a one-cycle ``arm_in`` pulse into the gated sequencer is lost.
     - high
     - The top enable includes an open configuration or table access and a pending arm. ``arm_in`` is registered on the ungated branch. The bridge drives gated logic only once the gate is open.
     - bench run ``trigger`` (table writes and read-back from full idle, one-cycle arm_in, trigger)
     - passes
   * - R9
     - At the top, 540 SRAM inputs need two to three ``BUFx2`` each at FF, scan adds 1.4 to 4.8%, and 864 lane-to-top bits need three to five each if the top is 70 ps late. The total is 17 to 31% of standard-cell area against 8%.
     - high
     - ``HB1xp67`` to ``HB4xp67`` allowed for hold repair. SRAM drivers and receivers on the macro's own leaf. Column gates keep the boundary skew near 15 ps at FF. The share is reported split by term.
     - hold-buffer script at each level after routing
     - passes on the final databases of Release 1.0: lane 4.49% (scan 3.60%), top 2.91% (SRAM 0.90%, boundary 0.65%, scan 1.31%), make check-hold-lane and check-hold-top on lane-release-6 and top-release-6 (own-checks-6)
   * - R10
     - One top root gate must reach registers above lanes 0 and 7 and at the west end, 205 um apart. Top registers land 105 to 215 ps after lane registers at SS, and padding the top pushes the west-end ``trig_out`` register to 600 ps.
     - high
     - Nine copies of the top root gate, one at each trunk tap, under one registered enable. Trunk up to 250 ps and leaf up to 200 ps. The lane's latency is a hand-off figure, and the lane taps are lengthened if the levels must match.
     - clock scripts for insertion and skew at SS, TT and FF, flat timing script
     - passes: flat timing on Release 1.0 (own-checks-6, on top-release-6 with the lane of lane-release-6) reads 51.2 ps of skew across the hierarchy at SS, 43.4 at TT and 41.1 at FF, and 575.6 ps of insertion at SS, by the specification's definition (flat-timing-5 on the rebuild top-route-5 read 54.3 ps and 568.5 ps, flat-timing-3 on the third release run 79.6 ps and 578.8 ps; runs/clock_hierarchy.rst, runs/release_1_0_run6.rst)
   * - R11
     - A deskew entry is 46 bits and the lane word with its tag is 64. At 12 filters the flags alone take 12 of the 14 spare bits, and a tag that bypassed the buffer would run up to 15.5 words ahead of its word.
     - medium
     - A 14-bit tag defined after deskew. Match flags end at the trigger tap, ahead of deskew.
     - bench and synthesis at ``NUM_FILTERS`` = 12, which is the chosen value (runs ``lane-synth-3``, ``lane-filters-12``)
     - passes
   * - R12
     - Header removal leaves one empty rx_clk cycle in 33, placed by each lane's block alignment. At Gen2 it lasts 3.49 core_clk cycles. With almost no skew the lane that showed its marker first can reach its empty cycle first, and its word k then arrives after the trailing word has left a three-cycle delay. The pairing is lost. Tests with equal block alignment on both lanes pass.
     - high
     - Trailing delay of 8 cycles (4 edges for the empty cycle, 2 of synchronizer spread, 1 of write-to-read turnaround, 1 spare). The buffer then holds at most 23 of 32 entries at 24 ns of skew.
     - bench run ``deskew_g2`` with unequal block alignment on the two lanes of a pair
     - passes
   * - R13
     - Ordinary records arrive every core_clk cycle and the port drains 0.711 per cycle. Each drop next to the full FIFO opens a new gap whose overflow record takes a reserved entry, and then every freed entry by priority. Occupancy stays at 126 or above and no ordinary record is captured while the load lasts, although the throughput figure still reads 1.0. With ``trace_ready`` low, overflow records fill the reserve and the next trigger finds no room.
     - high
     - The last two entries are kept for trigger records only. A gap stays open until the FIFO holds at most 96 records, then its one overflow record is written and ordinary records are admitted again. Under sustained overload this gives one overflow record per 100 ordinary records.
     - bench runs ``overload`` (port ready) and ``overload_stall`` (trace_ready low), triggers inside the overload
     - passes
   * - R14
     - With the current and successor entries in registers and the tables outside the loop, each transition needs two cycles before its successors are registered. Five flags on consecutive cycles, each causing a transition, are evaluated in cycles 1, 2, 4, 6 and 8, and the last launches ``trig_out`` at edge 8 against the limit of 7. A further level of prefetch needs four reads per cycle from two single-port tables.
     - high
     - The table read is inside the state loop. The table output feeds the compare, and the selected next state addresses both tables. One transition per cycle, ``trig_out`` at edge 4 of 7. The loop leaves 888.8 - 239.8 - 55.0 - 26.7 = 567 ps for compare and select (estimate, typical-only SRAM model).
     - bench run ``trigger`` (a transition in consecutive cycles); setup timing of the loop at SS
     - bench passes; the loop meets setup at placement (top-place-9) and in the top's sign-off run, whose five worst setup misses at SS are all on the core reset fan-out (top-signoff-1)
   * - R15
     - A raw reset whose synchronizer output falls asynchronously drives the synchronous-reset logic of a running domain. If presetn falls near a core_clk edge while a lane write is presented, the request flop sees the reset one cycle after the address and data flops, and the lane takes a write with a cleared address. The lane's registers are not reset by presetn and keep the wrong value. RTL simulation, crossing checks and timing see nothing.
     - high
     - Every reset synchronizer retimes its output through two plain flops, and the domain's synchronous reset comes from the second, so every flop of a domain sees assertion at the same edge. The asynchronous stage is used only as the in-reset status of a domain whose clock may be stopped.
     - bench run ``resets``; a trace of every reset synchronizer in the final netlists and the slack from its second retiming flop to the flops it resets, with sign-off parasitics at SS and FF (``make check-reset-tree``). Gate-level simulation does not cover it, because its cells have no delay and the asynchronous fall reaches every flop at the same edge with or without the fix.
     - bench passes; make check-reset-tree passes on the Release 1.0 databases lane-release-6 and top-release-6 (own-checks-7), for all 10 synchronizers (4 in the lane, 6 at the top), and the figures that follow are from that run. The asynchronous stage reaches only status synchronizers, clock-gate enables, ports and the crossing flops that it holds in reset together with retime2 (99 in the lane, 1 at the top). Worst slack on the fan-out is +90.5 ps setup at SS and +33.2 ps hold at FF in the lane, and +16.1 ps setup at SS and +40.4 ps hold at FF at the top.
   * - R16
     - A lane in electrical idle with rx_clk stopped takes a configuration write whose update waits for rx_clk. A PHY reset then clears both sides of the crossing and the pending update is lost, while the register reads back the new value.
     - medium
     - No access waits for rx_clk. The rx logic reads the lane settings as synchronized levels, and a change of the encoding drops lock. A reset of either side clears both sides of each filter's control handshake, and the core side then launches the current register value, so after any reset the rx side uses the current values.
     - bench run ``registers`` (access with rx_clk stopped and with rx_rst_n low, then traffic); bench run ``lane_encoding_stopped`` (``LANE_CTRL`` encoding and ``strip_skp`` and filter 0 rewritten while rx_clk is stopped, then lock and counts at the new rate, Gen2 to Gen3 and Gen3 to Gen2); the lane filter's module bench in ``make bench-units``, whose synchronizer model delays each bit of a change by its own 2 or 3 edges, so that no word may meet a mix of two ``FILTER_CTRL`` settings
     - passes
   * - R17
     - With the sequencer disarmed and one lane active, the lane's last ordered set leaves the elastic buffer as the lane turns idle. The top enable falls while the word is still in deskew, link state or the formatter, and its record waits until a later wake-up with a late timestamp.
     - medium
     - The top column gates stay open for 31 cycles after the last activity, longer than the path from a lane output to the trace FIFO write. The counter is on the ungated branch.
     - first part of bench run ``idle``: one lane ends on a TS2 ordered set with the sequencer disarmed, and its records must reach the trace port with their own timestamps (TS2 record 120 to 124 cycles after the previous ordered set, the link's DOWN record 1 to 41 cycles after TS2)
     - passes; fails with a hold-off of 5 cycles or less, and cannot tell 8 from 31 at the ports, because the longest path from a lane to the trace FIFO is shorter than 8 cycles

Closure and hand-off review
---------------------------

The closure and hand-off plan was reviewed against the requirements and the project as it stood at commit 3847df6. Five faults and one wrong figure were shown, and each is fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 32 18 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C1
     - The top's balance pads are sized to the lane's hand-off latency of 187 to 227 ps at SS. One pad moves a lane by about 20 ps, and the last lane rebuild moved the lane's insertion by 31 ps. A lane rebuilt, or its scan mux moved, after the top's closure work has started in parallel leaves the top balanced to a stale lane. The grid, stitching and tree changes of separate top runs cannot be merged.
     - high
     - Faults are diagnosed on the routed databases first. The lane is rebuilt once with all its changes and signed off, then the top is rebuilt once with every change, and the ECO stage comes last.
     - the lane's views written again from its unchanged layout (lane-views-2, lane-signoff-6), one top rebuild from the power grid on those views (top-place-15 to top-route-4), the ECO stage last (top-eco-2), top-signoff-3
     - done; the lane's layout needed no change, only its views
   * - C2
     - With one functional view per corner, the chain ports of each level are timed against functional clocks, which are stopped in shift. In shift every branch runs on scan_clk, padded to about 500 ps at SS. The lane's functional view already left 8 chain ports unconstrained and gave the top's shift hold miss of -0.325 ns.
     - high
     - Hand-off Liberty for each corner in both modes, or a note that shift is timed flat at the level above. Each view is compared with the flat run at the chain ports.
     - ``make handoff`` and ``make handoff-compare`` on the final databases
     - views of both modes written at every corner from the release databases (handoff-1); the comparison (handoff-compare-1) agrees within 0.1 ps on setup and hold at every functional input and within 0.7 ps on every latest output arrival, and fails on the views' latest-only clock-to-output arcs and the latches at the chain heads (listed in the pending list)
   * - C3
     - A timing ECO with its own sign-off configuration leaves ``lta_top`` judging the database from before the ECO. An ECO run without limits judges none of its own nets.
     - medium
     - The timing ECO is the flow's last stage before the final database. It leaves the clock tree and the unchanged cells in place, and the top's own sign-off judges its result.
     - the top's sign-off on the final database written by the ECO stages (top-signoff-3, top-signoff-5 on the third release run, top-signoff-8 on the rebuild top-route-5, top-signoff-10 on Release 1.0)
     - done: the ECO stages are ``make eco-top`` and ``make eco-vt-top`` (threshold flavour swaps on the routed database), ahead of ``finish-top``; the lane has one too (``make eco-lane``, lane-signoff-9 and lane-signoff-12)
   * - C4
     - Estimates at placement and global route differed from the extracted figures by more than the misses. Skew across the hierarchy was 94 ps in the tree stage's estimate against 178 ps extracted, and slews passed at global route that fail at sign-off. The two clock scripts also define insertion differently (mean of early and late against late with derate), which differ by about 30 ps at 600 ps.
     - medium
     - Clock and timing fixes are judged by flat timing on the routed databases and by sign-off parasitics. Skew and insertion are defined once in the specification, and both scripts use that definition.
     - ``make flat-timing`` on the routed databases with sign-off parasitics; ``make check-clock-lane`` and ``check-clock-top`` on the final databases
     - done: both scripts use the specification's definition, and the top's own flip-flops read the same figures in both (75.8 ps of skew and 577.4 ps of insertion at SS)
   * - C5
     - R15 was listed as covered by gate-level simulation, whose cells have no delay, so it passes with or without the fix.
     - medium
     - A trace of every reset synchronizer in the final netlists and the sign-off slack on its fan-out (R15).
     - ``make check-reset-tree``
     - passes on lane-route-7 and top-route-3, on lane-release-3 and top-route-5, and on the Release 1.0 databases lane-release-6 and top-release-6 (own-checks-7, R15)
   * - C6
     - The top's cell limit was to move from 32,000 to 64,000. Sign-off reads that figure as the planned size and allows 1.5 times it, so 32,000 already allows 48,000 logic cells against 31,660 synthesized.
     - low
     - The limit stays at 32,000. The planned size is corrected to 32,000 in the specification only.
     - the specification's levels table; the size check of the top's sign-off
     - table corrected; the size check reads 26,563 logic cells against at most 48,000, with 32,000 planned (top-signoff-2, and the same in top-signoff-10)
   * - S1
     - The 3% limit on static IR drop was split as 1.0% in the lane and 2.0% at the top before either grid existed. Release 1.0 measured 0.28% in the lane and 2.11% at the top, on VSS at the deskew register files, so the top failed its share while no lane cell saw more than 2.11% + 0.28% = 2.39%.
     - medium
     - The shares are set again from the measured drops as 0.5% in the lane and 2.5% at the top, with the same sum. The register files stay the top's worst point and a listed weakness, with the cure that the IR record names.
     - the ``ir`` check of both levels' sign-off runs in Release 1.1
     - passes: lane 0.283% on VDD and 0.247% on VSS against 0.5% (lane-release-7-signoff), top 1.67% and 2.11% against 2.5% (top-release-7-signoff); a lane cell sees at most 2.39%
   * - P1
     - Release 1.0's run reached the top's verdicts after 7 h 40 min, and the hand-off views and own checks after it in series took about two hours more, so one ``make signoff`` ended near 9 h 50 min against an eight-hour build window, and Release 1.0's own tail was lost.
     - high
     - The own checks and the hand-off views start as soon as the databases and the sign-off parasitics that they read exist, beside the sign-off runs. Each level has one sign-off run, under the release bars. The top's tree and route run beside the lane's ECO stage on the views of the routed lane. The budget is six hours from an empty build folder, and a run cut off by a stop is resumed on the same build folder.
     - Release 1.1's ``make signoff`` from a clean checkout, with its times against the budget
     - done: make signoff of cc7946b from an empty build folder took 4 h 12 min against the 6 h budget, with the 24 own checks and the hand-off views beside the sign-off runs (runs/release_1_1.rst); its top run failed two configuration items, which 7f280b7 mends; a second run of that commit was stopped unfinished, and Release 1.2's first run of a0047b9 took 2 h 3 min to the top's ECO stage, where it stopped; its second pass on that build, with the lane's hold trim of 2eb5732, went from the lane's ECO stage to the last release verdict in 4 h 15 min (16:31 to 20:46) with two --record runs before the release runs, and was not one make signoff from an empty folder (runs/release_1_2.rst)
   * - P4
     - The lane's views hold only the latest clock-to-output, so the top's sign-off reads hold from a lane output up to 25.8 ps optimistic at SS against a top hold margin of +5.3 ps, and ``make handoff-compare`` fails again.
     - medium
     - Flat timing, which reads both netlists, is the gate for hold at the lane boundary. The views get early clock-to-output arcs if the timer reads them, and otherwise the comparison stays a listed miss with its figures.
     - ``make flat-timing`` and ``make handoff-compare`` in Release 1.1's ``make signoff``
     - flat timing passes hold at SS, TT and FF in both modes (own-checks-8, worst +4.3 ps at FF); the timer reads early arcs marked sdf_cond (runs/early_arcs.rst), the hand-off views carry them, and their functional views pass handoff-compare-3; the shift views still fail on the chain-head latches, and the top's shift views are late only (pending list, handoff_compare)
   * - P2
     - The formatter writes a trigger record in every cycle its trigger pulse is high. Stretching that register to ``trig_width`` + 1 cycles writes four records for one trigger at width 3, and with the trace FIFO at 126 entries counts two as lost, adds a false overflow record and loses the next real trigger.
     - medium
     - A port register of its own for the stretched ``trig_out``; the one-cycle pulse keeps feeding the formatter and the trigger count.
     - bench run ``trigger_width`` on the patched tree (one trigger at width 3 with the FIFO two entries from full: one trigger record, no drop, no overflow record), and its fault ``formatter_stretched`` (runs/trigger_width_bench.rst)
     - passes on the patched RTL; the fault fails the run
   * - P3
     - Every ``SEQ_CTRL`` write arms or disarms and rewrites ``start_state``, so a width set in that register would disarm a capture armed by ``arm_in``, or re-arm one that a stop branch ended.
     - medium
     - ``trig_width`` in ``TRIG_CTRL`` at 0x028, a register with no action bits, effective from the next trigger, with meeting rules for a width write beside a trigger.
     - bench run ``trigger_width`` (reset value, read-back, a ``SEQ_CTRL`` write leaves it alone, writes swept across the launch edge)
     - passes on the patched RTL
   * - P5
     - The ECO as first planned had no repair on extracted wires. The width register sits on the ungated branch and the counter on a gated column leaf, about 20 to 30 ps of OCV apart at FF against +4 ps of hold margin. ``[frozen]`` placement also counts the removed read-back cone cells and their repair buffers.
     - medium
     - A repair round on sign-off's parasitics (design rules, setup and hold at SS and FF, hold in shift) with only new and resized cells free, and the removed cone cells and buffers under ``except`` with reasons.
     - the ECO stage and its sign-off configuration
     - planned; not run, since Release 1.2 carries the width in its RTL and the ECO stays outside the build at 2a4e3cf, where its detailed route never finished (eco-trig-2)
