# Isaac-LTA

Isaac-LTA is the capture front end of a USB4 protocol analyzer in ASAP7. It taps two USB4 links in both directions, two lanes each. Eight lane partitions (`lta_lane`, one per lane) find block lock on 64b/66b or 128b/132b headers, descramble, check Reed-Solomon syndromes, match SLOS and TS1 to TS4, strip SKP and filter the stream on their own recovered clocks, and hand decoded words to the top level (`lta_top`) on `core_clk` at 1.125 GHz. The top deskews bonded lane pairs, follows link state, runs a trigger sequencer and streams time-stamped records to a 128-bit trace port. Control is APB.

![lta_top after routing](doc/lta_top_final.png)

The picture shows the final top of the third release run (`top-release-3`): the eight lanes (blue) in a row over the strip of port buffers along the south edge, the SRAMs (orange) in the north band and the top's standard cells (green). It is drawn by `make picture`.

**Status: Release 1.0 candidate, not signed off at the top.** `make -j3 signoff release` ran from a clean checkout of commit 7075724 on the third build machine (`runs/release_1_0_run3.rst`; the first run, on a commit lost with its machine, is `runs/release_1_0.rst`). The lane partition gives SIGNOFF PASS under both the sign-off and the release bars (`lane-signoff-9`, `lane-release-3-signoff`), with its new ECO stage (`runs/lane_eco.rst`), and meets every target of its own. The top gives SIGNOFF FAIL with 26 checks passed (`top-signoff-5`; the release run `top-release-3-signoff` fails as well, since the release bars allow nothing open). What is open at the top: setup at SS in func, -16.9 ps on 24 of 7,569 endpoints of the APB answer path, whose launch clock branch arrives 78 ps after its capture branch once the ECO's full route has moved the branches it balanced; static IR drop on VSS, 2.55% against 2.0% (VDD 1.67%), now at the east end of the row that holds the core_clk spine and its BUFx12 pads, with the deskew register files next (2.1%). The functional fix session added in this run closed the two misses of the first run, hold at FF in func (+7.3 ps now) and one pin's slew (0.310 ns now against 0.32). Of the project's own checks on this run's databases, the simulations, clock, hold-share, SLVT, outline, idle-power, scan-select and reset-tree checks pass with each failing case failing as it should, `make handoff` wrote every view, and flat timing passes skew (79.6 ps across the hierarchy at SS) and insertion (578.8 ps at SS) and fails setup at SS by the same 16.9 ps as sign-off. Every miss stands in `signoff/pending` with its figure and cause.

## Targets and results

Figures come from the runs named; `runs/runs.csv` lists every run, and `runs/*.rst` records the runs that decided something. Sign-off figures are from `signoff run` with extracted parasitics, and "flat" figures from `make flat-timing` on the sign-off netlists and parasitics of both levels. The SRAMs have typical-only models, so every figure that rests on them is an estimate.

| target | limit | lane | top | runs |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS (29 checks with the release bars, 28 and `record` not applicable with `--record`) | FAIL (26 passed; failed: slack, electrical; open: ir) | `lane-signoff-9`, `lane-release-3-signoff`, `top-signoff-5` |
| lane throughput (`bench_lane_words_per_cycle`) | at least 1.0 | 1.0000 | | bench run `workload` |
| trace throughput (`bench_trace_records_per_cycle`) | at least 1.0 | | 1.0000 | bench run `workload` |
| setup at SS, functional mode | 0 | +0.068 ns | -0.0169 ns on 24 endpoints | `lane-signoff-9`, `top-signoff-5` |
| hold at SS, TT and FF, both modes | 0 | +0.0074 ns (shift, FF); +0.0083 ns (func, FF) | +0.0055 ns (shift, FF); +0.0073 ns (func, FF) | `lane-signoff-9`, `top-signoff-5` |
| hold buffers, share of standard-cell area | under 8% | 4.49% (SRAM 0.26, port 0.51, boundary 0.12, scan 3.60) | 2.62% (SRAM 0.93, port 0.00, boundary 0.50, scan 1.02, other 0.17) | `make check-hold-lane`, `check-hold-top` on `top-release-3`'s final databases |
| core_clk skew in a lane | 80 ps | 31.4 ps SS, 26.0 ps FF (lane alone); 30.1 ps SS (flat) | | `make check-clock-lane`, `make flat-timing` on `top-release-3` |
| core_clk skew across the hierarchy | 100 ps | | flat: 79.6 ps SS, 65.4 ps TT, 58.3 ps FF | `make flat-timing` on `top-release-3` |
| core_clk insertion delay | at most 600 ps | 282.6 ps SS (lane alone, from a BUFx2 driver) | flat: 578.8 ps SS, 437.1 ps TT, 358.5 ps FF | `make check-clock-lane`, `make flat-timing` on `top-release-3` |
| idle over full-load standard-cell power, TT | at most 0.15 | 0.134 (0.520 of 3.865 mW) | 0.141 (2.982 of 21.206 mW) | `make idle-power` on `top-release-3`'s final databases with TT SPEF |
| SLVT share of cells | at most 25% | 0.69% | 1.23% | `make check-vt-lane`, `check-vt-top` on `top-release-3`'s final databases |
| starting utilization | lane 54%, top 52% | 53.9% of a 5,949 um2 core | 51.9% of a 109,534 um2 core | `check_floorplan.py` |
| channel between partitions | at most 12 um | | 8.00 um, no cells | `make check-top-outline` |
| static IR drop | lane 1.0%, top 2.0% | 0.28% | 1.67% VDD, 2.55% VSS at the bump points | `lane-signoff-9`, `top-signoff-5` |
| DRC, LVS | no class beyond a stock block's | clean | clean | `lane-signoff-9`, `top-signoff-5` |
| cells | lane planned 24,000, top 32,000 | 20,663 synthesized, 23,147 placed | 31,660 synthesized, 33,796 placed | `lane-signoff-9`, `top-signoff-5` |
| die area (goal) | lane 6,340 um2, top 111,700 um2 | 56.70 x 111.24 um, 6,307 um2 | 511.81 x 217.08 um, 111,104 um2 | `lane-signoff-9`, `top-signoff-5` |

The lane's hand-off core_clk latency, from its pin to its registers, is 218.9 to 267.0 ps at SS and 127.4 to 160.4 ps at FF (clock-tree paths of its timing views, `lane-views-2`), with a skew of 32.2 ps among its flip-flops at SS.

## RTL freeze

The RTL is frozen from this point. No miss that the runs show calls for an RTL change: the remaining ones are in the power grid, the clock trees and the last few picoseconds of repair. At freeze:

| level | synthesized cells | placed cells | die | core | utilization |
|---|---|---|---|---|---|
| `lta_lane` | 20,663 | 23,141 | 56.70 x 111.24 um (6,307 um2) | 54.54 x 109.08 um (5,949 um2) | 53.9% at the floorplan, 64.5% placed |
| `lta_top` | 31,660 (lanes and SRAMs as instances) | 33,804 | 511.81 x 217.08 um (111,104 um2) | 509.65 x 214.92 um (109,534 um2) | 51.9% at the floorplan (top cells, SRAMs and lanes) |

## Open

`signoff/pending` lists every miss of a sign-off check and of the project's own scripts, with its figure and cause. In short:

- Top setup at SS in func, -16.9 ps on 24 APB endpoints (`top-signoff-5`, and the same in flat timing): the ECO's clock session balances the clock branches on the first route's wires, and its full route afterwards moved branches by up to 40 ps; the functional fix session repairs slews and hold after that route, but no setup (`runs/release_1_0_run3.rst`).
- Top IR drop on VSS: 2.55% against 2.0% (`top-signoff-5`) at the east end of the row of the core_clk spine, where tree and ECO pads (BUFx12) stand side by side; next come the deskew register files at 2.1%, the worst point of the earlier runs, after four attempts on them (`runs/top_ir_bumps.rst`).
- The top's sign-off, which times the lanes through their views, and flat timing disagree by about 127 ps on the lanes' configuration inputs: on `top-release-3`, +136.1 ps at `u_lane7/cfg_wdata[17]` in sign-off against +9.1 ps in flat timing, which reads 0.9 ns of slew at lane 7's input buffer behind a five-lane net. Whether the view or the flat joining of the two parasitics files is wrong has not been found; flat timing passes on that run (`runs/top_eco_rebalance.rst`).
- The hand-off views cannot hold the earliest clock-to-output delay or the lockup latches at the chain heads, which `make handoff-compare` shows.

## Tools

The project needs these tools, as installed on the build machine: the `signoff` command (the project's sign-off, which judges every level), OpenROAD and OpenROAD-flow-scripts (synthesis through Yosys with its built-in `read_slang`), Verilator 5, Icarus Verilog 13, Yosys, KLayout and Python 3.11. Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

The test command, which CI runs on every landing:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the lane's flow through placement with its floorplan and constraint checks, `signoff run --early` on the placed lane and on the top's netlist, and the floorplan and scan check with its failing case, side by side. On a clean clone of commit cd6dc32 with an empty HOME it took 996 s on the build machine, beside a top route of the release run: 578 s for the lane's function checks, 996 s for the top's and 547 s for the flow, side by side. On a clean clone of commit 94ff8f5 with an empty HOME, beside a sign-off run and the own checks of the release run, it took 685 s: 312 s for the lane's function checks, 685 s for the top's and 292 s for the flow. With the clock-gate checks of commit b031abf (`runs/lane_mutants.rst`, `runs/top_mutants.rst`) and all three steps held to four cores beside a place-and-route run, it took 2,167 s: 1,712 s for the lane's function checks, 2,167 s for the top's and 1,907 s for the flow. Other targets:

    make signoff        both levels from the RTL to GDS, signoff on each, then every own check (hours;
                        with -j2 the lane's sign-off runs beside the top's flow; SIGNOFF_ARGS=--record
                        writes the figures to runs/signoff.csv)
    make release        signoff run --release on both levels, into build/signoff-release/
    make own-checks     the project's own checks on the final databases
    make bench          the testbench in Verilator
    make model-cases    regenerate tests/cases from the reference model
    make views-lane     the lane to GDS and its timing views, one session a corner
    make eco-top        the top's ECO stage on its routed database (clock balance, repair, shift hold)
    make finish-top     the top to GDS from the ECO stage, with the lane's layout merged
    make handoff        hand-off views of both levels into build/handoff/ (GDS, LEF, Liberty per corner and mode, netlists, SPEF, SDC)
    make picture        the layout picture above

The own checks, each with a target that shows it failing once: `reset-sim` and `reset-sim-gate` (four-state reset simulation, RTL and netlists), `scan-sim-lane` and `scan-sim-top` (scan shift through every chain), `check-clock-lane` and `check-clock-top`, `check-hold-*` (hold-buffer share by cause), `check-vt-*` (SLVT share), `check-top-outline` (utilization and channels), `flat-timing` (both levels' netlists and parasitics in one timer), `idle-power` (idle over full-load power at TT), `prove-scan-select` (the scan flops ignore D in shift and SI in functional mode, which the constraints rely on) and `check-reset-tree` (every reset synchronizer's flops traced to its second retiming flop, with the slack on that fan-out). `make handoff-compare` compares the lane's views with its netlist at the ports, with a failing case of its own. `make signoff` builds the hand-off views after the sign-off runs; nothing of them is committed.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, macro and clock-gate simulation models |
| `model/` | reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode, and the flows' own variants |
| `flow/` | synthesis settings and the Tcl stages from floorplan to GDS |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks and the picture |
| `runs/` | table of runs, the sign-off record and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, review table |
