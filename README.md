# Isaac-LTA

Isaac-LTA is the capture front end of a USB4 protocol analyzer in ASAP7. It taps two USB4 links in both directions, two lanes each. Eight lane partitions (`lta_lane`, one per lane) find block lock on 64b/66b or 128b/132b headers, descramble, check Reed-Solomon syndromes, match SLOS and TS1 to TS4, strip SKP and filter the stream on their own recovered clocks, and hand decoded words to the top level (`lta_top`) on `core_clk` at 1.125 GHz. The top deskews bonded lane pairs, follows link state, runs a trigger sequencer and streams time-stamped records to a 128-bit trace port. Control is APB.

![lta_top after routing](doc/lta_top_final.png)

The picture shows Release 1.2's final top (`top-release-9`): the eight lanes (blue) in a row over the strip of port buffers along the south edge, the SRAMs (orange) in the north band and the top's standard cells (green). `make picture` draws it.

## Targets and results

The table holds Release 1.1, the last layout signed off on both levels. Release 1.2's layout (`TRIG_CTRL` and four mends) is not signed off, and its figures are in the status below. Every figure in the table comes from Release 1.1's `make signoff` of commit cc7946b from an empty build folder (`runs/release_1_1.rst`): the sign-off runs `lane-release-7-signoff` and `top-release-7-signoff` under the release bars with extracted parasitics, and the own checks of `own-checks-8` on the same databases and the command's parasitics. "Flat" figures come from `make flat-timing`, which times both levels' netlists together. The SRAMs have typical-only models, so every figure that rests on them (IR drop, power, paths into or out of an SRAM) is an estimate.

| target | limit | lane | top | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS (29 checks) | PASS (30 checks) | `lane-release-7-signoff`, `top-release-7-signoff-2` |
| lane throughput (`bench_lane_words_per_cycle`) | at least 1.0 | 1.0000 | | bench run `workload` |
| trace throughput (`bench_trace_records_per_cycle`) | at least 1.0 | | 1.0000 | bench run `workload` |
| setup at SS, func | 0 | +68.3 ps | +13.8 ps | sign-off |
| hold at FF | 0 | +8.3 ps func, +7.4 ps shift | +4.3 ps func, +4.1 ps shift | sign-off |
| flat timing at SS, TT and FF, both modes | 0 | | passes; setup +13.8 ps at SS, hold +4.3 ps at FF | `flat-timing` |
| core_clk skew in a lane | 80 ps | 31.4 ps alone, 30.1 ps flat (SS) | | `check-clock-lane`, `flat-timing` |
| core_clk skew across the hierarchy | 100 ps | | flat 46.4 ps SS, 37.3 ps TT | `flat-timing` |
| core_clk insertion delay | 600 ps | 282.6 ps alone (SS) | flat 589.7 ps SS, 443.7 ps TT | `check-clock-lane`, `flat-timing` |
| hold buffers, share of standard-cell area | under 8% | 4.49% | 2.96% | `check-hold-lane`, `check-hold-top` |
| idle over full-load standard-cell power, TT | at most 0.15 | 0.1344 | 0.1490 | `idle-power` |
| SLVT share of cells | at most 25% | 0.69% | 1.35% | `check-vt-lane`, `check-vt-top` |
| static IR drop, VDD and VSS | 3% in all: lane 0.5%, top 2.5% | 0.283%, 0.247% | 1.67%, 2.11% | sign-off |
| DRC, LVS | no class beyond a stock block's | clean | clean | sign-off |
| power at the workload | | 6.90 mW | 142.8 mW | sign-off |
| cells | lane 24,000, top 32,000 planned | 20,663 synthesized, 23,147 placed | 31,660 synthesized, 33,885 placed | sign-off |
| die | lane 6,340 um2, top 111,700 um2 (goals) | 56.70 x 111.24 um | 511.81 x 217.08 um | sign-off |
| starting utilization, channels | lane 54%, top 52%, channels at most 12 um | 53.9% | 51.9%, channels 8.00 um | `check-top-outline` |

## Status

Release 1.1 (commit cc7946b, RTL before the mends) is signed off on both levels: `lane-release-7-signoff` and `top-release-7-signoff-2` give SIGNOFF PASS (`runs/release_1_1.rst`).

Release 1.2 is not signed off (`runs/release_1_2.rst`). Its first `make signoff` of commit a0047b9 missed setup by 2.7 ps at SS in the lane, on an input path that hold repair had over-served. Commit 2eb5732 trims such hold cells in the lane's ECO stage, and the lane's ECO, the top's ECO sessions and finish, `--record` runs and the release runs were run again on that build (the stages whose inputs had not changed were kept):
- `lta_lane`: SIGNOFF FAIL (`lane-release-9-signoff`, 28 checks passed). The only failing item is the die goal: 6,490.6 um2 against 6,340 um2. That limit was derived from the starting utilization of 54% with Release 1.0's RTL; at that utilization the mended lane cannot fit it, so `signoff/pending` lists the item with its reason, and under the release bars it stays a failure. Setup +12.9 ps at SS, hold +6.5 ps at FF, IR drop 0.278%, 7.24 mW, 23,849 cells.
- `lta_top`: SIGNOFF FAIL (`top-release-9-signoff`, 27 checks passed). `levels` fails because the lane's run says FAIL, and `goals` on the top's die, 114,050.2 um2 against 111,700 um2, which follows the wider lanes at the top's 52% (listed in `signoff/pending`). `ir` could not run, since its feed points came from Release 1.1's grid; written again from this grid, a run of the power and IR checks alone (`top-ir-1`) gives 1.67% on VDD and 2.14% on VSS against 2.5%. Setup +9.1 ps at SS, hold +4.5 ps at FF, DRC and LVS clean, 146.3 mW, 35,807 cells.
- Own checks (`own-checks-10`, `own-checks-10b`): 22 of 24 pass. `flat-timing` fails at SS in the functional mode: setup -43.3 ps from the top's `lane_cfg_wdata[24]` register to lane 7, and core_clk insertion 665.8 ps against 600 ps, since the lane's tree now reaches 379.6 ps. `idle-power` fails: 0.1700 in the lane and 0.1713 at the top against 0.15. The lane's hand-off views stop at one arc of `cfg_rdata[9]` (`handoff-3`), so `make handoff` writes no lane view.

Open, with figures in `signoff/pending` and the integration notes:
- The hand-off views cannot hold the lockup latch at each scan chain head, and the top's shift views hold the latest clock-to-output only, so `make handoff-compare` fails (`handoff_compare`). Hold at the lane boundary is judged by flat timing, since the lane views that the top's flow and sign-off read hold the latest clock-to-output only.
- The views' setup and hold arcs at the lane's inputs are single values without derates. The level above must allow 5% of the lane's internal path and the input buffer's slowdown with the slew at the pin (`runs/lane_input_gap.rst`).
- The top is routed against the placed lane's abstract, whose obstructions stop 0.27 um short of the lane's east edge. The merged GDS passes DRC and LVS.
- The deskew register files are the top's worst IR point (2.14% on VSS of the 2.5% share in Release 1.2's `top-ir-1`, 2.11% in Release 1.1). `runs/top_ir_bumps.rst` names the cure.

## Tools

The project needs these tools, as installed on the build machine: the `signoff` command (the project's sign-off, which judges every level), OpenROAD and OpenROAD-flow-scripts (synthesis through Yosys with its built-in `read_slang`), Verilator 5, Icarus Verilog 13, Yosys, KLayout and Python 3.11. Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

The test command, which CI runs on every landing:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the lane's flow through placement with its floorplan and constraint checks, `signoff run --early` on the placed lane and on the top's netlist, and the floorplan and scan check with its failing case, side by side. On a clean clone of commit 460299a with an empty HOME, on an otherwise idle machine, it passed in 979 s. Other targets:

    make -j4 signoff    both levels from the RTL to GDS, one sign-off run per level under the release bars,
                        the hand-off views and their comparison, and every own check beside the sign-off
                        runs (about 4 h 15 min on 15 cores; log with > build/signoff.log)
    make record         sign-off runs with --record on both levels, which write runs/signoff.csv
    make own-checks     the project's own checks on the final databases and the command's parasitics
    make bench          the testbench in Verilator
    make bench-counters the long counter runs of the testbench, kept out of the bench's 40 s (5 minutes)
    make bench-units    module benches of the formatter's round robin, the timestamp, the lane filter, the lane counter and the elastic buffer
    make mutant-tests   each of those tests against the sign-off survivor it kills (runs/mutant_survivors.rst)
    make model-cases    regenerate tests/cases from the reference model
    make views-lane     the lane to GDS and its timing views, one session a corner
    make finish-top     the top to GDS, with the lane's layout merged
    make handoff        hand-off views of both levels into build/handoff/ (GDS, LEF, Liberty per corner and mode, netlists, SPEF, SDC)
    make picture        the layout picture above

The own checks, each with a target that shows it failing once: `reset-sim` and `reset-sim-gate` (four-state reset simulation, RTL and netlists), `scan-sim-lane` and `scan-sim-top` (scan shift through every chain), `check-clock-lane`, `check-hold-*` (hold-buffer share by cause), `check-vt-*` (SLVT share), `check-top-outline` (utilization and channels), `flat-timing` (both levels' netlists and parasitics in one timer), `idle-power` (idle over full-load power at TT), `prove-scan-select` (the scan flops ignore D in shift and SI in functional mode, which the constraints rely on) and `check-reset-tree` (every reset synchronizer's flops traced to its second retiming flop, with the slack on that fan-out). `make handoff-compare` compares each view with its level's netlist at the ports, with a failing case of its own. Nothing that `make signoff` builds is committed.

Release 1.2 carries the trigger pulse width (`TRIG_CTRL`) in its RTL, with four RTL mends (`runs/rtl_faults_1_2.rst`), in a new layout of both levels. The earlier ECO of the width on Release 1.1's routed top (`eco/trig_width.patch`, `flow/eco.mk`, `flow/scripts/eco_trig_width.tcl` and `eco_netlist.tcl`, `signoff/lta_top_eco.toml`, `runs/eco_trig_width.rst`) stays in the tree outside the build and CI. It runs at commit 2a4e3cf, whose RTL is Release 1.1's, and its detailed route never finished.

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
