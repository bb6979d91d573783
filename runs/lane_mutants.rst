Lane mutant survivors
=====================

The lane is tested where it stands, by the top's testbench, so every
mutant of ``lta_lane`` sits in all eight lanes at once. Sign-off's
mutants check on the lane left three survivors with the testbench of
3efc82a: 28 of 30 over all modules and 19 of 20 in control logic.

Mutant 98 only changes when the lane's rx root gate opens, which no port
shows. The testbench now counts the edges that each clock gate passes:
the bench's model of the kit's clock gate adds itself to a list in a
package at time 0 and counts the rising clock edges at which its latched
enable is high. The bench finds the specification's gates by instance
name (each lane's ``u_rx_root_gate`` and ``u_core_root_gate``, the top's
``u_column_gate0`` to ``u_column_gate8``) and fails a run when a lane with
gate models lacks one of its two root gates, or the top lacks one of its
nine column gates. Two new bench commands use it:

- ``gates_mark`` takes the counts.
- ``gates_closed KINDS LANES`` fails for every gate of the kinds given
  (``rx``, ``core``, ``column`` or ``all``) in the lanes given that passed
  an edge since the mark.

Every clock gate must pass no edge while the design is idle, since only
the ungated branches stay clocked in idle (Isaac-LTA specification,
section Idle power).
The ``idle`` run checks this over its idle window, and the ``workload``
and ``apb_stop`` runs over 200 ns after their traffic, with every lane
that streamed idle on a running rx_clk. The rx root gates must also stay
closed through a write of ``LANE_STATUS`` on each of those lanes, because
such a write changes no configuration level and the rx root gate opens
only while a changed level is crossing (Isaac-LTA specification,
section Clock gating). ``apb_stop`` now streams lanes 0 and 7, so that it ends with both
idle after traffic.

``apb_stop`` also takes an rx reset on lane 0 while core_clk is stopped.
The lane locks again and streams 96 words, which must all be dropped,
because the elastic buffer's read side stays in reset until core_clk runs
(Isaac-LTA interface, sections Elastic buffer and Resets). After core_clk
starts again ``WORD_COUNT`` and ``DROP_COUNT`` read 0, and the next 96
words are delivered with the drop bit on the first (``DROP_COUNT`` 1).

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - fate
   * - 98 (control)
     - ``config_written`` follows every write, counters and ``LANE_STATUS`` included
     - killed in ``apb_stop``: the write of ``LANE_STATUS`` opens the rx root gate for four cycles
   * - 1
     - ``high[0]`` stuck at 1 in the all-ones test of a filter hit counter's upper half
     - stands: the counter never saturates and wraps at 2^32 hits instead, which takes 2^32 words (6.7 s of one lane's stream)
   * - 15
     - the elastic buffer's read side takes its reset from the retimed synchronizer output alone
     - stands: see below

Mutant 15 drops the asynchronous in-reset status from the read side's
reset, so that the read side enters reset two core_clk edges after the raw
reset falls. That is the delay the interface states for a domain's
synchronous reset, and the words that leave in those two edges are among
the last few before an rx reset, which the model marks optional. With
core_clk stopped the two designs differ only when the read side had
already seen unread words at the stop: after the restart the mutant may
deliver one of them at the second edge. Which words the read side had
seen when core_clk stopped, and so ``WORD_COUNT`` to one word, is not
given by the specification. The rx reset with core_clk stopped in
``apb_stop`` does not catch it (the copy of the RTL with
``core_buffer_rst_n = core_link_rst_n`` passes ``apb_stop``, ``idle`` and
``resets``), because the buffer was empty when core_clk stopped.

The mutants check on the changed testbench (``signoff run
signoff/lta_lane.toml -j 4 --only lock,design,bench,coverage,mutants``,
889 s for the mutants):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 889 s
           note: survivor 1 (all): rtl/lane_counter.sv:46: u_regs.g_filter[3].u_hits.high[0] stuck at 1 in 'high == 16'hFFFE', ...
           note: survivor 15 (all): rtl/lta_lane.sv:84: u_eb.u_read_ready_sync.d stuck at 1 in 'core_link_rst_n & core_link_status_n', ...

``apb_stop``, the shortest run and the first that the check tries, now
catches 19 of the 48 mutants caught, 98 among them.

.. list-table::
   :header-rows: 1

   * - testbench
     - all modules
     - control logic
   * - 3efc82a (before)
     - 28 of 30
     - 19 of 20
   * - this change (after)
     - 28 of 30
     - 20 of 20

The bench check notes that the 11 runs took 46 s of processor time, over
the 40 s that it aims at. With ``tb/run_bench.sh`` on the same shared
machine they took 38.9 s before this change and 41.9 s after it. Of the
difference ``apb_stop`` takes 1.0 s and the checks at the end of
``workload`` about 0.3 s, and the rest is the machine's load, which moves
a run by up to a second from one try to the next.

``make ci`` on the same testbench gave the same survivors on both levels.

Each new check was seen to fail on a copy of the RTL in the build folder.
``tb/run_faults.sh`` holds the copies, each against ``apb_stop``:

.. list-table::
   :header-rows: 1

   * - fault
     - change
     - fails with
   * - ``busy_stuck``
     - formatter busy always high
     - column gates passing edges in the idle check (also in ``idle`` and ``workload``)
   * - ``drain_held``
     - a lane's drain count never decrements
     - ``u_lane0.u_core_root_gate`` passing edges
   * - ``update_on_write``
     - ``config_written`` on every write
     - ``u_lane0.u_rx_root_gate`` passing 4 edges through the ``LANE_STATUS`` writes (also in ``workload``)
   * - ``read_side_ignored``
     - the write side ignores the read side's reset
     - ``WORD_COUNT`` 0x40 after core_clk starts again, where 0 is expected
   * - ``drop_counts_words``
     - ``DROP_COUNT`` counts every word
     - ``DROP_COUNT`` not 0 after core_clk starts again
   * - ``idle_unseen``
     - ``LANE_STATUS`` never shows electrical idle
     - ``LANE_STATUS`` 0x8 after core_clk starts again

The existing fault ``drop_untagged`` (no drop bit in the buffer's entries)
also fails ``apb_stop``, at ``DROP_COUNT`` 0 where 1 is expected, and a
copy with ``u_rx_root_gate`` renamed fails every lane's count of root
gates. ``make reset-sim``, the four-state simulation of the RTL in
Icarus, compiles the changed clock-gate model and passes. Not run: the
project's netlist simulations (``idle-power``, ``scan-sim-*``,
``reset-sim-gate``), which take the same model, and sign-off's gatesim.
