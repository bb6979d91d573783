Top placement with the lanes as macros
======================================

Run ``top-place-1`` placed the top from ``top-synth-3`` with the lane
views of ``lane-place-2`` (LEF from ``write_abstract_lef``, Liberty from
``write_timing_model`` at SS, ideal clocks). The outline follows from 52%
utilization over the top's cells, its eight SRAMs and the eight lanes::

    Cell area 4278.4 um2, macro area 41197.5 um2, core 454.356 x 192.510 um, north band 95.0 um

The lanes stand flush with the south core edge with 8 um channels, which
have no rows. The north band holds the SRAMs, all flush with the north
edge: the sequencer tables at the west end facing each other, deskew k
over the channel between lanes 2k and 2k+1 with its pins over lane 2k+1,
and the trace FIFO halves facing each other between deskew 2 and deskew 3.
``scripts/check_floorplan.py`` passes on the placed top.

Timing
------

After global placement and electrical repair, setup at SS missed by
137 ps on 22 endpoints, all on the sequencer's table address::

    0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -137.069 | -5500.0 | -2082.0 | 22 | u_sequencer/u_table0/u_macro/addr_in[5]
    final | 8 | 60 | 0 | 1 | 9 | -0.0% | 0.156 | -5500.0 | 0.0 | 0 | u_sequencer/u_table0/u_macro/addr_in[2]

Setup repair closed it with 60 resized cells (49 of them to SLVT) and
8 buffers removed. The worst paths after legalization:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Clock
     - Depth
     - Startpoint
     - Endpoint
   * - +1.1
     - core_clk
     - 10
     - ``u_apb/record_ctrl[3]``
     - ``u_formatter/gap_open``
   * - +1.3
     - core_clk
     - 12
     - ``u_sequencer/u_table0/u_macro/rd_out[4]``
     - ``u_sequencer/u_table0/u_macro/addr_in[2]``
   * - +180.6
     - trace_clk
     - 6
     - ``trace_ready`` (port)
     - ``u_formatter/u_read/read_pointer[1]``
   * - +1622.7
     - pclk
     - 6
     - ``apb_psel`` (port)
     - ``u_apb/apb_prdata[31]``

The second row is a path from a table's read data back to its own
address in one core_clk cycle, through twelve cells. The plan keeps the
table read out of the sequencer's state loop, so this path is for the RTL
to take out; repair only just covers it before the clock tree and OCV on
the clock.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Cells
     - Cell area (um2)
   * - top-place-1, before setup repair
     - -0.137
     - -2.082
     - 
     - 
     - 
   * - top-place-1
     - 0.000
     - 0.000
     - +0.028
     - 30,371
     - 4,660.1

All figures are at SS with ideal clocks, 5% OCV and 3% uncertainty, and
rest on the lane's placed views and the SRAMs' typical-only models, so
they are estimates. Global placement took 2,432 iterations and most of
the run's 31 minutes: the top's cells fill only the north band of the
core.

Congestion and the sequencer loop
---------------------------------

With the lane at twelve filters and the RTL of the day (``top-synth-4``,
33,205 cells) the core grew to 509.2 x 215.7 um with a 104.5 um north
band. Run ``top-place-3`` spent 40 minutes in global placement and was
stopped: the placer's routability mode inflated cells 21 times, while
the estimated congestion stayed between 1.09 and 1.13 against its
default target of 1.01::

    [INFO GPL-0047] Routability iteration weighted routing congestion: 1.1322
    [INFO GPL-0087] Routability end iteration: increase inflation and revert back to snapshot.

Each round inflated only 0.2% of the cell area, because the congestion
sits in under 2% of the tiles. We set the top's target to 1.15
(``flow/lta_top/settings.tcl``). Run ``top-place-4`` met it in the first
round and finished global placement in 380 iterations; the whole stage
took 28 minutes with the power grid checks. Whether the router clears the
hot tiles is for the routing stage to show.

``top-place-4`` misses setup by 84 ps on 16 endpoints, all the sequencer
tables' address inputs, after repair had taken the miss from 284 ps::

    0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -283.786 | -6247.7 | -5733.1 | 121 | u_sequencer/u_table0/u_macro/addr_in[4]
    final | 24 | 127 | 10 | 0 | 10 | -0.0% | -86.833 | -5500.0 | -1258.3 | 16 | u_sequencer/u_table0/u_macro/addr_in[2]

The path starts at a table's read data, with 240 ps of clock to output
(the typical-only model and its 10% derate), and runs through ten cells of
the next-state logic in ``top_sequencer`` into the address of both tables
in the same core_clk cycle:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Depth
     - Startpoint
     - Endpoint
   * - -84.4
     - 10
     - ``u_sequencer/u_table0/u_macro/rd_out[4]``
     - ``u_sequencer/u_table0/u_macro/addr_in[2]``
   * - -80.7
     - 10
     - ``u_sequencer/u_table0/u_macro/rd_out[4]``
     - ``u_sequencer/u_table1/u_macro/addr_in[2]``
   * - +226.1
     - 5
     - ``trace_ready`` (port)
     - ``u_formatter/u_read/trace_data[98]``

The plan keeps the table read out of the state loop, with the current and
successor entries held in registers. The RTL reads a table and uses the
data to address the tables again in one cycle, so this miss is for the
RTL to remove, not for the flow. The other clocks keep at least 226 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Cells
     - Cell area (um2)
     - Placer iterations
   * - top-place-1
     - 0.000
     - 0.000
     - +0.028
     - 30,371
     - 4,660.1
     - 2,432
   * - top-place-3
     - 
     - 
     - 
     - 
     - 
     - over 6,700, stopped
   * - top-place-4
     - -0.084
     - -1.234
     - +0.036
     - 31,013
     - 4,743.3
     - 380
