Top mutant survivors
====================

Sign-off's mutants check on the top scored 26 of 30 and 14 of 20 in
``top-signoff-2``, exactly on its bars (85% and 70%). The survivors of
that run were read one by one (``signoff run signoff/lta_top.toml --only
mutants`` on an unmodified copy, then again on the changed testbench).
A short ``core_rst_n`` pulse on idle lanes must leave ``WORD_COUNT`` at 0
(``resets`` run), which killed mutant 18, a lane's intake gate that
delivered 128 stale words a lane. That gave 27 of 30 and 14 of 20.

Two of the survivors left then only kept clock gates open. The testbench
now judges the gates that the specification names, by counting the edges
that the kit's clock-gate model passes (the method is in the run record
Lane mutant survivors). Every clock gate must pass no edge
while the design is idle, in the ``idle`` run's idle window and after the
traffic of ``workload`` and ``apb_stop``, and the rx root gates must stay
closed through writes that change no configuration level. ``apb_stop``,
the shortest run and so the first that the mutants check tries, streams
lanes 0 and 7 before its idle check.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - fate
   * - 11
     - formatter busy stuck at 1 (``(|hold_valid) | (|group_valid)``)
     - killed in ``apb_stop``: the nine column gates pass every edge of the idle check
   * - 91 (control)
     - lane 7's drain count never decrements
     - killed in ``apb_stop``: lane 7's core root gate stays open after its words, and ``lane_idle`` stays low, which holds the column gates open too
   * - 22
     - timestamp ``high_count[11]`` stuck at 0
     - stands: bit 43 of the timestamp first rises after 2^43 core_clk cycles (2.2 hours), and ``TIME_LO`` and ``TIME_HI`` are read-only, with no preset
   * - 101 (control)
     - lane 5 filter 7 hit counter: the all-ones test of the upper half inverted
     - stands: the counter saturates at 131,071 instead of 2^32 - 1, so a test needs 131,072 hits (203 us of one lane's stream)
   * - 106 (control)
     - lane 2 filter 1 hit counter: the upper half's all-ones flag held at 1 between carries
     - stands: the counter saturates at 65,535, so a test needs 65,536 hits (102 us)
   * - 107 (control)
     - lane 6 filter 8 hit counter: the carry into the upper half lost
     - stands: the counter wraps at 65,536 hits (102 us)
   * - 109 (control)
     - lane 4 filter 9 hit counter: the upper half's all-ones flag reset and cleared to 1
     - stands: the counter saturates at 65,535, so a test needs 65,536 hits (102 us)
   * - 110 (control)
     - lane 2 ``DROP_COUNT``: the lower half's all-ones flag never set
     - stands: the count wraps at 65,536 words carrying the drop bit, and each of those follows a dropped word, so a test needs 131,072 words (203 us)
   * - 14
     - round-robin pointer bit 5 of group 0 stuck at 0
     - stands: see below

A hit counter counts at most one word a cycle of its lane, 644.5 Mword/s,
and no register presets it: ``FILTER_HITS`` and ``DROP_COUNT`` are read-only
and a write clears them. The bench simulates 1.6 to 3.4 us of the top
in a second of processor time (``idle``, ``workload`` and ``apb_stop``), so
the shortest of these tests, 102 us of one lane's stream, would take 30 to
60 s. That is about the whole bench (42 s for its 11 runs) and over the
40 s that sign-off aims at for all runs together, and the mutants check
repeats the bench for every mutant.

Mutant 14 makes the holding register of group 0's sixth source (lane 1's
errored-block records) wait whenever a source above it in the group
requests, so that it is served only when the pointer wraps. Isaac-LTA
interface, section Record flow and overload, states round-robin order
over the holding registers without an order of the sources, and the formatter arbitrates as two round robins of 12 that
take turns, which the specification does not settle either. A test that
caught this mutant would have to assume the implementation's grouping and
numbering, so none was written.

The mutants check on the changed testbench (``signoff run
signoff/lta_top.toml -j 4 --only lock,design,bench,coverage,mutants``,
1,275 s for the mutants):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1275 s
           note: survivor 14 (all): rtl/top_fmt_round_robin.sv:46: u_formatter.u_group0.u_round_robin.after_last[5] stuck at 0 ...
           note: survivor 22 (all): rtl/top_timestamp.sv:16: u_timestamp.high_count[11] stuck at 0 ...
           note: survivor 101 (control): rtl/lane_counter.sv:46: 'high == 16'hFFFE' inverted, ... u_lane5.u_regs.g_filter[7].u_hits.high_full
           ...
           note: survivor 110 (control): rtl/lane_counter.sv:40: the value after 'if (step) begin' stuck at 0, ... u_lane2.u_regs.u_drop_count.low_full

.. list-table::
   :header-rows: 1

   * - testbench
     - all modules
     - control logic
   * - 3efc82a (before)
     - 27 of 30
     - 14 of 20
   * - this change (after)
     - 28 of 30
     - 15 of 20

``make ci`` on the same testbench, its three steps held to four cores
beside a place-and-route run, gave the same survivors on both levels in
2,167 s (lane function checks 1,712 s, top 2,167 s, flow 1,907 s).

Other findings of the same work:

- In sign-off's gatesim the netlist's cells come from Liberty and not
  from the bench's clock-gate model. On the top's netlist the bench then
  prints that gating is not judged, and on the lane's netlist it judges
  the top's RTL gates alone. The gate checks judge the RTL in the bench,
  coverage and mutants checks, and the project's own netlist simulations,
  which take the model. Neither gatesim nor those simulations were run
  for this change.
- The mutants check reads ``tb/`` and ``tests/cases`` while it runs, so
  an edit to either during a run makes its score meaningless.

Tests that kill survivors 14, 22, 101, 106, 107, 109 and 110 outside the
bench's 40 s (a long counter run of the bench and two module benches)
are in the run record Mutant survivors (``runs/mutant_survivors.rst``).
The mutants check runs only the bench's own runs, so its score is
unchanged by them.
