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

Counter saturation and elastic-buffer peer reset: lane survivors 1 and 15
-------------------------------------------------------------------------

Survivor 1 reads bit 0 of ``high`` as 1 in the compare that sets
``high_full``. The compare then never holds, so the upper half's
all-ones flag never sets, and a saturating counter (``ERRORED_COUNT``,
``DROP_COUNT``, ``FILTER_HITS``) wraps to 0 after 0xFFFF_FFFF instead of
holding. No bench run comes near 2^32 - 1 events. Survivor 15 holds the
write side's copy of the read side's reset status at 1. The write side
then accepts words as soon as it leaves reset itself, also while the read
side is still held in reset with core_clk stopped or slower through the
release of a link reset, and the read side delivers them after its own
release. The Isaac-LTA interface (section Elastic buffer) requires such
words to be dropped and the next written word to carry the ``drop`` bit.

Two new module benches in ``make bench-units`` kill them. Each states
its contract and assumptions at its top.

- ``lane_counter_tb`` has one instance with ``SATURATE`` = 1 and one
  with 0, each behind its own clock gate (``lta_clock_gate`` on the ICG
  model), with ``test_mode`` at 0. A model checks both values after every
  edge: 0 after reset, one more for each increment, a hold at 0xFFFF_FFFF
  or a wrap to 0, and a clear that wins over an increment in the same
  cycle (interface, sections Lane registers and Requests that meet). From
  reset the bench runs 20,000 cycles with frequent clears, 200 cycles of
  clear with increment, and 250,000 cycles at 92% increments, which carry
  three times into the high half. It then deposits 0xFFFF_FFF0,
  0xFFFE_FFF0, 0xFFFD_FFF4, 0xFFFE_FFFF, 0xFFFF_FFFF and 0xFFFF_FFFE,
  steps each across 2^32 - 1 with one cycle in eight idle and adds 2,000
  increments at the top. Last come a hold at the top with a clear against
  an increment and one carry from each of 40 random high halves.
- The deposit forces ``low``, ``high``, ``low_full`` and ``high_full`` at
  a falling edge and releases them. It assumes the module's state layout:
  the value is {high, low}, and the flags are kept one step ahead, so
  between edges ``low_full`` = (low == 0xFFFF) and ``high_full`` =
  (high == 0xFFFF). The bench checks that relation after the carries from
  reset and after each random carry. Only a carry from 0xFFFE into 0xFFFF
  tells the mutant apart, so the deposits with a high half of 0xFFFE or
  0xFFFD kill it. Those at 0xFFFF deposit the flag already set.
- ``lane_eb_tb`` drives the buffer with ``lta_ram_eb`` and the register
  file model on both clocks. The raw resets ``rx_rst_n`` and
  ``core_rst_n`` are ANDed into ``link_raw_rst_n``, and two
  ``lta_reset_sync`` instances make ``write_rst_n``, ``write_status_n``,
  ``read_rst_n`` and ``read_status_n`` as ``lta_lane`` does. The core
  root gate has the terms of ``lane_status``. Every word carries its
  sequence number. A delivered word must have been offered after the last
  reset with both sides out of reset, and it must come in order, once,
  with its tag and with the drop and errored bits that the interface
  gives (sections Elastic buffer and Lane tag). A word missing between two
  delivered words must have been dropped with a side in reset or on a
  full buffer. Both are judged with one rx_clk edge of margin beyond the
  synchronizers.
- The eb scenarios are resets of 0.05 to 60 ns while words stream;
  core_clk stopped before a reset, in it, or up to five cycles after its
  release and kept stopped for 5 to 300 rx_clk cycles; rx_clk stopped in
  the same way; and core_clk stopped without a reset until the buffer
  fills. They run at Gen3 and Gen2 against the 1.125 GHz core_clk, with
  core_clk at 200 MHz, and with rx_clk at 1.67 GHz.

The eb bench's counts on ``rtl/`` (``build/bench-units/rtl/eb/run.log``):

.. list-table::
   :header-rows: 1

   * - words
     - count
   * - offered, in 900 resets
     - 220,979
   * - delivered (with the drop bit, with the errored bit)
     - 115,821 (2,312, 5,906)
   * - dropped with a side in reset
     - 48,285
   * - dropped on a full buffer
     - 11,377
   * - lost to a reset or offered in one
     - 45,496
   * - offered with the write side out of reset and the read side in reset
     - 47,703
   * - delivered, offered between the read side's status release and ``read_rst_n``
     - 2,909

Assumptions of the eb bench:

- A side is in reset while its status output is low. It rises at the
  second edge of the side's clock after the raw release, which is the
  release that the specification gives (section Resets). ``read_rst_n``
  rises two core_clk edges later. The write side accepts words in between
  once it has seen the status, and the read side delivers them after its
  release, in order. The last row above counts them. They come mostly
  from core_clk stopped just after the status release and from the
  1.67 GHz rx_clk. If "out of reset" in the interface (section Resets)
  meant the retimed release, these words would be misses.
- Words offered while the write side itself is in reset need not set the
  drop bit. The RTL clears the pending drop with the write side, and the
  interface does not say. ``lta_lane`` offers no word then, because the
  link reset clears the lane enable.
- ``write_clk`` is ``rx_clk``, with the rx root gate taken as open.

The mutants, in every instance (``tb/mutants.py``):

- ``c1``: ``high_full <= ((mutant_on ? (high | 16'h0001) : high) == 16'hFFFE)``
- ``e15``: the ``d`` input of ``u_read_ready_sync`` is
  ``mutant_on ? 1'b1 : read_status_n``

``tb/run_mutant_tests.sh -P 2 original c1 e15`` on commit 8e19444, pinned
to three cores on a machine at a load of 2 to 12 (7.4 minutes):

.. code-block:: text

   original: passes (exit 0 after 419 s): UNITS PASS COUNTERS PASS
   c1: killed (exit 1 after 20 s): [351235750] MISMATCH saturating counter, across 2^32 - 1 from fffe_fff0: value 00000000, expected ffffffff (increment 1, clear 0)
   e15: killed (exit 1 after 14 s): [45209436] MISMATCH word 26150 offered at 45025.848 ns, with write_rst_n 1 and the read side's status 0, delivered
   MUTANT TESTS PASS

The c1 run has three errors, at the deposits at 0xFFFE_FFF0, 0xFFFD_FFF4
and 0xFFFE_FFFF. The wrapping instance passes, as the mutant changes only
the saturation. The e15 run prints ten MISMATCH lines for the words
written while core_clk was stopped, then stops at 46,048 ns on the
buffer's own assertion ("elastic buffer read of an entry not yet
written"). ``tb/run_units.sh`` afterwards, from an empty build folder
(47 s):

.. code-block:: text

   40065 checks, 0 errors / UNIT PASS top_fmt_round_robin      8.1 s with its build
   72112 checks, 0 errors / UNIT PASS top_timestamp            7.1 s with its build
   132475 checks, 0 errors / UNIT PASS lane_filter             8.6 s with its build
   1189598 checks, 0 errors; 3 and 3 carries into the high half from reset, 14157 increments held at 2^32 - 1, 7 wraps
   UNIT PASS lane_counter                                     14.9 s with its build
   115821 checks, 0 errors / UNIT PASS lane_eb                 8.7 s with its build
   UNITS PASS

Each bench also failed once on another bad input. ``tb/run_units.sh -m
m110_all counter`` (``low_full`` never set) fails at the first carry
with ``[91513750] MISMATCH saturating counter, first carries: value
00000000, expected 00010000``. A copy of the RTL in
``build/bad-input/eb`` with the ``d`` input of ``u_write_ready_sync`` at
1 (the read side's view of the write side, the mirror of survivor 15)
reads stale entries after rx_clk stops through a reset: ``[120255028]
MISMATCH word 69519 (offered at 120155.892 ns) delivered after word
69564``. That copy was made by hand and is not in ``tb/mutants.py``.

.. list-table::
   :header-rows: 1

   * - lane survivor
     - where
     - test
     - before
     - after
   * - 0
     - ``lane_filter``, match
     - filter bench (``f0``)
     - killed
     - killed
   * - 1
     - ``lane_counter``, ``high_full``
     - counter bench (``c1``)
     - no test
     - killed
   * - 6
     - ``lane_filter``, enable synchronizer
     - filter bench (``f6``)
     - killed
     - killed
   * - 15
     - ``lane_eb``, ``u_read_ready_sync``
     - eb bench (``e15``)
     - no test
     - killed

Not covered:

- Sign-off's mutants check was not rerun. It runs only the bench's runs,
  so it still lists survivors 1 and 15, and its score is unchanged.
- The counter with ``test_mode`` at 1, and counts reached by counting
  rather than by deposit above 0x0004_0000.
- Metastability in the buffer's synchronizers, which are the plain
  two-flop ``lta_sync`` here. Words that were not delivered before a
  reset are not judged, since a word lost to the reset and one dropped
  wrongly look alike. The rx root gate closing, and the lane around the
  buffer (``lane_intake``, ``lane_status``, ``lane_out``), are not in the
  eb bench.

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
