# Isaac-LTA

Isaac-LTA is the capture front end of a USB4 protocol analyzer in ASAP7. It taps two USB4 links in both directions, two lanes each. Eight lane partitions (`lta_lane`, one per lane) find block lock on 64b/66b or 128b/132b headers, descramble, check Reed-Solomon syndromes, match SLOS and TS1 to TS4, strip SKP and filter the stream on their own recovered clocks, and hand decoded words to the top level (`lta_top`) on `core_clk` at 1.125 GHz. The top deskews bonded lane pairs, follows link state, runs a trigger sequencer and streams time-stamped records to a 128-bit trace port. Control is APB.

![lta_top after routing](doc/lta_top_final.png)

The picture shows the final top of Release 1.2's fourth layout (`top-release-11`): the eight lanes (blue) in a row over the strip of port buffers along the south edge, the SRAMs (orange) in the north band and the top's standard cells (green). `make picture` draws it.

## Targets and results

The table holds Release 1.2's fourth layout, which is not signed off, with every miss marked MISS. Its figures come from the `make -j4 finish-top views-lane` of commit 8c15bc0 from an empty build folder (`runs/release_1_2_pass4.rst`): the sign-off runs `lane-release-11-signoff` and `top-release-11-signoff-2` under the release bars with extracted parasitics, and the own checks of `own-checks-12` on the command's netlists and parasitics. "Flat" figures come from `make flat-timing`, which times both levels' netlists together. Release 1.1 (`runs/release_1_1.rst`) is the last layout signed off on both levels. The SRAMs have typical-only models, so every figure that rests on them (IR drop, power, paths into or out of an SRAM) is an estimate.

| target | limit | lane | top | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | MISS: FAIL (28 checks pass; mutants, 25 of 30 caught against 26) | MISS: FAIL (29 checks pass; levels, the lane's verdict) | `lane-release-11-signoff`, `top-release-11-signoff-2` |
| lane throughput (`bench_lane_words_per_cycle`) | at least 1.0 | 1.0000 | | bench run `workload` |
| trace throughput (`bench_trace_records_per_cycle`) | at least 1.0 | | 1.0000 | bench run `workload` |
| setup at SS, func | 0 | +18.2 ps | +14.4 ps | sign-off |
| hold at FF | 0 | +12.2 ps func, +9.1 ps shift | +5.6 ps func, +3.0 ps shift | sign-off |
| flat timing at SS, TT and FF, both modes | 0 | | MISS: setup -15.6 ps at SS (top `lane_cfg_wdata[2]` to `u_lane7/u_regs/access_wdata[2]`); hold +2.5 ps at FF | `flat-timing` |
| core_clk skew in a lane | 80 ps | 19.8 ps alone, 20.5 ps flat (SS) | | `check-clock-lane`, `flat-timing` |
| core_clk skew across the hierarchy | 100 ps | | flat 41.9 ps SS, 38.8 ps TT | `flat-timing` |
| core_clk insertion delay | 600 ps | 301.2 ps alone (SS) | flat 533.9 ps SS; 410.8 ps TT | `check-clock-lane`, `flat-timing` |
| hold buffers, share of standard-cell area | under 8% | 4.09% | 2.62% | `check-hold-lane`, `check-hold-top` |
| idle over full-load standard-cell power, TT | at most 0.15 | 0.1413 | 0.0834 | `idle-power` |
| SLVT share of cells | at most 25% | 0.65% | 1.72% | `check-vt-lane`, `check-vt-top` |
| static IR drop, VDD and VSS | 3% in all: lane 0.5%, top 2.5% | 0.339% (worst rail) | 2.14% (worst rail) | sign-off |
| DRC, LVS | no class beyond a stock block's | clean | clean | sign-off |
| power at the workload | | 7.25 mW | 144.1 mW | sign-off |
| cells | lane 24,000, top 32,000 planned | 21,479 synthesized, 23,779 placed | 31,740 synthesized, 33,405 placed | sign-off |
| die | lane 6,519 um2, top 114,381 um2 (goals) | 57.618 x 113.130 um = 6,518.3 um2 | 519.156 x 220.320 um = 114,380.4 um2 | sign-off |
| starting utilization, channels | lane 54%, top 52%, channels at most 12 um | 53.9% | 52.0%, channels 8.00 um | `check-top-outline` |

## Status

Release 1.1 (commit cc7946b, RTL before the mends) is signed off on both levels: `lane-release-7-signoff` and `top-release-7-signoff-2` give SIGNOFF PASS (`runs/release_1_1.rst`).

Release 1.2 is not signed off. Its fourth layout (`runs/release_1_2_pass4.rst`) keeps each filter's settings over a PHY reset (its `FILTER_CTRL` handshake now takes `core_rst_n` alone), hangs the top's own clock loads behind a tap buffer at each trunk tap so that the lane pins arrive together, and makes the balance pads small buffers. It was built with `make -j4 finish-top views-lane` of commit 8c15bc0 from an empty build folder (runs `lane-release-11`, `top-release-11`), then `--record` runs and one release run per level. The earlier layouts are in `runs/release_1_2.rst` and `runs/release_1_2_pass3.rst`.
- `lta_lane`: SIGNOFF FAIL (`lane-release-11-signoff`, 28 checks passed). Only `mutants` fails: 25 of 30 drawn mutants are caught, one fewer than the bar. The new synchronizer of `core_rst_n` on rx_clk brought a drawn mutant (its first stage without reset) that only releases the filters' copy reset one rx_clk cycle earlier, and survivor 16 (the read side's status stuck at 1 in `core_buffer_rst_n`) delivers one word written before an rx_rst_n pulse at a core_clk restart, inside the word range that the lane's open latency allows. `filter_disable` now compares lane 0 with an identically driven lane 1, which catches that fault in one lane, but the command mutates every lane instance. `signoff/pending` lists the five survivors, so the function checks that CI runs end OPEN on this item, and under the release bars it fails. Both die goals are met, and `signoff/pending` no longer lists them. Setup +18.2 ps at SS, hold +12.2 ps (func) and +9.1 ps (shift) at FF, IR drop 0.339%, 7.25 mW, 23,779 cells.
- `lta_top`: SIGNOFF FAIL (`top-release-11-signoff-2`, 29 checks passed). Only `levels` fails, on the lane's FAIL. Both die goals are met. Setup +14.4 ps at SS, hold +5.6 ps (func) and +3.0 ps (shift) at FF, IR drop 2.14% against 2.5% on the 405 feed points, DRC and LVS clean, 144.1 mW, 33,405 cells, mutants pass. An earlier run beside the lane's (`top-release-11-signoff`) also failed `record`, since the lane's folder was empty when it began.
- Own checks (`own-checks-12`): 23 of 24 pass. Flat core_clk insertion is 533.9 ps at SS (616.5 ps in the third layout) and the top's idle over full-load power 0.0834 (0.1509), both met again, with skew across the hierarchy at 41.9 ps. Still missed: flat setup at SS, -15.6 ps on the configuration bus path from the top's `lane_cfg_wdata[2]` at the west end to lane 7, whose lane pin the top drives at 160 ps of slew (the views' input arcs do not follow it). `make handoff` fails on this layout (`handoff-5`): every lane view session stops at EARLY ARCS FAULT, where the early-arc step's own late figures at some `cfg_rdata` outputs differ from the view's by 0.51 to 1.44 ps (the small-load delay difference that the third layout's run record names), so no view of either level was written and `handoff-compare` did not run on views of this layout.

Open, with figures in `signoff/pending` and the integration notes:
- The hand-off views cannot hold the lockup latch at each scan chain head, and the top's shift views hold the latest clock-to-output only, so `make handoff-compare` fails (`handoff_compare`). Hold at the lane boundary is judged by flat timing, since the lane views that the top's flow and sign-off read hold the latest clock-to-output only.
- The views' setup and hold arcs at the lane's inputs are single values without derates. The level above must allow 5% of the lane's internal path and the input buffer's slowdown with the slew at the pin (`runs/lane_input_gap.rst`). The flat setup miss above is such a path.
- The top is routed against the placed lane's abstract, whose obstructions stop 0.27 um short of the lane's east edge. The merged GDS passes DRC and LVS.
- The deskew register files are the top's worst IR point (`runs/top_ir_bumps.rst` names the cure).

## Tools

The project needs these tools, as installed on the build machine: the `signoff` command (the project's sign-off, which judges every level), OpenROAD and OpenROAD-flow-scripts (synthesis through Yosys with its built-in `read_slang`), Verilator 5, Icarus Verilog 13, Yosys, KLayout and Python 3.11. Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

The test command, which CI runs on every landing:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the lane's flow through placement with its floorplan and constraint checks, `signoff run --early` on the placed lane and on the top's netlist, and the floorplan and scan check with its failing case, side by side. On a clean clone of commit e601ee3 with an empty HOME it passed in 997 s, on a machine busy with a sign-off run. The lane's function checks end OPEN there on its mutants, which `signoff/pending` lists. The sign-off command reads at most twelve bench runs per level from `designs/`, so the newer top runs of `tb/bench.json` run only in `make bench`. Other targets:

    make -j4 signoff    both levels from the RTL to GDS, one sign-off run per level under the release bars,
                        the hand-off views and their comparison, and every own check beside the sign-off
                        runs (about 4 h 15 min on 15 cores; log with > build/signoff.log)
    make record         sign-off runs with --record on both levels, which write runs/signoff.csv
    make own-checks     the project's own checks on the final databases and the command's parasitics
    make bench          the testbench in Verilator
    make bench-counters the long counter runs of the testbench, kept out of the bench's 40 s (5 minutes)
    make bench-units    module benches of the formatter's round robin, the timestamp, the lane filter, the lane counter, the elastic buffer and the lane output
    make mutant-tests   each of those tests against the sign-off survivor it kills (runs/mutant_survivors.rst)
    make model-cases    regenerate tests/cases from the reference model
    make views-lane     the lane to GDS and its timing views, one session a corner
    make finish-top     the top to GDS, with the lane's layout merged
    make handoff        hand-off views of both levels into build/handoff/ (GDS, LEF, Liberty per corner and mode, netlists, SPEF, SDC)
    make picture        the layout picture above

The own checks, each with a target that shows it failing once: `reset-sim` and `reset-sim-gate` (four-state reset simulation, RTL and netlists), `scan-sim-lane` and `scan-sim-top` (scan shift through every chain), `check-clock-lane`, `check-hold-*` (hold-buffer share by cause), `check-vt-*` (SLVT share), `check-top-outline` (utilization and channels), `flat-timing` (both levels' netlists and parasitics in one timer), `idle-power` (idle over full-load power at TT), `prove-scan-select` (the scan flops ignore D in shift and SI in functional mode, which the constraints rely on) and `check-reset-tree` (every reset synchronizer's flops traced to its second retiming flop, with the slack on that fan-out). `make handoff-compare` compares each view with its level's netlist at the ports, with a failing case of its own. Nothing that `make signoff` builds is committed.

Release 1.2 carries the trigger pulse width (`TRIG_CTRL`) in its RTL, with seven RTL repairs (`runs/rtl_faults_1_2.rst`, `runs/release_1_2_pass3.rst`, `runs/release_1_2_pass4.rst`), in a new layout of both levels. Its lane ECO stage (slew and hold repair with the hold trim of 2eb5732) is part of the flow and ran in the third and fourth layouts. The earlier ECO of the width on Release 1.1's routed top (`eco/trig_width.patch`, `flow/eco.mk`, `flow/scripts/eco_trig_width.tcl` and `eco_netlist.tcl`, `signoff/lta_top_eco.toml`, `runs/eco_trig_width.rst`) stays in the tree outside the build and CI. It runs at commit 2a4e3cf, whose RTL is Release 1.1's, and its detailed route never finished.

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
