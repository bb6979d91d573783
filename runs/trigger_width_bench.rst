Trigger width bench run
=======================

Release 1.2 stretches ``trig_out`` to ``trig_width`` + 1 core_clk cycles
and keeps the one-cycle trigger pulse for the trigger record and the
count in ``SEQ_STATUS`` (Isaac-LTA specification, section Trigger
output). The bench run ``trigger_width`` checks this at the ports, on
the RTL with ``eco/trig_width.patch`` applied, from cases that
``model/gen_cases.py`` writes to ``tests/cases``.

How a pulse is judged
---------------------

Every flag is the start of an ordered set on lane 0, so each flag has an
ordered-set record that stamps its arrival, and each trigger has its
trigger record, stamped with cycle t. We sample ``trig_out`` at every
core_clk edge and expect it high from bench cycle t + 4 for w + 1
cycles, in every epoch:

- The offset of 4 is what Release 1.1 gives with no width. We measured
  it with the ``trigger`` run on the unpatched RTL, and the patched RTL
  gives 4 in ``trigger``, ``workload``, ``overload`` and
  ``overload_stall``.
- The cycles from one trigger to the next belong to the earlier one.
  Their high cycles must be a run from its first cycle, with nothing
  high after it. A trigger that the next one meets while ``trig_out``
  is still high only shows a least width.
- ``trig_out`` must be low before the first trigger of an epoch.
- The trigger records of an epoch count 1, 2, 3 and on, and
  ``SEQ_STATUS`` bits 31:16 must equal their number.
- Every trigger follows its flag's record by the same latency (3 cycles
  here), whatever the width.

The sequencer runs on two rings of eight states, one of them with the
stop bit set, so each record's states give its place since the arming.
Each case opens a window, and the run fails if any trigger lies outside
every window or if a sweep never reaches the case it was made for.

Cases
-----

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected at the port
   * - lone triggers
     - widths 0, 1 and 15, written between triggers
     - 1, 2 and 16 cycles from t
   * - trigger during a pulse
     - two ordered sets in a row (about 7 cycles apart) at width 15
     - high from the first t to the second t + 15
   * - ``presetn`` during a pulse
     - 20 ns of ``presetn`` two edges after the rise
     - 16 cycles, ``TRIG_CTRL`` still 15
   * - ``TRIG_CTRL`` write against a trigger
     - 16 steps, widths alternating 15 and 2, each write moved against two
       triggers in a row and followed by a third
     - each pulse has the old or the new width and none in between, the
       third has the new one, a write ended 7 edges before a launch
       applies and one started after it does not
   * - ``SEQ_CTRL`` disarm
     - 6 steps, the disarm moved across two triggers in a row at width 15
     - every pulse 16 cycles, at most two triggers
   * - ``SEQ_CTRL`` arming
     - 6 steps on the stop ring, the arming moved across the pulse of the
       stopping trigger
     - every pulse 16 cycles, the second trigger starts the count again
   * - ``arm_in`` during a pulse
     - ``arm_in`` for one cycle 3 edges after the rise, on the stop ring
     - 16 cycles, then a later trigger with 16 of its own
   * - stop branch ahead of idle
     - the stopping trigger is lane 0's last block
     - 16 cycles, and all nine column gates closed 300 ns later
   * - trace FIFO two from full
     - ``trace_ready`` low, 126 ordered-set records, then one trigger at
       width 3
     - one trigger record, after exactly 126 records, no overflow record,
       ``RECORD_DROPS`` 0, 4 cycles
   * - ``core_rst_n`` during a pulse
     - ``core_rst_n`` low 3 edges after the rise, for 46 edges
     - high at the first two edges after the fall, low from the third,
       low after the release until the next trigger, ``TRIG_CTRL`` 0
   * - ``TRIG_CTRL`` register
     - reset value, all ones, a pattern, ``SEQ_CTRL`` writes, ``presetn``
       and ``trace_rst_n`` pulses, the next address
     - 0, 0xF, bits 3:0 only, unchanged, unchanged, ``apb_pslverr``

A write cannot be seen loading at the port, so the sweeps place it by
the rx phase of each step's first flag, which moves the write's start
against the launch edge in steps of about 0.4 ns. The write loads a
whole number of core_clk edges after its start. Writes that started up
to 8.74 ns before the first launch applied to it, and writes from
7.98 ns before it on did not. Those two starts are less than one period
(0.889 ns) apart, so the write that started 7.98 ns before the launch
loaded at the launch edge itself, and its trigger kept the old width.

.. list-table::
   :header-rows: 1

   * - case reached
     - windows
   * - ``TRIG_CTRL`` write before both triggers
     - 7
   * - ``TRIG_CTRL`` write loaded at the first launch edge
     - 1
   * - between the two, width lowered (15 to 2)
     - 3
   * - between the two, width raised (2 to 15)
     - 4
   * - after both
     - 2
   * - disarm inside the pulse, second flag inside it too
     - 5
   * - disarm after the second trigger
     - 1
   * - arming inside the pulse, second trigger inside it
     - 6

Results
-------

``tb/run_bench.sh -j 2 -o build/bench-width`` on the patched tree, with
the machine shared with a long build (times are CPU seconds)::

    build 87.3 s
    workload         BENCH PASS   3.45 s
    idle             BENCH PASS   2.05 s
    resets           BENCH PASS   3.06 s
    trigger          BENCH PASS   1.59 s
    registers        BENCH PASS   2.14 s
    deskew_g3        BENCH PASS   1.71 s
    deskew_g2        BENCH PASS   1.13 s
    overload         BENCH PASS   2.14 s
    overload_stall   BENCH PASS   1.13 s
    gen2             BENCH PASS   1.91 s
    apb_stop         BENCH PASS   0.87 s
    trigger_width    BENCH PASS   3.37 s
    total 24.54 s

``trigger_width`` made 1360 checks over 17 us of simulated time. A full
run shortly before, with the same checks, took 2.08 s for it and 21.24 s
in total, so these times depend on the load.

With ``trig_width`` at 0 the patched RTL matches Release 1.1 cycle for
cycle. We ran ``trigger``, ``workload``, ``overload`` and
``overload_stall`` with ``+dump_records`` on both RTLs, each with a
module bound into the testbench that prints the time of every core_clk
edge at which ``trig_out`` is high. The records and those times are
identical:

.. list-table::
   :header-rows: 1

   * - run
     - ``trig_out`` high cycles
     - record and ``trig_out`` lines
     - 1.1 against 1.2
   * - ``trigger``
     - 109
     - 359
     - identical
   * - ``workload``
     - 4
     - 2017
     - identical
   * - ``overload``
     - 15
     - 1945
     - identical
   * - ``overload_stall``
     - 7
     - 696
     - identical

Faults
------

Each fault is one edit of a copy of the patched RTL, listed in
``tb/run_faults.sh`` and run with ``tb/run_faults.sh -j 2``. Every one
makes ``trigger_width`` fail.

.. list-table::
   :header-rows: 1

   * - fault
     - change
     - errors
     - first failing check
   * - ``width_minus_one``
     - counter loaded with ``trig_width`` - 1
     - 101
     - window 0 trigger 0: width 15, expected 0
   * - ``formatter_stretched``
     - formatter fed from the stretched ``trig_out``
     - 1372
     - trigger record count 2, expected 3 (and 4 records in the FIFO case)
   * - ``stretch_disarmed``
     - counter cleared while disarmed
     - 19
     - disarm window: width 2, expected 15
   * - ``stretch_rearmed``
     - counter reloaded by an arm request
     - 19
     - ``trig_out`` high without a trigger
   * - ``width_clamped``
     - counter cut to a lowered ``trig_width`` during a pulse
     - 5
     - write window: width 5, neither 15 nor 2
   * - ``count_kept_in_reset``
     - counter not cleared by ``core_rst_n``
     - 1
     - ``trig_out`` high in cycle 5 of epoch 2, before its first trigger

Not checked
-----------

- The column gate bound. With ``HOLD_CYCLES`` cut from 31 to 8 in
  ``lta_top`` the run still passes, so this edit is not in
  ``tb/run_faults.sh``. The stopping trigger comes from a lane word, and that
  lane enters electrical idle only 16 rx_clk cycles (about 28 core_clk
  cycles) after its last word, which keeps the gates open past the end
  of any pulse. The run checks that the pulse ends at its count with
  the sequencer disarmed and that the gates close afterwards, but no
  port stimulus we found lets the hold alone decide.
- Width 15 with the FIFO near full. At width 3 a stretched pulse writes
  4 records, which fit into the two free entries and the trigger queue,
  so only the record count shows that fault, not a drop.
- ``trace_rst_n`` during a pulse. The trigger record may be lost, and
  the pulse then has no cycle t to be judged against.
- ``core_clk`` stopped during a pulse, and triggers in consecutive
  cycles at a width above 0 (the ``trigger`` run has them at width 0).
