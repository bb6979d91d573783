Release 1.2, third layout: deskew breaks, filter setting limit and handshake gates
==================================================================================

Testing at the ports after the second pass found two more faults of the
same kind as the four mended in ``runs/rtl_faults_1_2.rst``, and the
second pass's own checks showed the lane's core_clk tree grown by the
filter handshake. This record covers the three changes, their tests and
the new layout of both levels (commit ``a7a90c8`` for the RTL).

Deskew break behind the lane's last words
-----------------------------------------

The pair took a break from the fall of the lane's lock level at the top
(``top_event`` bit 6, through ``lane_status``'s level synchronizer). That
level arrives a few core_clk cycles after ``rx_locked`` falls, while the
lane's last written words are still in the decode stages and the elastic
buffer. The pair, already back to waiting for markers, then took the
lane's last marker from before the break as a new one and paired it with
the other lane's next marker within 32 words. A disable and a loss of
lock by invalid headers both did it; electrical idle did not, since its
16 cycles of ``rx_valid`` low let the words arrive first.

We now carry the break in the word stream. ``lane_block_sync`` gives a
pulse in the cycle after the last word of a lock, which travels beside the
words through the descrambler, ``lane_os_match`` and ``lane_tag`` and is
written into the elastic buffer as an entry without a word (entry bit 57),
with the break bit (entry bit 56, ``lane_tag`` bit 24). If the buffer is
full the break goes with the next accepted word. ``lane_out`` shows a break
entry for one cycle with ``lane_valid`` low, and flags bit 24 once in the
first cycle of a buffer reset after a delivered word, since such a reset
(``rx_rst_n``) flushes the buffer without an entry. ``top_deskew`` takes
bit 24, or a word with the drop bit, as the break; the lock level no
longer plays a part. The rx root gate now stays open ten rx_clk cycles
after idle entry, where four left the end of lock stranded in the
pipeline when the clock stopped (three bench runs ended reading
``DESKEW_STATUS`` 0x0F where 0xF0 was expected until this was added).

Bench runs ``deskew_disable`` (each lane disabled in random order while
the pairs are aligned, and enabled again 100 to 600 ns later) and
``deskew_headers`` (lane 2k loses lock by invalid headers just after a
marker) check every capture record's two words for one block index, on
top of the model's expected records. On the RTL of ``489aa11`` they
fail::

    MISMATCH pair 2: capture record 30005050990046409921000000000c8a pairs block 70 word 0 of lane 4 with block 80 word 0 of lane 5

and ``deskew_headers`` pairs blocks 30 and 40 of lanes 0 and 1, among six
of eight losses. Both pass on ``a7a90c8``. The model places a break in the
breaking lane's stream after its last word. Faults ``break_ignored`` (bit
24 ignored at the top) and the new ``lock_end_unwritten`` (no end-of-lock
entry) fail ``deskew_idle``. The module bench of the elastic buffer checks
the order of break entries among words, the full-buffer case and that
drop and errored flags survive a break entry, and a new ``lane_out`` bench
checks the break pulse and the reset flag. Each of those checks failed on
a broken copy of its module.

Filter value and mask with rx_clk stopped
-----------------------------------------

A filter's compare bank reads ``cfg_value`` and ``cfg_mask`` as levels
under an enable that crosses on its own synchronizer. With rx_clk stopped
in mid-stream, a disable and a new value and mask written meanwhile meet
the old enable for the first words after the restart, and a filter that
never matched counted one hit. The requirements do not ask for rx_clk to
stop, so the interface now states the limit: ``rx_clk_N`` may stop only
while lane N is in electrical idle or ``rx_rst_n_N`` is low. In both the
lane is unlocked and writes no word until it has locked again (32
blocks), long after the enable has crossed. The crossing waiver of the
value and mask registers in ``signoff/lta_lane.toml`` states that limit.

Bench run ``filter_stopped_idle`` rewrites filter 0 of every lane while
its rx_clk is stopped in electrical idle and checks that ``FILTER_HITS``
stays 0 with no capture. It is met by the limit, not by a design change:
its filter checks pass on the old RTL as well. The whole run fails there,
on three filter-1 records before an idle entry that the old lock-level
break flushed. The input of the fault (rx_clk stopped while locked) is
now outside the interface and is not run.

Filter handshake gates on the ungated tree
------------------------------------------

Each of the twelve filters gated the lane's ungated core_clk for its
``FILTER_CTRL`` handshake (``u_request_gate``). The tree builder's log
shows the cause: in the second pass the ungated ``core_clk`` net reached
17 gate and macro sinks, and now 5, the twelve request gates having moved
behind the bank root gate, which also opens while any handshake is busy
(the OR of the filters' ``core_busy``). That gate's enable now depends on
registers behind it; they change only while it is open and the reset
holds it open, so it closes only once every handshake is idle. The filter
module bench models the root gate and checks ``core_busy`` from a write
until the acknowledge returns.

At the tree stage, on the placement's wires, core_clk at SS came out at
293.0 to 337.6 ps (skew 44.6 ps) against 340.8 to 407.8 ps (67.0 ps) in
the second pass.

Mutant survivors
----------------

The new RTL moved the sign-off command's mutant draw, and the lane's
function run (``lane-function-1``) caught 24 of 30, under the bar of 85%.
Two new bench runs answer survivors: ``filter_disable`` (a filter switched
off stops counting, and one hit per written word with SKP stripped and
gaps) kills the stuck enable of filter 0's match, and ``deskew_rx_resets``
(lane 0 reset twice with no word between, the pair waiting on it, with
reset lengths one core_clk cycle apart) kills the inverted ``delivered``
flag of ``lane_out``. The command reads its lane bench from
``designs/lta_lane.json``, at most twelve runs, so ``filter_disable`` took
``deskew_g3``'s place there and ``deskew_rx_resets`` is the twelfth run.
The release run then caught 26 of 30, and 20 of 20 in control logic.

Still surviving: the high half of a hit counter (needs 2^32 counts,
killed by ``make mutant-tests``), filter 10's enable synchronizer stuck
high (a disable then takes effect through the handshake a few rx_clk
cycles later, before any value write can follow), the read-side status
operand of ``core_buffer_rst_n`` stuck high, and filter 5's
``compare_write`` stuck high, which no port shows, since a hit without a
write is never stored. ``filter_disable`` kills our own form of the status
mutant (at the synchronizer's input) but not the command's form.

Layout
------

``make -j4 finish-top views-lane`` of ``a7a90c8`` ran from an empty build
folder from 23:07 to 02:09, on 15 cores shared with bench and function
runs. At the required utilizations the lane is 57.618 x 113.130 um
(synthesized cells 3,081.5 um2 against 3,071.6 in the second layout) and
the top 519.156 x 220.320 um, both above the locked die goals, which
``signoff/pending`` lists. The top's IR feed points were written again
from the new grid (``6fd1ce8``).

=========================================  ================  ================
figure                                     second layout     third layout
=========================================  ================  ================
lane core_clk insertion, alone, SS         379.6 ps          304.4 ps
lane core_clk skew, alone, SS              54.3 ps           25.3 ps
flat core_clk insertion, SS                665.8 ps          616.5 ps
flat skew across the hierarchy, SS         75.2 ps           41.6 ps
flat setup, func SS                        -43.3 ps          +1.9 ps
idle over full load, lane / top            0.1700 / 0.1713   0.1425 / 0.1509
lane setup SS / hold FF (sign-off)         +12.9 / +6.5 ps   +21.3 / +6.6 ps
lane cells, power                          23,849, 7.24 mW   23,856, 7.27 mW
top cells, power (record)                  35,807, 146.3 mW  33,585, 145.9 mW
=========================================  ================  ================

Release 1.1 had 282.6 ps in the lane and 589.7 ps flat. The lane's tree
is 21.8 ps longer than then, and the top's trunk, balanced to the lane's
view, carries that into the flat figure, which misses 600 ps by 16.5 ps.
The latest lane registers are the configuration decode flops behind
``u_decode_gate`` (``filter_select``), the earliest the filter control
banks, 25.3 ps apart. The top's idle ratio misses by 0.0009; we did not
break it down by instance this time.

Not checked, or weak
--------------------

- The sign-off command's bench (and so CI's) reads at most twelve runs
  from ``designs/*.json``. The top's runs ``trigger_width``,
  ``lane_encoding_stopped``, ``apb_core_reset``, ``deskew_idle``,
  ``deskew_disable``, ``deskew_headers`` and ``filter_stopped_idle`` run
  only in ``make bench``.
- ``filter_relock_stopped`` is kept outside the bench list and fails:
  after an ``rx_rst_n`` pulse with core_clk stopped, an enabled filter
  misses the first 5 delivered words, because the rx side gets its
  settings back only once core_clk runs.
- A break that finds the elastic buffer full waits for the next accepted
  word, however long that takes.
- With rx_clk stopped exactly at the 16th cycle of ``rx_valid`` low the
  lane has not yet entered electrical idle; ``filter_stopped_idle`` stops
  it after 17 or more.
- ``deskew_disable`` meets the old fault's window only on lane 4, and
  would lose it if the APB or lane latency moved by a few cycles. The
  expectations of ``deskew_rx_resets`` are written by hand, not by the
  model.
- The lane's earlier hand-off fault at ``cfg_rdata[9]`` (second layout)
  came from the smallest table load, 1.44 fF, where this session's slew
  was 16.73 ps against the view's 15.38 ps; this layout's views are within
  0.22 ps, but the cause, a difference between the two delay calculations
  at small loads, remains.
