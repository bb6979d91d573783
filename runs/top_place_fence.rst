Top placement with the sequencer fenced to its tables
=====================================================

Run ``top-place-4`` missed core_clk setup by 84 ps on the sequencer's
table loop (read data, compare, next address). The RTL change in
``top-synth-5`` shortened the loop's logic. The rest of the miss came
from placement: the placer spread the flag flops and the compare logic
of ``u_sequencer`` along the foot of the north band (x = 47 to 331 um for
80% of its cells, median 186 um), while both tables stand at x = 1 to
56 um. The failing path had three repair buffers on its long wires.

Fence
-----

``flow/scripts/place.tcl`` now fences every standard cell under
``u_sequencer`` before global placement (807 cells, found by name). The
fence is exclusive and has two boxes:

- the gap between the two tables, whose pins face it (x = 20.0 to
  37.5 um, the tables' full height of 42 um);
- a strip 16 um deep under both tables (x = 1.1 to 56.4 um,
  ``sequencer_fence_depth`` in ``flow/lta_top/settings.tcl``).

Together they give 3,209 um2 for 121 um2 of cells. That is loose on
purpose, because other cells must fit outside the fence and the APB
bridge needs the west edge below it.

The first run with the fence (``top-place-5``) stopped in legalization::

    [INFO DPL-0035]  u_sequencer/place4660
    ...
    [ERROR DPL-0036] Detailed placement failed.

Repair buffers join no group, and eight that repair had put inside the
fence found no row there. Buffers that lie inside the fence now join its
group before legalization. The second problem was that ``check_placement``
then stopped with ``vector::_M_range_check: __n (which is 586) >= this->size()
(which is 380)`` on the legalized database with a region. It runs cleanly
once the region is removed, so the fence is dropped after legalization.
Later stages move cells only within legalization distance.

Timing
------

``top-place-6`` meets setup at SS with ideal clocks. Before setup repair
only two endpoints failed, both outside the sequencer::

    0* | ... | -70.917 | -6784.7 | -132.0 | 2 | u_formatter/gap_open$_SDFF_PN0_/D
    final | ... | 7.014 | -5500.0 | 0.0 | 0 | u_formatter/gap_open$_SDFF_PN0_/D

The tables' address inputs now have +24 ps. Their worst path starts at
the gate enable ``column_enable`` and runs through the APB bridge, no
longer from the tables' read data. The placed sequencer cells have a
median x of 52 um. The tenth of them beyond x = 157 um are repair buffers
on the flag inputs from the lanes, which repair names under the
sequencer.

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst setup slack (ps)
     - Worst path
   * - core_clk
     - +3.9
     - ``u_core_reset_sync/retime2`` to ``u_formatter/hold_record[1670]``
   * - core_clk, table address
     - +24.4
     - ``column_enable`` to ``u_sequencer/u_table0/u_macro/addr_in[4]``
   * - trace_clk
     - +210.3
     - ``trace_ready`` (port) to ``u_formatter/u_read/trace_data[66]``
   * - rx_clk_N
     - +747.1
     - ``rx_data_N`` (port) to the lane pin
   * - pclk
     - +1707.7
     - ``u_apb/u_apb_reset_sync/stage2`` to ``apb_pready``

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Cells
     - Cell area (um2)
     - Placer iterations
   * - top-place-4
     - -0.084
     - -1.234
     - +0.036
     - 31,013
     - 4,743.3
     - 380
   * - top-place-6
     - +0.004
     - 0.000
     - +0.028
     - 31,125
     - 4,751.7
     - 378

All figures are at SS with ideal clocks, on the lane's placed views and
the SRAMs' typical-only models, so they are estimates. Once the clock
tree is built, the tables' clock latency and OCV on the clock will count
against the +4 ps. The worst core_clk paths now end in the formatter's
record registers, which the core reset's retiming flop drives.

Formatter and congestion
------------------------

The placer still needs the congestion target of 1.15. It met that in its
first round, and the final weighted congestion was 1.031 outside the
fence. In 10 um bins, the formatter's cells fill 0.56 to 0.59 of the
area from x = 260 to 340 um. That is no denser than the bins over deskew
1 at x = 150 to 190 um (up to 0.64), and the placer's density target is
0.62. The hot tiles therefore come from the formatter's wiring (its
record registers and the 128-bit trace path), not from packed cells.
Padding the formatter's cells, so that its wires get more tracks, is the
next experiment. It has not been run. Whether the router clears these
tiles is for the routing stage to show.
