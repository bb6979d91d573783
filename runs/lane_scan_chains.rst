Scan chains and synchronizers
=============================

Scan flops are swapped in on the floorplan database and stitched by
location after global placement (``flow/scripts/scan.tcl``). Within a
chain the flops go branch by branch, with a lockup latch wherever the
chain changes clock branch, and a synchronizer's second stage always
follows its first, so that the first stage feeds nothing but the second.

The crossing check, run on the placed lane of ``lane-place-2``, found one
first stage that fed a lockup latch as well::

    fail synchroniser/u_intake.idle: u_block_sync.locked to u_status.u_level_sync.stage1[0]:
      stage 1 of 2 (u_status.u_level_sync.stage1[0]) must feed one flip-flop of its own clock
      and nothing else, and feeds scan_lockup_1_0, u_status.u_level_sync.q[0]

The script finds the second stage by following the first stage's output
through single-load gates. It followed one gate, and the synchronous
reset of ``lta_sync`` puts a second gate after the inverter, so this
first stage ended its branch and the lockup latch came next. The script
now follows up to four gates. With ``lane-place-3`` the crossing check
passes all nine items.

The floorplan check traces each chain from ``scan_in`` to ``scan_out``.
Its first version stopped at the buffers that repair had put on a long
chain link, and reported chain 1 as open; it now follows buffers and
inverters on the link.

.. list-table::
   :header-rows: 1

   * - Level and chain
     - Branch
     - Flops
     - Lockup latches
   * - lane 0
     - rx_clk
     - 1,271
     - 1
   * - lane 1
     - core_clk
     - 2,345
     - 79
   * - top 16
     - core_clk, gated
     - 6,306
     - 
   * - top 17
     - core_clk, ungated
     - 116
     - 
   * - top 18
     - trace_clk
     - 165
     - 
   * - top 19
     - pclk
     - 95
     - 

The lane's core_clk chain changes branch 79 times because every register
bank has its own write-enable clock gate. The top's chain 16 is 54 times
as long as chain 17, so chain 16 sets the shift time at the top; the plan
fixes one chain per branch.
