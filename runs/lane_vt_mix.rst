Lane placement: Vt mix
======================

The first placement of the lane (run ``lane-place-1``) met setup at SS with
ideal clocks, but 36.8% of its cells were SLVT, against the limit of 25%.
Synthesis had been given LVT, RVT and SLVT, and ABC took SLVT wherever it
was faster, well off the critical paths too::

    worst slack max 129.45
    Cells 16563 (area 2447.0 um2): flops and latches 2779, hold 0, LVT 5127, RVT 5335, SLVT 6101 (36.8%), taps 887

We dropped SLVT from synthesis (``ASAP7_USE_VT = LVT RVT`` in both levels'
``config.mk``). The flops and clock gates stay LVT, as the first Vt named.
The placement stages still load the SLVT libraries, so that repair can
reach for a few SLVT cells on a critical path, and ``report_cells`` prints
the share at every placement.

Run ``lane-place-2`` took the same RTL apart from the bodies that landed in
between (15,521 cells against 16,613 at synthesis):

.. list-table::
   :header-rows: 1

   * - Run
     - Vt in synthesis
     - Worst setup slack (ps)
     - SLVT share
     - Cell area (um2)
   * - lane-place-1
     - LVT RVT SLVT
     - +129.5
     - 36.8%
     - 2447.0
   * - lane-place-2
     - LVT RVT
     - +141.8
     - 0.0%
     - 2427.2

Both runs are at SS with 5% OCV, 3% uncertainty, scan flops and clock gates,
before the clock tree. Hold was not repaired and is not judged here.
