Top mutant survivors
====================

Sign-off's mutants check on the top scored 26 of 30 and 14 of 20 in
``top-signoff-2``, exactly on its bars (85% and 70%). The survivors of
that run were read one by one (``signoff run signoff/lta_top.toml --only
mutants`` on an unmodified copy, then again on the changed testbench).

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - fate
   * - 18
     - lane 2 intake gate
     - killed: a short ``core_rst_n`` pulse on idle lanes must leave ``WORD_COUNT`` at 0 (``resets`` run); the mutant delivers 128 stale words a lane
   * - 11
     - formatter busy stuck at 1
     - survives: it only keeps the top's column gates open, which changes idle power and nothing at the ports
   * - 91
     - lane 7 drain count never decrements
     - survives: it only keeps the lane's root gate open, as above
   * - 22
     - timestamp bit 43
     - survives: it shows after 2^43 core_clk cycles
   * - 101, 106
     - filter hit counters
     - survive: they show after 131,072 filter hits
   * - 107, 109
     - filter hit counters
     - survive: they show after 65,536 hits
   * - 110
     - drop counter
     - survives: it shows after 65,536 words carrying the drop bit
   * - 14
     - round-robin pointer bit 5 stuck at 0
     - survives: it changes only the relative order of records from different sources that wait together, and the specification states round-robin order without a source order, so no test was written

Result: 27 of 30 and 14 of 20. The counter mutants would need at least
100 us of simulated traffic, about 25 s of CPU, against sign-off's 40 s
for all runs together.

Other findings of the same work:

- The ``resets`` run's record windows were written in us while the
  model's times are in ns, so each window was about 1 ns wide, and
  records lost at the core reset were hidden by an allowance of 16. Both
  are fixed.
- The formatter arbitrates as two round robins of 12 holding registers
  that take turns, not one over all 24. The specification does not
  settle which is meant.
- The mutants check reads ``tb/`` and ``tests/cases`` while it runs, so
  an edit to either during a run makes its score meaningless.
