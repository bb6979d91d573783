core_clk across the hierarchy
=============================

``make flat-timing`` on ``top-route-3`` and ``lane-route-7`` failed the
skew across the hierarchy at every corner and the insertion delay at SS,
while the tree stage's own estimate had been 94.2 ps::

    FAIL core_clk skew across the hierarchy SS: 177.6 ps over 25035 registers (limit 100)
    FAIL core_clk insertion SS: 653.8 ps at the latest register (limit 600)

Diagnosis
---------

The flat run now prints each group's earliest and latest register and
can write every latency to a file (``LATENCY_FILE``). On the same
databases, grouped by the branch below the trunk that clocks them
(column and module clock gates, ungated tap buffers, lane pins):

- The latest register of every group was a scan lockup latch. Latches
  take the falling edge, 30 ps behind the rising edge at their pins, and
  carry no functional data. Without them the lanes spread 31 to 36 ps,
  as in the lane's own flow, and the top's branches 0 to 22 ps each.
- The branches themselves lay 125 ps apart: top branches at 438 to
  526 ps (mid-range at SS), lanes at 525 to 563 ps. The skew across the
  hierarchy is that offset between branches, not the spread inside them.
- The lane's views gave 187.4 to 227.0 ps from its ``core_clk`` pin to
  its registers. The same netlist with sign-off's parasitics gives 223.5
  to 261.3 ps. ``extract_parasitics`` alone does not annotate the timer,
  and the view was written on no wires at all. Every balance that the
  tree stage made against the lanes was 36 ps short.
- Lane 0 sat 18 ps later inside than the other lanes. Its pin hung on a
  trunk node with 14 other loads at 102 ps of slew (the others at 11 to
  15 ps on pads of their own), and the view's clock paths do not depend
  on the input slew.
- The two clock scripts defined latency differently (the mean of early
  and late arrival in the flow's check, the late arrival with its 5%
  derate for insertion in the flat run), about 30 ps apart at 600 ps.

Fix
---

- Skew and insertion delay are defined once in the specification
  (section Clocks, core_clk tree): a flip-flop's latency is taken midway
  between its early and late arrival, which is its arrival without the
  derates; lockup latches, clock gates and SRAM pins are not counted.
  ``scripts/flat_timing.tcl`` and ``flow/scripts/check_clock_tree.tcl``
  both use it, and the flow's check now reads the final database on
  extracted wires at SS, TT and FF.
- Extraction writes the wires out and reads them back
  (``extract_wires`` in ``flow/scripts/common.tcl``). The lane's views
  were written again from ``lane-route-7``: 218.9 to 267.0 ps at SS,
  127.4 to 160.4 ps at FF behind the pin. The lane's layout is not
  rebuilt.
- A clock balance ECO runs first in the top's ECO stage
  (``flow/scripts/eco.tcl``). It measures every branch on extracted
  wires, gives lane pins on shared trunk nets a buffer of their own,
  sets a target at the lowest mid-range that every branch can reach, and
  then adds pads in front of early branches and takes the tree stage's
  pads out of late ones.

Trial of the balance on ``top-route-3`` with the corrected views, before
routing the pads (estimate, SS):

.. list-table::
   :header-rows: 1

   * - step
     - branch mid-ranges at SS
   * - as routed
     - 436.7 to 562.8 ps
   * - target
     - 541.8 ps
   * - after 92 pads added and 13 removed
     - 520.1 to 553.1 ps

On the rebuilt top (``top-eco-2``), the clock session moved the branch
mid-ranges at SS from 483.6 to 583.2 ps to 530.8 to 552.4 ps with 33 pads
added and 8 taken out. Lane 0's pin got a driver of its own, lanes 0, 4,
5 and 6 one pad each, and lane 3 two pads fewer.

Result
------

``make flat-timing`` on the final databases (``top-eco-2`` with
``top-signoff-3``'s parasitics, ``lane-route-7`` with
``lane-signoff-6``'s), by the specification's definition:

::

    PASS core_clk skew across the hierarchy SS: 84.3 ps over 24973 registers (limit 100)
    PASS core_clk insertion SS: 585.9 ps at the latest register (limit 600)

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-3, old definition
     - top-route-3, flip-flops only
     - final
   * - skew across the hierarchy, SS
     - 177.6 ps
     - 142.4 ps
     - 84.3 ps
   * - skew across the hierarchy, TT
     - 132.0 ps
     -
     - 71.0 ps
   * - skew across the hierarchy, FF
     - 104.9 ps
     -
     - 63.5 ps
   * - insertion, SS
     - 653.8 ps (late, derated)
     - 578.8 ps
     - 585.9 ps
   * - skew in a lane, SS
     - 61.9 to 66.7 ps
     - 30.9 to 35.7 ps
     - 30.9 ps
   * - top registers, SS
     - 436.4 to 564.6 ps
     - 436.4 to 536.2 ps
     - 501.6 to 577.4 ps

The latest register at SS is in lane 0 (585.9 ps), whose pin now has a
driver of its own and arrives about 20 ps after the other lanes', and the
earliest is a deskew register of pair 1 (501.6 ps). The margin against
600 ps is 14 ps at SS, short of the 30 ps that the plan aimed at.
