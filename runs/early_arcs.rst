Early clock-to-output arcs in the timing views
==============================================

``write_timing_model`` gives each clock-to-output arc the latest delay
only, so a reader's hold checks from a lane output use the latest delay
too, which is optimistic. Question: will OpenSTA (``sta`` 3.1.0, and the
timer inside OpenROAD 26Q2) read an early arc from a Liberty view, using
it for min analysis and the late arc for max analysis?

Answer: yes, but only if the early timing group can be told apart from
the late one. A second ``timing()`` group with the same ``related_pin``
and ``timing_type`` and nothing else different is kept as a second arc,
but it gets the *first* group's tables, so its own figures are lost
without a warning. Add ``sdf_cond : "early";`` (or ``when`` or ``mode``)
to the early group and both arcs keep their tables. The timer then has
two parallel arcs: min analysis takes the earlier and max analysis the
later. ``min_delay_flag`` is not read.
``flow/scripts/early_arcs.tcl`` adds such early groups to a view that
``write_timing_model`` wrote. With it the views match their netlists on
the earliest outputs within 0.7 ps, in the experiment and in a trial on
Release 1.1's databases before routing.

Everything below reruns with one command, ``scripts/early_arcs_experiment.sh``
(5 s, prints ``EARLY ARCS EXPERIMENT PASSED``). The trial on the real
databases reruns with ``scripts/early_arcs_trial.sh`` (4 min).

1. What the reader takes
------------------------

The experiment uses a hand-written cell ``ckq`` with one clocked output
(``tests/cases/early_arcs/ckq_*.lib``): a late arc of 100 ps rise and
110 ps fall (slew 20 ps), and in some variants an early arc of 60/70 ps
(slew 15 ps). ``reader.v`` connects its output to the D pin of an ASAP7
``DFFHQNx1`` and, through a buffer, to an output port. ``reader.tcl``
reports setup and hold through ``u_blk/q`` at both endpoints. sta and
OpenROAD return the same results for every variant:

.. list-table::
   :header-rows: 1

   * - Variant
     - Setup (max) takes
     - Hold (min) takes
   * - ``ckq_late``: late arc only
     - late
     - late
   * - ``ckq_late_early``: late, then early, same related_pin and type
     - late
     - late (the early tables are lost)
   * - ``ckq_early_late``: the same two groups, early first
     - early
     - early
   * - ``ckq_flag_only``: one 60/70 ps arc with ``min_delay_flag : true``
     - early (the flag is ignored)
     - early
   * - ``ckq_late_early_cond``: early group has ``sdf_cond : "early"``
     - late
     - early
   * - ``ckq_late_early_when``: early group has ``when : "1"``
     - late
     - early
   * - ``read_liberty -max ckq_late.lib``, ``-min ckq_early.lib``
     - late
     - early

With two identical groups, ``report_edges`` shows two edges that both
carry the first group's delays (``ckq_late_early``)::

    clk -> q Reg Clk to Q
      ^ -> ^ 100.00:100.00
      ^ -> v 110.00:110.00
    clk -> q Reg Clk to Q
      ^ -> ^ 100.00:100.00
      ^ -> v 110.00:110.00

With ``sdf_cond`` each edge keeps its own delays
(``ckq_late_early_cond``)::

    clk -> q Reg Clk to Q
      ^ -> ^ 60.00:60.00
      ^ -> v 70.00:70.00
    clk -> q Reg Clk to Q
      ^ -> ^ 100.00:100.00
      ^ -> v 110.00:110.00

The max paths then use the late arc, and the min paths use the early arc
with its own slew (``report_checks -fields slew``)::

    Path Type: max   (to u_ff/D)
      20.00  100.00  100.00 ^ u_blk/q (ckq)
    Path Type: max   (to po)
      20.00  110.00  110.00 v u_blk/q (ckq)
    Path Type: min   (to u_ff/D)
      15.00   70.00   70.00 v u_blk/q (ckq)
                      56.94   slack (MET)
    Path Type: min   (to po)
      15.00   60.00   60.00 ^ u_blk/q (ckq)

Without the early arc, the same hold check reads ``110.00 ... v u_blk/q``
and a slack of 97.90.

Other candidates:

- ``min_delay_flag`` does not appear in the ``sta`` or
  ``openroad.bin`` binaries (``strings``). A group that carries it alone
  also times setup, and no warning is given.
- ``timing_type`` offers no clock-to-output type for min analysis only.
  ``min_clock_tree_path`` and ``max_clock_tree_path`` are what
  ``write_timing_model`` writes on the clock pins for the block's own
  clock latency. In a side run (not in the script), a
  ``min_clock_tree_path`` group on ``q`` was ignored by timing, and
  ``report_lib_cell`` crashed with a segfault.
- ``read_liberty -min/-max`` works, but it needs two files per corner,
  and every reader must be told which is which. The sign-off tool reads
  each macro view with a plain ``read_liberty``
  , so that route needs a change to the
  tool.
- ``when : "1"`` works, but it makes the early arc conditional. With
  ``sta_cond_default_arcs_enabled 0``, the late arc, which then is the
  default arc, is dropped, and setup takes the early arc. ``sdf_cond``
  leaves both arcs unconditional, so the late arc stays. Under that
  setting the kit's own flop loses its setup and hold checks as well
  (``u_ff/D: none``). Nobody uses the setting, but ``sdf_cond`` does not
  depend on it.

2. The script
-------------

``flow/scripts/early_arcs.tcl`` defines ``add_early_arcs VIEW``. It is called
in the session that has just written ``VIEW``, so the design,
constraints, parasitics and corner are the same. For each
``rising_edge``/``falling_edge`` group of an output pin, it sets each
load of the group's table on the port. At each load it takes the
earliest and the latest arrival of each output transition from that
arc's clock, and subtracts the clock's own arrival at its source port.
Like ``write_timing_model``, it leaves out source latency and counts
every source port of the clock. It reads the arrivals per clock edge
from the port's vertex. Path ends are not used: they include the later
launch cycle of paths between clocks, and in the mini block that made
arcs up to 2 ns too late.
After the late group it writes a group with ``sdf_cond : "early"``, the
earliest delays, and the smallest slews at the port.

The latest figures, measured the same way, must match the view's own
tables within 0.5 ps. If any arc misses, or has no latest path, the
script writes nothing and fails. Arcs with no earliest path stay late
only, and a message names them. The combinational arcs are left
unchanged. In the trial they come only from ``test_mode``, which is
static. A view that already has early arcs is refused.

Mini block (``tests/cases/early_arcs/mini_lane.v``): ``o0`` has a long
and a short path from ``clk`` and a path from ``clk2``; ``ob[1:0]`` is
a bus; ``o3`` is launched on the falling edge; ``clk`` has source
latency 7/9 ps. The script reproduced every late table (``late tables
within 0.00``) and added the early groups, for example::

      timing() {
        related_pin : "clk";
        timing_type : falling_edge;
        sdf_cond : "early";
        cell_rise(template_1) {
          index_1("1.44000, 2.88000, 5.76000, 11.52000, 23.04000, 46.08000, 92.16000");
          values("102.51222,107.78836,117.45907,136.13796,173.14020,246.94821,394.41780");
    ...

``tests/cases/early_arcs/compare.tcl`` then compares each view with the
netlist the way ``compare_views.tcl`` does, port by port, within 5 ps::

    FAIL mini_lane_late.lib o0 from clk    earliest slack  175.69 netlist,  284.83 view, +109.1 ps
    FAIL mini_lane_late.lib ob[1] from clk earliest slack  154.25 netlist,  162.77 view,   +8.5 ps
    FAIL mini_lane_late.lib ob[0] from clk earliest slack  133.15 netlist,  139.66 view,   +6.5 ps
    VIEW COMPARISON FAILED: mini_lane_late.lib
    PASS mini_lane_early.lib o0 from clk    earliest slack  175.69 netlist,  175.69 view,   +0.0 ps
    PASS mini_lane_early.lib o0 from clk    latest   slack -324.16 netlist, -324.16 view,   +0.0 ps
    ...
    VIEW COMPARISON PASSED: mini_lane_early.lib

All ten figures of the merged view are +0.0 ps, and the latest figures
do not change. When one late figure of the view is made 3 ps later, the
script refuses the view and leaves it as it was (``EDITED VIEW REFUSED``).
sta and OpenROAD write the same early arcs.

3. Trial on Release 1.1's databases
------------------------------------

The final databases are still being built, so ``handoff-compare`` was not
run. ``scripts/early_arcs_trial.sh`` (run ``early-arcs-trial-1``) copies the
databases of Release 1.1's build (commit ``cc7946b``) that existed then: the lane after its clock tree
(``6_1_cts``) and the top after placement (``5_place``). It writes each
view as ``handoff_views.tcl`` does, at SS, with placement parasitics
written to a SPEF in place of sign-off's. It writes one view late only
and one with early arcs, then runs ``scripts/compare_views.tcl`` on both
unchanged. The top times its lanes through the lane's view with early
arcs, as handoff-top does. The script reproduced the late tables within
0.17 ps (lane) and 0.14 ps (top), and added 100, 204, 164 and 184 arcs
in about 5 s per view. Worst earliest difference of each output group
(view minus netlist slack):

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Group
     - Late only
     - With early arcs
   * - lane func
     - lane outputs / cfg outputs
     - +24.8 (lane_tag[8]) / +15.1 FAIL
     - -0.3 / -0.7 PASS
   * - lane shift
     - lane / cfg / chain outputs
     - +24.8 / +15.1 / +19.1 FAIL
     - -0.3 / -0.7 / -0.3 PASS
   * - top func
     - trace / trigger / apb outputs
     - +121.6 (trace_valid) / +144.6 / +134.2 (apb_pready) FAIL
     - -0.7 / -0.2 / -0.3 PASS
   * - top shift
     - trace / trigger / apb / chain outputs
     - +123.3 / +146.3 / +137.1 / +304.7 FAIL
     - -0.7 / -0.2 / -0.3 / -0.2 PASS

The latest figures and the inputs do not change. In shift mode, one
group still fails in both views:
``chain inputs shift SS: setup +4972.4 ps at scan_in[1]`` (lane) and
``+5236.6 ps at scan_in[16]`` (top). This is the head lockup latch's
check, which the view writes as a rising-edge arc. Early arcs do not
touch it.

Would handoff-compare pass? For output arrivals, yes: every output
group fails late only and passes with early arcs, within 0.7 ps against
the 5 ps tolerance. This is expected to hold on the final databases: the
script measures in the same session that writes the view, and it refuses
any view whose late figures it cannot reproduce. Not run: the final
databases, sign-off's SPEF, and the TT and FF corners. The shift-mode
chain-input setup failure remains whatever is done here.

4. In the flow, and what follows
-------------------------------

The hand-off views now get early arcs: ``flow/scripts/handoff_views.tcl``
calls ``add_early_arcs`` on each view right after ``write_timing_model``,
and the hand-off README says so. The views that the top's flow and
sign-off read (``flow/scripts/abstract_lane.tcl``) are left as they are,
so that the build of Release 1.1 is unchanged, and hold at the lane
boundary rests on flat timing until the top is built again.

Once the lane's flow views hold early arcs, the top's hold checks from lane
outputs lose what the views hide now. That is up to 24.8 ps at SS in the
trial, and 25.8 ps in the earlier comparison, against a hold margin of
+5.3 ps at the top. Expect new hold violations at the top for its hold
repair. The readers of the top's views get the same correction at
trace_valid and apb_pready.

Limits: ``sdf_cond "early"`` without ``when`` is unusual Liberty.
``write_sdf`` on a design that instantiates the view writes
``(COND early (IOPATH clk q ...))``, which is not a valid SDF condition.
The project writes no SDF. Only OpenSTA was tried as a reader, and it is
the only one in this project: the flow, the sign-off tool and
handoff-compare all use it.

Files
-----

- ``flow/scripts/early_arcs.tcl``: ``add_early_arcs``.
- ``scripts/early_arcs_experiment.sh``: sections 1 and 2, one command,
  logs in ``build/early_arcs/experiment``.
- ``scripts/early_arcs_trial.sh``: section 3, on copies of a build's
  databases (default ``build``).
- ``tests/cases/early_arcs/``: the ``ckq`` variants, ``ckq.lef`` (OpenROAD
  links only against LEF masters), ``reader.*``, the mini block
  (``mini_lane.v``, ``.sdc``, ``_wrapper.v``), ``write_view.tcl``,
  ``compare.tcl`` and ``trial_view.tcl``.
