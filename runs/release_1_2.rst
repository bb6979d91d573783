Release 1.2: first make signoff of the mended RTL
=================================================

Release 1.2 carries ``TRIG_CTRL`` and the four RTL mends of
``runs/rtl_faults_1_2.rst`` in a new layout of both levels. Commit
``a0047b9`` (the RTL of ``d36c802``) was checked out into a clean work
tree, with ``build/`` linked to an empty folder, on a 15-core machine,
and built with::

    make -j4 signoff > signoff.log 2>&1

It started at 10:29 and make stopped at 12:32 with exit code 2. The runs
are ``lane-release-8``, ``lane-release-8-signoff``, ``own-checks-9`` (the
lane's own checks) and ``top-release-8``. Neither level is signed off.

Lane
----

The lane was routed and finished with 0 router violations, 23,849 placed
cells and 3,678.8 um2 of cell area (Release 1.1: 23,147 and 3,568.2). Its
sign-off run under the release bars failed three checks::

    FAIL  slack        38 of 39 items passed, 1008 s
            fail setup/func/SS: -0.002697 ns (at least 0), cfg_wdata[18] to u_regs/access_wdata[18]$_DFF_P_/D; 1 of 3912 endpoints miss, by 0.002697 ns in all
    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 6490.6 (at most 6340)
    FAIL  record       11 of 19 items passed, 0 s
            fail cell_area_um2: 3678.8, recorded as 3568.2 (within 71.4)
    SIGNOFF FAIL lta_lane (not signed off): 26 passed; failed: slack, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

- ``slack``: the failing path enters at ``cfg_wdata[18]`` and passes two
  ``HB4xp67`` hold buffers (``hold2983``, ``hold1606``, 245.6 ps
  together) to a register on the ``u_regs/u_capture_gate`` branch, whose
  clock arrives 17 ps before the port budget's reference register. The
  lane's ECO stage repaired hold on this path past what setup allows.
  The hold slack of that path at FF was not read.
- ``goals``: the die limit was taken from the starting utilization of
  54% with Release 1.0's RTL. The floorplan still starts at 54%
  (``IFP-0104`` 0.540), and the mends' cells make the die 57.51 x
  112.86 um. ``signoff/pending`` lists the item with its reason.
- ``record``: eight figures moved by more than 2% from Release 1.1's
  record in ``runs/signoff.csv``, as the new RTL must move them
  (synthesized cells 21,431 against 20,663, power 7.24 mW against
  6.90). A ``--record`` run on the new layout has to precede the release
  run.

.. list-table:: Lane figures
   :header-rows: 1

   * - figure
     - Release 1.1 (``lane-release-7-signoff``)
     - Release 1.2 (``lane-release-8-signoff``)
   * - setup, SS, func
     - +68.3 ps
     - -2.7 ps
   * - hold, FF, func and shift
     - +8.3 ps, +7.4 ps
     - +6.5 ps, +6.5 ps
   * - IR drop
     - 0.283%
     - 0.278%
   * - power
     - 6.90 mW
     - 7.24 mW
   * - die
     - 56.70 x 111.24 um
     - 57.51 x 112.86 um
   * - clock skew and insertion at SS (``check-clock-lane``)
     - 31.4 ps, 282.6 ps
     - 54.2 ps, 379.7 ps
   * - hold buffers (``check-hold-lane``)
     - 4.49%
     - 4.35%
   * - SLVT share (``check-vt-lane``)
     - 0.69%
     - 0.66%

Every other check of the lane's sign-off passed, the bench's 15 runs and
the mutants check among them. The lane's own checks that ran (reset
simulation, scan select proof, scan shift, clock, hold and SLVT shares,
each with its failing case) passed.

Top
---

The top was placed, given its tree and routed on the routed lane's views
(0 router violations). The ECO's clock session balanced the column
branches with 20 pads added and 6 taken out. The func session then
crashed in its first extraction::

    [INFO RCX-0045] Extract 36456 nets, 369224 rsegs, 369224 caps, 505973 ccs
    Signal 11 received
     2# odb::dbInst::getMaster() const in /usr/local/bin/openroad.bin
     3# rcx::extSpef::writeITermNode(unsigned int) in /usr/local/bin/openroad.bin

A pad that the clock session takes out is destroyed, but the old wire of
its input net still ended on the pad's pin, and ``write_spef`` followed
it to the destroyed instance. Commit ``9eb241e`` destroys that wire
too, so the net has no parasitics until the next route. With it, the clock and func sessions
were run again on the same routed top (``eco-func-fix-1``): the func
session extracted, wrote its SPEF and ended with setup +11.4 ps and
hold +5.0 ps on the flow's extracted wires, with 1,392 hold cells. The
later sessions ran on the same build:

- shift: every signal net routed again, 0 violations at 15:25, shift
  hold -2.3 ps on its wires;
- fixfunc: 242 cells added, setup +16.2 ps and hold +5.1 ps on the
  flow's wires before its 497 changed nets were routed;
- fix: 1,555 hold cells (3.08% of 5,156.8 um2), routed to 0 violations
  at 15:59, shift hold +4.9 ps on its wires.

The flavour swap, finish and the top's sign-off were not run on it. No top
database was finished and the top has no verdict.

Not run
-------

- The top's sign-off, its own checks (``reset-sim-gate``,
  ``scan-sim-top``, ``check-hold-top``, ``check-vt-top``,
  ``check-top-outline``), the checks on both levels' sign-off parasitics
  (``flat-timing``, ``idle-power``, ``check-reset-tree``), the hand-off
  views and ``make handoff-compare``. The idle power of the filters'
  new flops is therefore not measured.
- A second ``make signoff`` with ``9eb241e``, a lane ECO for the setup
  miss, and the ``--record`` run.
