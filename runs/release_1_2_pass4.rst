Release 1.2, fourth layout: filter settings over a PHY reset, the core_clk trunk and its pads
=============================================================================================

Testing at the ports of the third layout's RTL found one more fault in
the filters' ``FILTER_CTRL`` handshake, and the third layout's own checks
missed two clock targets that Release 1.1 had met: flat core_clk
insertion (616.5 ps at SS against 600) and the top's idle ratio (0.1509
against 0.15). This record covers the repair, its test, the causes of
both misses in the layout, and the fourth layout of both levels
(commits ``f9f6afa`` for the RTL and ``8c15bc0`` for the flow).

Filter settings after an rx_rst_n pulse with core_clk stopped
--------------------------------------------------------------

The handshake of each filter was reset from the AND of both raw resets
on both sides, like the crossings that carry data. An ``rx_rst_n`` pulse
therefore cleared the rx side's loaded copy at once, while the core side,
whose retimed reset needs core_clk edges, launched the settings again
only once core_clk ran. The elastic buffer's write side accepts words as
soon as it sees the read side's status released, two core_clk edges
after core_clk starts, and the launched word arrives a few rx_clk cycles
later. The first words were compared with an enable of 0: an enabled
filter with mask 0 counted 4 or 5 hits fewer than ``WORD_COUNT``.

The handshake now takes ``core_rst_n`` alone, on both sides. The rx side
has its own synchronizer of ``core_rst_n`` on ``rx_clk`` (``u_rx_copy_reset``),
and the core side uses the lane's core domain reset. A PHY reset leaves
the loaded copy in place, so the filter needs no core_clk edge before it
compares the first word after the reset. A core reset clears the held and
the loaded copy to the registers' reset values on both sides, as before.
The enable's own synchronizer, the compare bank and the hit registers
still take the link reset.

Bench run ``filter_rx_reset_core_stopped`` (``make bench``) drives the
input on every lane, Gen3 on lanes 0 to 3 and Gen2 on lanes 4 to 7: 16
core_clk stops with all eight lanes in each (128 lane rounds), filter 0
enabled with mask 0 and a random value, ``WORD_COUNT`` and
``FILTER_HITS`` 0 cleared in electrical idle, core_clk stopped 105 to
394 ns after lock, ``rx_rst_n`` low for 30 to 50 ns from 1 to 20 ns
later with the stream stopped, a new stream 8 to 20 ns after the
release, core_clk running again 611 to 1,132 ns after the stop, and the
stream ending 511 to 996 ns after that. After each round ``FILTER_HITS``
0 must equal ``WORD_COUNT``.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``filter_rx_reset_core_stopped``
     - ``filter_relock_stopped`` (lane 0)
   * - ``92c9982``
     - FAIL, 128 of 128 rounds (``read 4010 = 594 and 4054 = 589, difference 5, expected 0``)
     - FAIL (difference 5)
   * - ``f9f6afa``
     - PASS, 1,645 checks
     - PASS

The Gen3 lanes were short by 5 in 52 rounds and by 4 in 12, the Gen2
lanes by 4 in all 64. The testbench gained ``at_ns`` (a time after
``go``, which fails the run when it has already passed) and now fails a
command with missing fields; an ``rdiff`` changed to expect 1, one with a
field missing and an unknown command each failed the run once. All 22
runs of ``make bench`` and the module benches pass on ``c95e3d5``.

The new synchronizer brought a new item into the lane's mutant draw:
``u_rx_copy_reset.stage1`` without its reset, which only shortens the rx
copy reset by one rx_clk cycle and which no bench run tells apart. With
it the lane's first release run caught 25 of the 30 drawn mutants, one
short of the bar (``lane-release-11-signoff``, 08:36 to 09:11; survivors
1, 7, 14, 16 and 23). Survivor 16, the read side's status stuck at 1 in
``core_buffer_rst_n``, lets the read side act on its stale pointers for
two core_clk edges after a restart, and delivered one stale word in
``filter_disable`` (1,361 words where 1,360 are right), inside the
model's range, since the lane's latency is open. ``filter_disable`` and
``filter_relock_stopped`` now drive lane 1 with exactly lane 0's stimulus
and require equal counters on both lanes at every read point. On a copy
with the fault in lane 0 alone the run fails (``read 4010 = 1361 and
4410 = 1360, difference 1, expected 0``), but the command puts a drawn
mutant into every instance of the lane, so both lanes read 1,361 and the
mutant survives there too (CI run of ``ce0d412``). Both runs also end
with an exact flush check: 32 words written with core_clk stopped and
then an rx_rst_n pulse must all be dropped. A stop in idle leaves no
written word unread, so that phase does not reach survivor 16 either.
The lane's mutants stay at 25 of 30, one short of the bar, and
``signoff/pending`` lists the five survivors with their reasons.

The interface and the specification now state the limit on stopping
rx_clk with its count: ``rx_clk_N`` may stop only after 18 consecutive
rx_clk cycles with ``rx_valid_N`` low, when the lane is in electrical
idle and unlocked, or while ``rx_rst_n_N`` is low. The crossing waiver of
the filter value and mask registers and ``lane_filter``'s comment say
the same.

Flat core_clk insertion
-----------------------

Flat timing gives the latest core_clk register as the top's trunk to the
lane pin plus the lane's tree. In ``top-release-10`` the lane pins
arrived at up to 358 ps at SS (lane 4), where the trunk's last node is
at 265 to 269 ps: three balance pads stood in front of every lane pin.

The cause was the trunk node of lanes 0 and 1. Besides their two lane
pins it drove the two column gates, three other gates and the ungated
buffer of taps 0 and 1, and the whole west tap (its column gate, six APB
and column gates and its ungated buffer), 16 loads with the wire to the
west end. At the tree stage lanes 0 and 1 arrived at 300.1 and 308.3 ps,
the other six at 267.3 to 287.0. The pad step brings every branch up to
the latest mid-range of latency, and lane 1 set it (569.9 ps), so every
other lane took a pad and every top branch five to eight. The clock
ECO's balance, on extracted wires, then raised the target again, and
lane 4 ended at 358.2 ps with 616.5 ps at its latest register.

Each tap's own loads now hang behind one tap buffer, so that every
trunk node drives two lane pins and two tap buffers (the westmost three,
with the west tap's buffer placed at the node). The clock ECO gives a
lane pin its own driver only on a trunk net of more than five loads,
since a buffer on the even node would only add to the insertion delay.

The lane's own tree is unchanged at 301.2 ps (SS, ``check-clock-lane``;
304.4 ps in the third layout). Its deepest branch runs through the bank
root gate, whose net carries 73 clock gates (the filters' 60 register
banks, the lane control bank and the 12 handshake request gates) on
three buffer levels, then a bank gate and two levels below it. The decode and capture gates sit two
levels below the ungated net, so the tree builder pads their branch with
a chain of delay buffers, and the latest registers are the decode
registers behind ``u_decode_gate``.

Idle power of the top
---------------------

Per-cell power on the third layout's idle and workload activity (the
idle-power check's own VCDs, ``scripts/power_report.tcl`` per cell)
reproduces the check (3.2770 and 21.7097 mW) and splits the top's idle
like this:

.. list-table::
   :header-rows: 1

   * - group
     - idle mW
   * - 260 core_clk balance pads, all BUFx12 (186 of the tree stage, 74 of the ECO)
     - 1.980
   * - core_clk ungated leaves (``core_clk_free*`` and their buffers)
     - 0.273
   * - core_clk trunk
     - 0.221
   * - formatter (the clock pins of the trace read side)
     - 0.230
   * - trace_clk tree
     - 0.198
   * - APB bridge, timestamp, others
     - 0.375

Every clock gate of both levels is closed in the idle window, so the
pads, on the ungated trunk in front of the gates, were 60% of the top's
idle. They draw the same at full load. Setting them to BUFx2 in the same
activity gave 0.44 mW in place of 1.98 mW. The pads are now BUFx2
(``clock_pad_buffer``), and the tap buffers lower the pad target, so
fewer are needed.

Tree stage trial
----------------

The tree stage with the new trunk and pads, on ``top-release-10``'s
placement and ``lane-release-10``'s route views:

.. list-table::
   :header-rows: 1

   * - at the tree stage, SS
     - ``top-release-10``
     - trial
   * - lane pins
     - 267.3 to 308.3 ps
     - 266.1 to 267.9 ps
   * - pad target
     - 569.9 ps
     - 529.6 ps
   * - pads
     - 194 BUFx12
     - 147 BUFx2
   * - across the hierarchy
     - 534.9 to 652.0 ps, skew 117.1 ps
     - 498.7 to 569.5 ps, skew 70.8 ps
   * - hold cells
     - 981
     - 943

Fourth layout
-------------

``make -j4 finish-top views-lane`` from an empty build folder, 05:51 to
08:20 (runs ``lane-release-11`` and ``top-release-11``). The lane's stages
ran on ``f9f6afa`` and the top's tree and later stages on ``8c15bc0``,
whose lane inputs are the same. Both dies are the ones the starting
utilizations give, and both meet the goals of the locked limits.

.. list-table::
   :header-rows: 1

   * - figure
     - third layout
     - fourth layout
     - run
   * - lane die
     - 6,518.3 um2
     - 6,518.3 um2 (goal 6,519)
     - sign-off
   * - top die
     - 114,380.5 um2
     - 114,380.4 um2 (goal 114,381)
     - sign-off
   * - lane pins at the tree stage, SS
     - 267.3 to 308.3 ps
     - 263.7 to 265.5 ps
     - ``top-release-11``
   * - clock ECO target, SS
     - 571.5 ps (594.9 after the fix session)
     - 529.7 ps
     - ``top-release-11``
   * - flat insertion, SS
     - 616.5 ps
     - 533.9 ps
     - ``own-checks-12``
   * - skew across the hierarchy, SS
     - 41.6 ps
     - 41.9 ps
     - ``own-checks-12``
   * - lane core_clk tree alone, SS
     - 304.4 ps, skew 25.3 ps
     - 301.2 ps, skew 19.8 ps
     - ``check-clock-lane``
   * - idle over full load, lane
     - 0.1425
     - 0.1413
     - ``idle-power``
   * - idle over full load, top
     - 0.1509 (3.2770 / 21.7097 mW)
     - 0.0834 (1.6720 / 20.0410 mW)
     - ``idle-power``
   * - flat setup, SS
     - +1.9 ps
     - -15.6 ps
     - ``own-checks-12``
   * - flat hold, worst
     - +6.6 ps
     - +2.5 ps (shift, FF)
     - ``own-checks-12``
   * - top setup at SS, hold at FF
     - +10.5, +9.5 / +6.8 ps
     - +14.4, +5.6 / +3.0 ps
     - sign-off record
   * - lane setup at SS, hold at FF
     - +21.3, +11.3 / +6.6 ps
     - +18.2, +12.2 / +9.1 ps
     - sign-off

The flat setup miss is new. The path runs from the top's
``lane_cfg_wdata[2]``, one of five configuration bus registers that sit
at the west end beside the APB bridge and hang on column 4's gate copy at
the west tap, to ``u_lane7/u_regs/access_wdata[2]`` at the east end. Its
data path crosses the die through six buffers (about 790 ps), and the
top's driver of the lane pin (``wire7806``, BUFx2, 31.9 fF) gives the
pin 160 ps of slew, so the lane's input buffer takes 140 ps. The lane
views' input arcs do not follow that slew (the known gap of
``runs/lane_input_gap.rst``), so the top's flow and sign-off read this
path with slack, and only flat timing shows it. With the lanes no longer
padded, lane 7's capture register arrives 81 ps before the launch
register at SS. We did not time this path on the third layout. Sizing that driver and the two wire buffers before it, or a
flat-timing margin on the lane inputs in the top's repair, is the cure;
it was not run.

Own checks (``own-checks-12``): 23 of 24 pass; ``flat-timing`` fails on
the setup path above. Insertion, skew and both idle ratios meet their
targets again.

Not checked, or weak
--------------------

- ``filter_rx_reset_core_stopped`` runs only in ``make bench`` (24 s),
  outside the twelve sign-off runs. Its new streams start 8 to 20 ns
  after the release, not from 1 ns, the restart within 30 ns of the
  release is not run, and all eight lanes share each stop.
- The lane's mutants stay at 25 of 30 (``signoff/pending``). The lane 0
  to lane 1 comparison catches survivor 16 only where one lane has it.
- ``make handoff`` stops at EARLY ARCS FAULT on every lane view
  (``cfg_rdata`` late figures 0.51 to 1.44 ps from the view's), so this
  layout has no hand-off views and no view comparison.
- The flat setup miss on the configuration bus to lane 7 is not mended.
- The top's first release run (``top-release-11-signoff``) ran beside
  the lane's, which emptied the lane's folder, so its ``levels`` and
  ``record`` items read no lane run.
