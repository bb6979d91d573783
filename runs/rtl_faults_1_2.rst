Four RTL faults mended for Release 1.2
======================================

Testing the design at its ports against Isaac-LTA interface and the
specification showed four faults in the RTL as Release 1.2 patches it
(``TRIG_CTRL``). Each was mended at its cause, and each has a bench run
or module bench that fails on the unmended RTL and passes now, and a
fault in ``tb/run_faults.sh`` that undoes the mend and must fail the run
again. The tests were written from the documents, not from the mended
RTL.

APB bridge across ``core_rst_n``
--------------------------------

The bridge's two halves were cleared by one raw reset through two
synchronizers. The core half left reset while the pclk half's request
toggle still rested at 1 after an odd number of accesses, so it carried
out the request that the idle bus still held (``SEQ_CTRL`` = 0x501, or a
lane's ``LANE_CTRL``), and again when the pclk half cleared its toggle.
With pclk stopped through the reset the pclk half cleared it only when
pclk ran. The same transient ended a read set up at the first pclk edge
after the release with ``apb_pslverr``.

The pclk half now takes only presetn. The core half holds while it is in
reset or sees the pclk half in reset, copies the synchronized request
toggle into its answer toggle and answers an open request with an error,
so it carries out only a request launched after both halves left reset
(Isaac-LTA specification, section Resets). Its request synchronizer
keeps its value through the reset.

Bench run ``apb_core_reset``: 28 reads of ``ID`` set up in the first
pclk cycle after the core_clk domain leaves reset, 29 ``core_rst_n``
pulses with the bus idle after odd and even access counts (7 with pclk
stopped), and 6 presetn pulses. On the unmended RTL::

   [491583] MISMATCH read 0000 set up 0.642 ns after core_clk left reset (core_rst_n low 5.183 ns): pslverr, data 00000000, expected 4c544131
   [3346583] MISMATCH read 0004 = 00000501, expected 00000000 under mask ffffffff
   [9089083] MISMATCH read 4c00 = 00000005, expected 00000004 under mask ffffffff
   615 checks, 51 errors

Failing cases by kind on the unmended RTL: presetn 5 of 6, core reset
with pclk running 11 of 22, with pclk stopped 5 of 7, reads of ``ID`` 10
of 28. Twenty other generator seeds each failed in every kind. The ``ID``
reads depend on clock phases, so a different seed could in principle
meet none of them.

Deskew across a loss of lock
----------------------------

An aligned pair had no input of either lane's lock and left alignment
only on a flush. After electrical idle each lane locked again at a block
of its own, and an offset of a few words passed the occupancy checks,
so the pair went on pairing words of different blocks.

A fall of either lane's lock level (``lane_event`` bit 6 at the top input
registers, as an edge on the pair's own clock) or a word with the
``drop`` bit is now a pairing error while the pair is aligned or waits
for its trailing marker (Isaac-LTA interface, section Deskew). The
reference model knows the rule, and pairs whose later word arrives from
40 ns before a break to 20 ns after it are optional records.

Bench run ``deskew_idle``: all four pairs through 500 ns of electrical
idle, lane 2k+1 back one block behind lane 2k. On the unmended RTL::

   [4151583] MISMATCH read 0018 = 0000000f, expected 000000ff under mask ffffffff
   [4570444] MISMATCH type 1 source 0: record 1000000000011e42c501000000001087 (epoch 1) where 1001494a38014942c5 (epoch 1) was expected (entry 70)

The rule changed the last ``DESKEW_STATUS`` read of eight existing runs
(workload, resets, trigger, deskew_g3, deskew_g2, overload,
overload_stall, gen2), since their lanes lose lock at idle gaps and when
the streams end. One read in ``resets`` raced lane 0's loss of lock and
now comes 40 cycles into the gap.

Encoding written with rx_clk stopped
------------------------------------

The rx side loaded ``LANE_CTRL.encoding`` only while the synchronized
enable was low. A disable and enable written while rx_clk was stopped
never showed it low, so the lane hunted on the old encoding. The
encoding now crosses as a level on its own synchronizer, and a change of
it drops lock. ``strip_skp``, the enable and the filter value and mask
are used as levels and did not have the fault. The filter control fields
are the next fault.

Bench run ``lane_encoding_stopped``: lane 0 from Gen2 to Gen3 and lane 5
from Gen3 to Gen2, with ``LANE_CTRL`` and filter 0 rewritten while rx_clk
is stopped. On the unmended RTL the lanes did not lock::

   [6196583] MISMATCH read 4004 = 00000008, expected 00000002 under mask 00000007
   [7111583] MISMATCH read 4010 = 00000000, expected 00000120 under mask ffffffff

``FILTER_CTRL`` crossing
------------------------

The seven ``FILTER_CTRL`` fields crossed into rx_clk on seven
independent synchronizers, so one word could meet a mix of old and new
fields. They now cross as one word on a request and acknowledge toggle
handshake inside ``lane_filter``. The held copy changes only when the
acknowledge equals the request, and the rx side loads it in the cycle
after its synchronizer shows a new toggle. The enable also keeps its own
synchronizer, so that a disable still acts within two rx_clk edges, and
it only masks the loaded word. Each filter has 8 more flops and one more
clock gate, behind which the core side runs only while a word is due or
in flight.

The lane filter's module bench (``make bench-units``) replaces
``lta_sync`` with a model that delays each bit of a change by its own 2
or 3 edges and checks about 112,000 words against the old and the new
setting as a whole. On the unmended RTL::

   MISMATCH word at 1237.720 ns (written 1, data block 1): hit and capture_hit 00, where FILTER_CTRL 31 gives 11, FILTER_CTRL 43 gives 10
   112661 checks, 259 errors

With the plain synchronizer, where every bit arrives on the same edge,
the unmended RTL passed the same bench, as the fault report expected of
RTL simulation.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - before the mends
     - after
   * - ``apb_core_reset``
     - fails, 51 errors
     - passes
   * - ``deskew_idle``
     - fails, 292 errors
     - passes
   * - ``lane_encoding_stopped``
     - fails, 6 errors
     - passes
   * - lane filter module bench
     - fails, 259 errors
     - passes, 112,637 checks (132,475 since each round also writes a value and mask soon after a disable, ``runs/mutant_survivors.rst``)
   * - the other 12 bench runs
     - pass
     - pass, all 15 runs in 56 s of run time
   * - ``tb/run_faults.sh`` on the four new faults
     - 
     - each fails its run (``break_ignored``, ``core_half_unheld``, ``request_sync_cleared``, ``encoding_at_disable``)
   * - four-state reset simulation (``scripts/reset_x_sim.sh``) after the bridge mend
     - passes
     - passes

Not covered
-----------

- No run drops a word at an elastic buffer of a paired lane or loses
  lock without electrical idle on one lane alone, so those breaks of the
  deskew rule are tested only through the fault's lock-fall path.
- The optional window around a break (40 ns before, 20 ns after) is an
  estimate, not derived from the design's latencies.
- After a break on one lane the model pairs the first markers it finds
  and leaves out the rule that the trailing marker must come within 32
  words.
- A lock that falls and rises again while a pair's column clock is
  stopped is not seen by the pair. The column gates stay open for 31
  cycles after a lane goes idle, and a lane needs 32 headers to lock
  again, so the case was not met here, but no run closes that gap by
  test.
- Several filter writes made while rx_clk is stopped reach the rx side
  one after another: the first launched word is in use for a few rx_clk
  cycles before the last. Each is one whole setting, and a lane whose
  rx_clk stopped in electrical idle compares no word before it locks
  again.
- RTL simulation cannot show metastability. The argument that a filter
  load never mixes fields through a reset of either side rests on the
  rated clock rates.
