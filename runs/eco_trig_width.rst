Release 1.2 trigger width as a functional ECO
=============================================

Release 1.2 adds TRIG_CTRL at 0x028 and stretches ``trig_out`` to
``trig_width + 1`` cycles of ``core_clk`` by a new port register. The
change comes in on Release 1.1's final top (``build/lta_top/6_final.odb``
of the Release 1.1 build) as a functional ECO, while ``make`` still
builds Release 1.1 from the frozen tree. The RTL, model and test change
is ``eco/trig_width.patch``.

The ECO stage
-------------

``make eco-trig`` runs these steps, each through the flow's stage
script:

- ``eco-tree`` copies the tracked tree at HEAD to ``build/eco/tree`` and
  applies the patch there with no fuzz. A patch that does not apply stops
  the target (a patch with one context line changed was refused with
  ``FAIL eco-tree``).
- ``eco-synth`` synthesizes the patched tree with the flow's own
  ``synth.sh`` into ``build/eco/lta_top/1_synth.v``.
- ``eco-netlists`` links the patched netlist and Release 1.1's
  synthesized netlist into a database each.
- The functional session opens the final top, takes up the fill, reads
  sign-off's SS and FF SPEF of Release 1.1 and starts the incremental
  global route. It then brings in the change, places the new cells with
  every other cell locked, repairs in the functional mode and gives the
  changed nets new guides.
- The shift session repairs hold in shift with the shift constraints,
  routes, fills, and writes ``6_final.odb``, its Verilog and the GDS
  with the lane's layout merged, then times the result on its own
  extracted wires.

Every register input, clock gate input, macro input and output port of
the patched netlist is compared with Release 1.1's netlist by the
structure of its cone, down to registers, macros, ports and ties. Where
the patched synthesis restructured logic that keeps its function, a net
whose 256 random patterns match a Release 1.1 net takes that net's place
once an exhaustive evaluation over at most 14 inputs proves the two
equal. Each endpoint whose cone still differs reads a copy of its new
cone. Logic that Release 1.1 already has is reused by its gate on the
top (same name and function, any size), and only the rest is built from
new gates named ``eco_trig_N``. Gates left without a load are then swept
back through their inputs, repair buffers with them. Registers, macros
and ports are never swept.

The nine new registers keep their synthesized names and are scan flops
of the drive and Vt that synthesis chose (``SDFHx1``). Each takes the
clock leaf of the nearest register of its module on the same
synthesized clock and goes into the scan chain just ahead of it, on the
same leaf, so no lockup latch is added. The new port register takes the
place of the register that drove ``trig_out`` before, beside the pin.

Repair may change only the new cells, the nets that reach them and the
cells on those nets. Every other cell and net is dont_touch. Pin swaps,
gate cloning and buffer removal are left out, because they rewire
dont_touch nets, which odb refuses (ODB-0372) and which ended the
session in a trial on the routed top.

Databases
---------

Development ran on copies (links) of the Release 1.1 build's databases:

- ``6_1_cts.odb`` with the placement estimate: the cone copy, the sweep
  and the scan splice. Two faults were found there: the sweep destroyed
  a net twice (the Tcl handle of a destroyed net stays valid), and the
  synthesized cones differed from Release 1.1's in 480 endpoints by
  structure alone, which the functional match cut to 242.
- ``6_2_route.odb`` with the placement estimate: the functional session
  up to repair. Repair stopped there on dont_touch cells (RSZ-3006) and
  then on a pin swap into a dont_touch net (ODB-0372), which gave the
  repair rules above. The incremental route was not tried on this
  database, because the final database was ready by then.
- ``6_final.odb`` with sign-off's SPEF
  (``build/signoff-parasitics/lta_top/parasitics/{SS,FF}.spef``): the
  whole stage, ``make eco-trig``, below.

Run on the final database
-------------------------

The patched synthesis changes 242 endpoints, among them the APB answer
and read-back registers, the APB state and its clock gate enable, the
sequencer state and ``trig_out``. The functional session reported::

    ECO endpoints changed by the patch: 242
    ECO registers added: 9
    ECO gates added: 1039, gates swept: 1090
    ECO repair: 1916 nets free, 36886 cells dont_touch
    ECO nets to route in the func session: 2090

The swept cells are 823 gates of Release 1.1's synthesis and 267 of its
repair buffers. Repair inserted 3 slew buffers and 17 hold buffers and
resized one cell. The shift session found two shift hold endpoints
under the 5 ps margin and above zero, and left them.

New registers and their clock leaves:

.. list-table::
   :header-rows: 1

   * - register
     - clock leaf
     - in the chain ahead of
   * - ``u_apb/trig_width[0]``, ``[3]``
     - ``clknet_2_2__leaf_core_clk_free8_out``
     - ``u_apb/deskew_error_sticky[0]``
   * - ``u_apb/trig_width[1]``, ``[2]``
     - ``clknet_2_1__leaf_core_clk_free8_out``
     - ``u_apb/lane_count[2]``
   * - ``u_sequencer/stretch_count[0]`` to ``[2]``
     - ``clknet_4_14_0_column_clk[8]``
     - ``u_sequencer/trigger_count[13]``
   * - ``u_sequencer/stretch_count[3]``
     - ``clknet_4_10_0_column_clk[8]``
     - ``u_sequencer/flags[12]``
   * - ``u_sequencer/stretched_trig_out``
     - ``clknet_4_7_0_column_clk[8]``
     - ``u_sequencer/trig_out``

Timing at the ``trig_out`` port register, in ps, with the flow
constraints. Before and after repair the timer reads sign-off's SPEF of
Release 1.1, so the new nets count by their pins alone:

.. list-table::
   :header-rows: 1

   * - check
     - before (``u_sequencer/trig_out``)
     - after repair (``u_sequencer/stretched_trig_out``)
     - after the route, extracted
   * - setup, SS
     - +234.7
     - +330.0
     - not measured
   * - hold, SS
     - +182.2
     - +103.0
     - not measured
   * - setup, FF
     - +333.0
     - +385.0
     - not measured
   * - hold, FF
     - +101.4
     - +57.9
     - not measured

The worst setup slack of the functional session rose from -47.45 ps to
+6.70 ps. The first figure includes the scan inputs, which the session
then drops from setup as the project's own ECO sessions do. The worst
hold slack stayed at +4.10 ps.

Routing
-------

The first shift session on the final top destroyed the wires of the
2,090 nets of the functional session and called the detailed router.
The router routed every net of the top again on the guides of the
incremental global route, with the violation counts of a full route,
and stopped at 90% of its first pass, after 28 minutes at 3 threads, on
an untouched net beside new cells::

    [ERROR DRT-1231] Pin u_formatter/hold_record\[390\]$_SDFFE_PN0P_/SE does not have access point

The fallback in that version looked for the net's name in the Tcl error,
which holds only ``DRT-1231``, so it would have run the same route
again. That run was stopped. The shift session now leaves guides only
on the nets to route, so that every other net keeps its wires, and it
also routes the nets of every cell within 1.08 um of a new cell. On the
final top that is 6,112 nets (3,097 cells beside new ones), and 28,606
nets keep their wires::

    ECO detailed route: 6112 nets with guides (3097 cells beside new ones), 28606 nets keep their wires

The detailed route of this second shift session worked over the whole
top once more, with the violation counts of a full route (10,439 at 80%
of its first pass after 24.5 minutes), so keeping the wires did not keep
the router to the changed nets. At that point the kernel's out-of-memory
killer ended it at 20.6 GB, beside the release build::

    Out of memory: Killed process 23696 (openroad.bin) total-vm:21126680kB, anon-rss:20661020kB

No ``6_final.odb`` or GDS of the ECO exists, and the counts of cells and
nets below come from the functional session. At 3 threads a whole-top
route takes about 90 minutes (Release 1.1's took 41 minutes at 7
threads), which did not fit in the time left.

The functional session's database (``6_1_eco_func.odb``) was read back
for its connections. Every new register has its D cone, clock leaf,
scan enable and scan links, every input of a new gate is connected, no
net lacks a driver, and ``trig_out`` is driven by its port buffer from
a new inverter on ``u_sequencer/stretched_trig_out``. The chain links
read, for the APB bits::

    u_apb/_0019_ -> trig_width[0] -> trig_width[3] -> deskew_error_sticky[0]
    net6104      -> trig_width[1] -> trig_width[2] -> lane_count[2]

.. list-table::
   :header-rows: 1

   * - figure
     - functional session on the final top
     - goal in the Release 1.2 configuration
   * - cells added
     - 1,039 gates, 9 registers, 20 repair buffers
     - at most 1,150
   * - cells removed
     - 1,090 (823 gates, 267 repair buffers), fill aside
     - at most 1,100
   * - cells resized
     - 1 (by the slew repair)
     - at most 50
   * - cells moved
     - 0 expected, since every unchanged cell is locked (not counted)
     - 0
   * - nets routed again
     - 2,090 changed, 6,112 with the cells beside them
     - at most 2,600

The goals come from the size of the synthesized patch, as the comments
of the configuration derive them. The route, as it runs now, gives more
nets than the bound, because the nets beside new cells lose their wires
too.

What was not run
----------------

- The detailed route, fill, GDS, the counts against Release 1.1's final
  top and the timing on extracted wires of the ECO did not run to their
  end, so the timing at the port register after the route is not
  measured. The route needs a session with more memory than was free
  beside the release build (over 21 GB), or one that routes only the
  changed nets, which this router did not do with kept wires and guides
  removed.
- ``signoff run`` on the Release 1.2 configuration was not run. Only
  ``signoff validate`` was, which passes. The frozen, equiv and timing
  checks of Release 1.2 have not judged the ECO.
- The bench, the scan shift simulation and the own checks were not run
  on the patched RTL or on the ECO's netlist.
- The incremental route was not tried on ``6_2_route.odb``.
- After these runs the shift session gained a fallback for a stop on a
  pin without access: it takes up every signal wire, routes the top
  globally and routes it again. That branch has not run.
