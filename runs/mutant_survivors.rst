Mutant survivors: long counters, round robin, timestamp
=======================================================

Sign-off's mutants check left survivors that no run short enough for the
bench's 40 s reaches (runs/top_mutants.rst, runs/lane_mutants.rst). This
note covers seven of them: 101, 106, 107, 109 and 110 in
``lane_counter``, 14 in ``top_fmt_round_robin`` and 22 in
``top_timestamp``. Each now has a test that fails on a copy of the RTL
with the mutant and passes on ``rtl/``. No design file was changed. The
mutants check runs only the bench's runs in ``tb/bench.json``, and the
module benches cannot be its ``[[extra_bench]]`` because that must be a
bench of the same top, so sign-off still lists these survivors. Its score
is unchanged.

Tests
-----

``make bench-counters`` (``tb/run_counters.sh``) runs two long runs of
the top-level bench in Verilator. Their command and stim files come from
the reference model (``model/gen_counters.py``, about 20 s) and go to
``build/bench-counters/cases``. The bench reads them with the new plusarg
``+cases=DIR/``, whose default is ``tests/cases/``. The runs stay out of
``tb/bench.json``. All eight lanes read one stream from the same stim
entries, because the stim memory holds 2^18 entries.

- ``counters_hits``: all eight lanes stream 132,288 words each (Gen3,
  data blocks only). All twelve filters of every lane are enabled in the
  gap after the preamble with mask 0, so every filter matches every
  written word. After the streams, every lane's ``WORD_COUNT`` and all 96
  ``FILTER_HITS`` must read exactly the model's delivered-word count,
  132,288. That is above 2^17 - 1 = 131,071, so it shows 32 bits with no
  saturation or wrap at 65,535, 65,536 or 131,071. ``DROP_COUNT`` and
  ``ERRORED_COUNT`` must read 0. Then a write to each ``FILTER_HITS`` must
  clear it to 0 and leave ``WORD_COUNT`` alone (Isaac-LTA interface,
  section Lane registers: 32 bits, saturating, write clears).
- ``counters_drop``: core_clk is stopped before the streams start, so
  each lane's elastic buffer fills with its first 64 written words. The
  rest are dropped. core_clk runs again 400 words into the body.
  rx_clk runs at 270 ps, so each lane offers 3.29 words per core_clk
  cycle. At most one rx cycle in 33 is empty: the body has no SKP to strip
  and no two empty cycles are within three cycles of each other. The
  buffer frees at most one entry per core_clk cycle, so each freed entry
  is written with a word that follows a dropped word and carries the drop
  bit (interface, section Elastic buffer). Every lane must then read:

  - ``DROP_COUNT = WORD_COUNT - 64``, exactly (a new bench command,
    ``rdiff A B K``, reads two registers that no longer change and checks
    A - B = K);
  - ``DROP_COUNT`` within 1% of the core_clk cycles from the restart to
    the lane's last word. This only shows the run passed 2^16; the
    difference above is the exact check. It also catches a mutant that
    sits in every counter, where the differences hold modulo 2^16 (case
    ``m110_all`` below);
  - every ``FILTER_HITS = WORD_COUNT``, because a dropped word is not
    counted;
  - after a write, ``DROP_COUNT`` 0.

  Assumptions: the buffer is 64 deep, as the interface states. The rx
  rate is outside the operating point (1551.5 ps); it is the only way to
  overflow the buffer continuously while core_clk runs. No two drop-free
  writes can follow each other while the writer sees at most one freed
  entry per core_clk cycle, which holds for the Gray read pointer that
  crosses on two flops.

``make bench-units`` (``tb/run_units.sh``) runs two module benches in
Verilator (``tb/units/``). Each states its contract and assumptions at
its top.

- ``top_fmt_round_robin_tb``, N = 12: after a grant is taken, the next
  grant goes to the lowest requester above it, else to the lowest
  requester. It goes to the lowest requester first after reset, and the
  pointer holds while ``advance`` is low. The bench assumes nothing about
  which source sits at which index: for every index i it checks that i is
  granted first after a grant at i - 1 with all requesting, and after one
  at i - 2. Then it runs a rotation and 40,000 random cycles against a
  model (40,065 checks).
- ``top_timestamp_tb``: the count is 0 until the first edge after reset
  and then rises by one every cycle, modulo 2^48. It is checked for
  70,000 cycles from reset, through the first carry into the middle part.
  Then for k = 5 to 48 the count is deposited at 2^k - 16 and checked for
  48 steps across 2^k (72,112 checks). The deposit uses force and release
  on ``low_count``, ``middle_count`` and ``high_count``, with
  ``middle_carry`` and ``high_carry`` at 0. It assumes the module's own
  state layout: the registered carries are high only while ``low_count``
  is 0xFFFF, and no deposited low part is 0xFFFE or 0xFFFF. Without the
  deposit, bit 43 first rises after 2^43 cycles (2.2 hours), and
  ``TIME_LO`` and ``TIME_HI`` are read-only.

Mutants
-------

``tb/mutants.py`` holds each mutant as an edit of one file. ``python3
tb/mutants.py apply NAME DIR`` copies ``rtl/*.sv`` into a folder under
``build/`` and edits the copy. Sign-off draws a mutant in one instance.
Here the copy gains a bit ``mutant_on``, set at time 0 where ``%m`` is
that instance's path, so the mutant is on in that instance alone:
lane 5 filter 7 for 101, lane 2 filter 1 for 106, lane 6 filter 8 for
107, lane 4 filter 9 for 109, and lane 2 ``u_drop_count`` for 110. Both
scripts take ``-m NAME``. ``make mutant-tests`` (``tb/run_mutant_tests.sh``,
``MUTANT=NAME`` for one) runs the original and every mutant. It checks
that the original passes and that each mutant fails with the message
given, and writes its logs to ``build/mutant-tests/``.

The edits, in the sign-off descriptions' terms:

- 101: ``high_full <= !(high == 16'hFFFE)``
- 106: an ``else high_full <= 1`` on cycles without a carry
- 107: ``carry`` = 0
- 109: ``high_full`` reset and cleared to 1
- 110 (and ``m110_all``, in every ``lane_counter`` instance):
  ``low_full <= 0`` under ``if (step)``
- 14: ``after_last[5]`` read as 0 in ``masked``, its only reader
- 22: ``high_count[11]`` read as 0 in the increment and the output

``make mutant-tests`` ran on 2026-12-23 on a shared machine at a load of
about 10 of 15 cores, with ``-P 2`` runs side by side and ``-j 3``
Verilator builds. It took 8.5 minutes after the 20 s of cases:

.. code-block:: text

   original: passes (exit 0 after 225 s): UNITS PASS COUNTERS PASS
   m101: killed (exit 1 after 80 s): [221836583] MISMATCH read 5534 = 131071, expected 132288 to 132288
   m106: killed (exit 1 after 138 s): [66096583] MISMATCH read 4810 = 67627 and 4874 = 65535, difference 2092, expected 0
   m107: killed (exit 1 after 134 s): [70356583] MISMATCH read 5810 = 67608 and 5954 = 2072, difference 65536, expected 0
   m109: killed (exit 1 after 127 s): [68496583] MISMATCH read 5010 = 67619 and 5174 = 65535, difference 2084, expected 0
   m110: killed (exit 1 after 80 s): [65916583] MISMATCH read 480c = 2027, expected 66887 to 68240
   m110_all: killed (exit 1 after 129 s): [63996583] MISMATCH read 400c = 2013, expected 66873 to 68225
   m14: killed (exit 1 after 0 s): [22000] MISMATCH all request after grant 4: requests fff after grant 4: grant 040, expected 020
   m22: killed (exit 1 after 1 s): [71880750] MISMATCH across 2^43: timestamp 000000000000, expected 080000000000
   MUTANT TESTS PASS

Each failure is in the mutated instance alone: 0x5534 is lane 5's
``FILTER_HITS`` 7, 0x4874 lane 2's filter 1, 0x5954 lane 6's filter 8,
0x5174 lane 4's filter 9, and 0x480c lane 2's ``DROP_COUNT``. No other
check of those runs fails: each has one error, m110 two. The m110 run
prints
``MISMATCH read 4810 = 67627 and 480c = 2027, difference 65600, expected 64``.
The short times for m101, m14 and m22 come from Verilator reusing builds
of the same copies from earlier tries. The others include a 54 to 76 s
bench build.

On the original RTL (lines of ``build/mutant-tests/original.txt``):

.. code-block:: text

   40065 checks, 0 errors / UNIT PASS top_fmt_round_robin      4.7 s with its build
   72112 checks, 0 errors / UNIT PASS top_timestamp            4.3 s with its build
   counters_hits    BENCH PASS  77.56 s   (229 us simulated; 677 checks)
     read 4010 = 132288, expected 132288 to 132288
     read 4054 = 132288, expected 132288 to 132288
   counters_drop    BENCH PASS  83.01 s   (72 us simulated; 509 checks)
     read 400c = 67549, expected 66873 to 68225
     read 4010 = 67613 and 400c = 67549, difference 64, expected 64
   COUNTERS PASS

The first standalone ``make bench-counters`` took 103.5 s and 122.8 s of
processor time for the two runs, plus a 75.5 s build, beside other
sessions' jobs. Plan on 5 minutes.

Filter crossing: lane survivors 0 and 6
---------------------------------------

Release 1.2's ``FILTER_CTRL`` crossing (``runs/rtl_faults_1_2.rst``)
brought new survivors of sign-off's lane mutants check. ``signoff run
signoff/lta_lane.toml -j 3 --only mutants --out build/mut-lane`` on
commit a0047b9 lists four:

.. code-block:: text

   survivor 0 (all): rtl/lane_filter.sv:150: 'active & enable' stuck at 1 in 'active & enable & compare_write', in the logic of g_filter[0].u_filter.match
   survivor 1 (all): rtl/lane_counter.sv:46: u_regs.g_filter[3].u_hits.high[0] stuck at 1 in 'high == 16'hFFFE', in the logic of u_regs.g_filter[3].u_hits.high_full
   survivor 6 (all): rtl/lta_sync.sv:14: g_filter[10].u_filter.u_enable_sync.q stuck at 1
   survivor 15 (all): rtl/lta_lane.sv:84: u_eb.u_read_ready_sync.d stuck at 1 in 'core_link_rst_n & core_link_status_n', in the logic of core_buffer_rst_n

The filter's module bench (``tb/units/lane_filter_tb.sv``) now kills 0
and 6. ``tb/mutants.py`` writes both as the enable that the filter takes,
since the bench brings its own ``lta_sync``: ``f0`` sets ``active &
enable`` to 1 in the match, and ``f6`` sets the synchronized enable to 1,
so that a disable acts only through the request and acknowledge
handshake. The CI run of commit d36c802 also listed top survivor 3, the
same enable synchronizer's first stage stuck at 1, which from the second
edge after reset on is ``f6``.

``f6`` survived the bench as it was, because every value or mask write
came long after the disable. Each round now also disables the filter and
writes a new value and mask ``DISABLE_GAP`` = 4 core_clk cycles later:
the configuration bus answers a write three cycles after its request and
takes the next one in the cycle after the answer (Isaac-LTA interface,
section Configuration bus), so no write can come sooner. The words must
then still meet one whole setting, never the new value under the old
enable.

``tb/run_mutant_tests.sh -P 3 original f0 f6`` on commit a0047b9 with
these changes, beside a release run (6.4 minutes):

.. code-block:: text

   original: passes (exit 0 after 363 s): UNITS PASS COUNTERS PASS
   f0: killed (exit 1 after 8 s): MISMATCH word at 716.248 ns (written 1, data block 1): hit and capture_hit 10, where FILTER_CTRL 43 gives 00, FILTER_CTRL 30 gives 00
   f6: killed (exit 1 after 10 s): MISMATCH word at 61154.232 ns (written 1, data block 1): hit and capture_hit 11, where FILTER_CTRL 1e gives 00, FILTER_CTRL 1e gives 00 (an earlier word met a newer setting)
   MUTANT TESTS PASS

Survivors 1 and 15 have no test yet. Survivor 1 stops a
``FILTER_HITS`` counter from saturating, which shows only past 2^32 - 1
words. Survivor 15 lets the elastic buffer's write side accept words
while the read side is still in reset, which shows only when the rx side
leaves a link reset before core_clk does.

Other changes
-------------

- ``tb/lta_tb.sv``: the plusarg ``+cases=`` and the command ``rdiff``.
  The bench's own runs do not use either. ``signoff run
  signoff/lta_lane.toml --only bench -j 2 --out build/h-bench-lane``
  passed 15 of 15 items in 72 s.
- The reference model was quadratic in stream length. It shifted the
  whole stream integer for every 39-bit scrambler step, every block and
  every word, and ``LaneBuilder.data`` rebuilt the block list for every
  block. The first generation of these runs took 15 minutes. The same
  operations now go through bytes, in spans of 1,024 steps, and through a
  block counter. ``make model-cases`` rewrites ``tests/cases`` byte for
  byte (``git status`` shows no change there) in 14.9 s, against 20.0 s
  before.
- ``runs/runs.csv`` is not changed. Its 12 fields describe flow runs
  (stage, slack, overflow, DRC, area, cells), and none of its 138 rows is
  a bench or mutants run.

Not run: sign-off's mutants check, which these tests do not enter,
gatesim, and the coverage check.
