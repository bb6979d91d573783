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

Second pass: hold trim in the lane's ECO stage
----------------------------------------------

The lane's miss lay on a path that hold repair had over-served. Timed
in OpenSTA on sign-off's database and parasitics of
``lane-release-8-signoff``, the path from ``cfg_wdata[18]`` held 53.8 ps
of hold slack at FF with its two ``HB4xp67`` (40.3 and 43.5 ps at FF,
119.7 and 125.9 ps at SS), while its capture register's branch, behind
the capture gate, arrives 40 ps after the port budget's reference
register at FF and 17 ps before it at SS. The ECO stage's own timing,
read in a session of its own on the same routed lane
(``hold-trim-proto-1``), put that path at +4.1 ps, 6.8 ps better than
sign-off's extraction.

Commit ``2eb5732`` adds a hold trim to the lane's ECO stage: for each
endpoint under 20 ps of setup, each hold cell on its worst path steps
down to the next smaller delay cell (``HB4xp67``, ``HB3xp67``,
``HB2xp67``, ``HB1xp67``, ``BUFx2``) while the worst hold slack through
the cell stays at the flow's 10 ps margin and setup gains; otherwise
the cell is put back. Scan inputs are left out, since they shift on
``scan_clk``. In the trial, 13 ``HB4xp67`` on the configuration inputs
became ``HB3xp67``; worst setup went from +4.1 to +21.7 ps and worst
hold stayed at +6.5 ps, with 30.8 to 37.6 ps of hold slack through the
trimmed cells.

The stage ran again on the same build folder, whose earlier stages had
the same inputs (the build reruns a stage when the content of an input
changes), followed by the lane's finish and views, the top's five ECO
sessions on the new views, the flavour swap and the top's finish. The
sign-off figures record (``runs/signoff.csv``) was written by
``--record`` runs limited to the checks that give its figures, before
the release runs:

- ``lane-release-9``: 11 ``HB4xp67`` stepped down, 27 nets routed again
  to 0 violations; setup +19.7 ps and hold +6.5 ps in the stage's
  timing.
- ``lane-record-1``: the lane's 17 figures (``ac63e12``).
- ``lane-release-9-signoff`` (``make release-lta_lane``, 38.5 min at
  3 jobs)::

      PASS  slack        39 of 39 items passed
      FAIL  goals        1 of 2 items passed, 0 s
              fail die_area_um2: 6490.6 (at most 6340) [open: the limit of 6,340 um2 was derived ...]
      PASS  record       19 of 19 items passed, 0 s
      SIGNOFF FAIL lta_lane (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

  Setup is +12.9 ps at SS (``cfg_wdata[2]`` to
  ``u_regs/access_wdata[2]``), hold +6.5 ps at FF in both modes, IR
  drop 0.278% on VDD and 0.267% on VSS, 7.24 mW, 23,849 cells. The
  only failing item is the die goal on the pending list. At the
  requirements' 54% starting utilization the core needs 6,127 um2, and
  with the 1.08 um core margin no aspect ratio brings the die under
  6,340 um2, so the lane cannot pass under the release bars while the
  limit stands, and the top's ``levels`` check, which needs the lane's
  run to say PASS, cannot pass either.

- ``top-release-9``: the top's five ECO sessions on its routed
  database with the new lane views (12 threads, 17:19 to 18:29): the
  clock session added 20 balance pads and took out 6, the func session
  added 289 cells (setup +11.4 ps, hold +5.0 ps on the flow's wires),
  the shift session routed every signal net again to 0 violations,
  fixfunc added 239 cells (setup +15.3 ps), and the fix session routed
  to 0 violations with hold +4.5 ps. The flavour swap changed no cell
  and the top was finished at 18:34 with 35,807 cells.
- ``top-record-1``: the top's 17 figures (``93641db``). The top's die is
  518.29 x 220.05 um = 114,050.2 um2 against the goal of 111,700 um2:
  its width is the row of eight lanes with seven 8 um channels, and the
  mended lanes are 0.81 um wider and 1.62 um taller. ``signoff/pending``
  lists that item with its reason, as it does the lane's.
- ``top-release-9-signoff`` (``signoff run --release`` at 8 jobs, the
  same command as make's release rule, after the lane's release run
  above)::

      ERROR ir           0 of 2 items passed, 1615 s
              drop/VDD error power.sources: ['M7', 23.896, 12.09] lies on no wire of VDD
      FAIL  levels       0 of 1 items passed, 0 s
              fail lta_lane: build/signoff/lta_lane/report.json says FAIL
      FAIL  goals        2 of 3 items passed, 0 s
              fail die_area_um2: 1.1405e+05 (at most 1.117e+05) [open: the limit of 111,700 um2 was derived ...]
      PASS  record       19 of 19 items passed, 0 s
      SIGNOFF FAIL lta_top (not signed off): 27 passed; failed: ir, levels, goals; not applicable: frozen, antenna, rebuilt, faults

  Setup is +9.1 ps at SS and hold +4.5 ps at FF in both modes, DRC and
  LVS are clean, 146.3 mW, 35,807 cells; the run took 62 min (19:44 to
  20:46). ``levels`` fails because the lane's run
  says FAIL (the lane's die goal), and ``goals`` on the top's own die.
  ``ir`` could not run: the feed points in ``signoff/lta_top.toml``
  were written by ``scripts/bump_sources.tcl`` from Release 1.1's grid,
  and the wider die moved every M7 strap (the first VDD point from
  x = 23.896 to 24.202 um). Commit ``dd8674c`` writes them again from
  this top's grid (45 bumps and 405 feed points per rail), and a run of
  the power and IR checks alone with it (``top-ir-1``) gives IR drop 1.67% on VDD and 2.14% on VSS against 2.5% (Release 1.1: 1.67%, 2.11%), worst at ``u_deskew2/u_store/u_macro`` on VSS. The
  top's release run was not repeated with the new feed points.

Beside it, ``make -j4 signoff-views own-checks`` ran the command's
parasitics of both levels, the hand-off views and every own check
(``own-checks-10``, ``handoff-3``). These fail:

- ``flat-timing``, func at SS: setup -43.3 ps from the top's
  ``lane_cfg_wdata[24]`` register to ``u_lane7/u_regs/access_wdata[24]``,
  and core_clk insertion 665.8 ps against 600 ps. The launch register
  sits on column branch 4 (clock at 664.8 ps), 48 ps after the lane's
  capture branch, and its wire to lane 7, the eastmost, passes four
  buffers of 38 to 145 ps; the lane keeps two ``HB4xp67`` on that input
  (108.6 and 119.1 ps at SS), which the lane's own timing did not trim
  because that bit had over 20 ps of setup there. The lane's insertion
  is 379.6 ps at SS (Release 1.1: 282.6 ps): its tree balances the capture
  gate's branch behind six delay buffers. Every other flat result
  passes: skew across the hierarchy 75.2 ps at SS, hold +22.6 ps at SS
  and +4.5 ps at FF, TT and FF in both modes.
- ``idle-power``: idle over full-load standard-cell power at TT is
  0.1700 in the lane (0.6761 over 3.9772 mW) and 0.1713 at the top
  (3.8332 over 22.3712 mW) against 0.15 (Release 1.1: 0.1344, 0.1490).
  In the lane's idle window the clock network takes 0.453 mW of 0.805 mW
  in all groups. Summed by instance name on the same netlist, parasitics
  and idle window (``idle-power-probe-1``), the clock tree's buffers
  (``clkbuf``, ``delaybuf``) take 0.443 of the 0.676 mW of standard-cell
  power (1.607 of 3.977 mW in the workload), ``u_regs`` 0.067 mW and the
  twelve filters 0.010 mW. The idle share thus rests on the lane's
  clock tree, the same tree whose insertion fails flat timing, not on
  the filters' new flops; Release 1.1's tree was not summed this way.
- ``handoff`` and with it ``handoff-compare`` and the two failing cases
  that need its views: the lane's views stop at one arc,
  ``EARLY ARCS FAULT cfg_rdata[9] from core_clk: the late figures
  measured here differ from the view's by 1.34`` (0.75 to 1.34 ps in
  the six sessions, against 0.5 ps), so no lane view was written.
- ``check-reset-tree``: ``u_formatter/u_read/u_reset``'s retime2 is the
  last flop of scan chain 18 and drives its scan-out gate. The check
  counted that gate as a second output gate. Commit ``ad97c28`` takes a
  scan-out gate (one output to ``scan_out`` ports through buffers at
  most, its other input from ``test_mode``) as a scan link, and the
  check then passes on both levels at SS and FF. Its failing case had
  counted one extra pin of the asynchronous stage in the lane's
  netlist, where the new netlist gives 8; the case now takes any count
  and still fails on both counts. No case of its own shows the scan-out
  gate rule failing.

The other own checks pass: ``reset-sim``, ``reset-sim-gate``,
``prove-scan-select``, ``scan-sim-lane``, ``scan-sim-top``,
``check-clock-lane`` (skew 54.3 ps, insertion 379.6 ps at SS),
``check-hold-lane`` (4.35%), ``check-hold-top`` (3.08%),
``check-vt-lane`` (0.66%), ``check-vt-top`` (1.47%),
``check-top-outline`` (52.0%, channels 8.00 um), and the failing cases
``flat-timing-case`` and ``idle-power-fault`` fail as they should, as
does each check's case named above. 20 of the 24 own checks passed in
that make run, and 22 with the reset tree check of ``ad97c28``.


Not run
-------

- A single ``make -j4 signoff`` of one commit from an empty folder: the
  second pass reused the first pass's stages whose inputs had not
  changed, and ran the sign-off runs and checks as listed above.
- ``make handoff-compare`` on views of this layout (no lane view was
  written).
