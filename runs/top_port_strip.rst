Top rebuilt with a port strip, a scan clock tree and a denser grid
=================================================================

Runs ``top-place-10`` to ``top-signoff-2`` answer the misses of
``top-signoff-1``. The trials (``top-place-10`` and ``-11``, and the
scan clock and grid trials) ran in scratch folders on copies of the
``top-place-9`` and ``top-route-1`` databases. The flow runs use the lane
of ``lane-route-7``.

Port buffers under the lanes
----------------------------

Sign-off wants a buffer at every port that switches, and 293 ports had
none: the 272 lane inputs, which ran straight from the south edge into
the lanes, the 20 scan inputs, and ``arm_in``, where hold repair had put
an ``HB4xp67`` between the port and its buffer. The lane row now stands
on a strip of four rows along the south edge, with the lanes' keep-out
between (``port_strip_rows`` in ``flow/lta_top/settings.tcl``). A
blockage keeps global placement out of the strip until ``buffer_ports``
has run, so the strip holds only port buffers. ``rx_clk`` still goes
straight to each lane's clock mux. Input port nets are kept out of hold
repair at the tree and route stages, as in the lane.

The first trial, ``top-place-10``, stopped in legalization::

    [INFO DPL-0035]  input5470      (scan_in[16])
    ...
    [ERROR DPL-0036] Detailed placement failed.

The scan inputs, newly buffered, had their pins beside the west
sequencer table, which is flush with the west and north edges and
42 um tall, so no row lay within reach. The west pins now stay below
that table, and ``top-place-11`` placed. In the flow, ``top-place-12``
then failed on one repair buffer named in the sequencer and left over a
table; such buffers now join the sequencer's fence. ``top-place-13``
stopped on 280 unconstrained lane inputs (see Scan clock below), and
``top-place-14`` placed. With every switching port buffered,
``check_floorplan`` reads::

    PASS lane u_lane0 south: 4.32 um above the south core edge, on the port strip
    FLOORPLAN CHECK PASSED

Core reset fan-out
------------------

The setup miss of ``top-signoff-1`` (-6 ps) ran through a chain of five
repair buffers on the core_clk reset (fanouts 42, 70, 53, 101 and 83).
Repair at placement now runs with a fanout limit of 24, which makes it a
tree. The trial placement ended at -5.7 ps on its estimate.
``top-place-14`` ended at -92 ps, on a formatter path through two
``BUFx2`` fanout buffers of 24 loads each, and the tree stage repaired
the rest (two endpoints were left, the worst at -39 ps on a scan input,
which sign-off's functional mode drops).

Scan clock
----------

``scan_clk`` was one unbuffered net from the west edge to the three
top muxes and eight lane pins (1.65 ns of slew at SS), and in shift the
pclk and trace_clk trees reached their registers 0.5 to 0.8 ns ahead of
the core_clk trunk. ``flow/scripts/cts_top.tcl`` now builds a root
buffer at the port, repeater chains to the core_clk and trace_clk muxes,
and an H-tree on the spine over the lanes' ``scan_clk`` pins. Each branch
is padded up to the mean arrival of the core_clk registers at SS. Each
SRAM clock pin also gets a buffer of its own, fed from the parent of the
leaf that clocks its registers. On the trial tree (placement
parasitics, shift mode):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - trial
   * - scan_clk slew, worst net, SS
     - 2,426 ps
     - 103 ps
   * - port register furthest from the mean arrival, SS
     - 1,093 ps
     - 32 ps
   * - shift outputs missing hold
     - 172, worst -918 ps
     - 7 (the lanes' rx chains, -324 ps)
   * - register clock-pin slew, worst, TT
     - 89.7 ps
     - 38 ps

The seven remaining outputs are the lanes' rx chains. The top times them
from the ``rx_clk`` ports, which stand in for scan_clk because the
lane's view is written in functional mode and has no arcs from its
``scan_clk`` pin. Two ways round it failed. A view that keeps those arcs
left 280 lane inputs unconstrained in the functional mode, since their
checks against the stopped ``scan_clk`` pin count as unclocked. A source
latency on the ``rx_clk`` ports, taken from scan_clk's arrival at each
lane pin, gave ``scan_out[0]`` +207 ps on the trial, but sign-off accepts
a source latency only on a clock::

    fail read/shift: rx_clk_0, rx_clk_1, rx_clk_2 and 5 more: set a source latency on the clock, not on a pin or port

The miss stays listed in ``signoff/pending``.

The spine
---------

``top-cts-10`` came out with the column gates 376 to 470 ps late at SS
and a balance target of 693 ps. The trunk's spine is the lowest row of
the north band, and the script took the lowest row of the core, which is
now the port strip under the lanes. With that fixed, ``top-cts-11``:

::

    core_clk at SS, top registers: 464.3 to 544.1 ps, skew 79.7 ps
    core_clk at SS across the hierarchy (lane tree 187.4 to 227.0 ps behind its pin): 464.3 to 558.5 ps, skew 94.2 ps
    core_clk at FF across the hierarchy (lane tree 108.3 to 127.8 ps behind its pin): 284.4 to 337.2 ps, skew 52.8 ps

These are the stage's own estimates through the lane's views. The flat
run on the routed levels is the figure that counts.

A shift-mode check of the ``top-cts-11`` database also showed
``test_mode`` with 2.3 ns of slew at the column gate copies, since the
functional constraints hold it constant and repair skips it. Repair at
global route now frees the scan controls at the top, as placement does.
``top-route-2`` was stopped for this, and ``top-route-3`` is the run
that carries it.

Power grid
----------

The IR run of ``top-signoff-1`` with bump feed points read 11.0% on VDD
at the four deskew SRAMs, 40 um north of the last VDD bump row, and 3 to
7% on the cells of the north strip. A deskew SRAM sat 4.3% below the
cells around it: one core M5 strap of each net crossed it. Every SRAM now
gets M5 straps of its own at 1.08 um pitch, and the north band's M5 and
M6 run at 2.7 um pitch, M6 0.416 um wide. On a trial that also widened
M7 to 1.056 um, which the kit's width table does not allow, the drop
fell to 7.2% on VDD and 4.7% on VSS, and doubling M7 cut the hot spots by
only about 15%. Most of the remaining drop is below M7, around the SRAM
clusters north of the last bump row. Global routing on the trial grid
had no overflow and used under 5% of M5 and M6. The grid of the flow
run (M7 at 0.544 um) has no IR figure before its sign-off run.
