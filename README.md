# Isaac-LTA

Isaac-LTA is the capture front end of a USB4 protocol analyzer in ASAP7. It taps two USB4 links in both directions, two lanes each. Eight lane partitions (`lta_lane`, one per lane) find block lock on 64b/66b or 128b/132b headers, descramble, check Reed-Solomon syndromes, match SLOS and TS1 to TS4, strip SKP and filter the stream on their own recovered clocks, and hand decoded words to the top level (`lta_top`) on `core_clk` at 1.125 GHz. The top deskews bonded lane pairs, follows link state, runs a trigger sequencer and streams time-stamped records to a 128-bit trace port. Control is APB.

![lta_top after routing](doc/lta_top_final.png)

The picture shows the final top of the sixth release run `top-release-6` (commit 7e37a3c): the eight lanes (blue) in a row over the strip of port buffers along the south edge, the SRAMs (orange) in the north band and the top's standard cells (green). It is drawn by `make picture`.

**Status: Release 1.0 at commit 7e37a3c. The lane is signed off. The top is not signed off: static IR drop, 2.11% against 2.0%, is its one open target.** `make -j3 signoff release` from a clean checkout of commit 7e37a3c (`runs/release_1_0_run6.rst`), whose design and flow files are those of 0d96f6e, gives SIGNOFF PASS on the lane under both bars (`lane-signoff-12`, `lane-release-6-signoff`: setup +68.3 ps at SS, hold +7.4 ps at FF, IR 0.28%) and takes the top to GDS (`top-release-6`: 33,836 cells, 5,043.3 um2, every route without violations). The top's run under the release bars (`top-release-6-signoff`) gives SIGNOFF FAIL with 29 checks passed and one failed, `ir`: 2.11% (14.77 mV) at the deskew register files, where the release bars fail a row that the pending list holds open. Setup at SS (+12.2 ps), hold at FF (+5.3 ps in both modes), every slew, the clock checks (worst register clock slew 49.5 ps, which the tree stage's leaf move of commit d173001 brought under 60 ps) and DRC and LVS pass. The IR row stands in `signoff/pending` after six attempts on the bump map, the register files' grids, the feed model and the M6 density along the north edge (`runs/top_ir_bumps.rst`; the fifth, `top-ir-trial-6` on the release top, reads 2.02% with feed points along the whole bump opening; the sixth did not route, below) and the rail fix of `top-route-5`. The top's run with `--record` (`top-signoff-10`) gives SIGNOFF OPEN with 28 checks passed and `ir` open, the figures of `runs/signoff.csv`. `make signoff` was stopped with the session while it wrote the top's hand-off views, so its own pass of the hand-off and the own checks is not recorded. The same targets were run by hand in the release work tree on its final databases and sign-off parasitics: every own check passes, each failing case failing as it should, with flat timing passing at SS, TT and FF in both modes (`own-checks-6`, `own-checks-7`), and `make handoff` wrote the views of both levels (`handoff-1`). `make handoff-compare` (`handoff-compare-1`) fails as the pending list states (table in `runs/release_1_0_run6.rst`). Every miss stands in `signoff/pending` with its figure and cause. After the release, commit 3fc84b3 points the top's sign-off at the lane's final abstract, which the top's flow reads from its tree onward, in place of the placed lane's, whose obstructions stop 0.27 um short of the final lane's east edge; the release runs above read the placed lane's. A top sign-off run with that configuration on the release databases was started and ended with its machine before its verdict, so no run has yet judged it. On the next machine, with the release databases lost, the lane was built again from an empty build folder of main and signed off (`lane-rebuild-1`, `lane-signoff-13`: SIGNOFF PASS, setup +68.6 ps at SS, hold +8.3 ps at FF, IR 0.28%), and the lane rows of `runs/signoff.csv` come from that run.

## Targets and results

Figures come from the runs named; `runs/runs.csv` lists every run, and `runs/*.rst` records the runs that decided something. Sign-off figures are from `signoff run` with extracted parasitics, and "flat" figures from `make flat-timing` on the sign-off netlists and parasitics of both levels. The SRAMs have typical-only models, so every figure that rests on them is an estimate.

| target | limit | lane | top | runs |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS (29 checks with the release bars, 28 and `record` not applicable with `--record`) | OPEN (28 passed; open: ir); FAIL under the release bars (29 passed; failed: ir) | `lane-signoff-12`, `lane-release-6-signoff`, `top-signoff-10`, `top-release-6-signoff` |
| lane throughput (`bench_lane_words_per_cycle`) | at least 1.0 | 1.0000 | | bench run `workload` |
| trace throughput (`bench_trace_records_per_cycle`) | at least 1.0 | | 1.0000 | bench run `workload` |
| setup at SS, functional mode | 0 | +0.068 ns | +0.0122 ns | `lane-signoff-12`, `top-release-6-signoff` |
| hold at SS, TT and FF, both modes | 0 | +0.0074 ns (shift, FF); +0.0083 ns (func, FF) | +0.0053 ns (shift, FF); +0.0053 ns (func, FF) | `lane-signoff-12`, `top-release-6-signoff` |
| hold buffers, share of standard-cell area | under 8% | 4.49% (SRAM 0.26, port 0.51, boundary 0.12, scan 3.60) | 2.91% (SRAM 0.90, port 0.00, boundary 0.65, scan 1.31, other 0.05) | `make check-hold-lane` and `check-hold-top` on the final databases of `lane-release-6` and `top-release-6` |
| core_clk skew in a lane | 80 ps | 31.4 ps SS, 26.0 ps FF (lane alone); 30.1 ps SS (flat) | | `make check-clock-lane`, `make flat-timing` on `lane-release-6` and `top-release-6` |
| core_clk skew across the hierarchy | 100 ps | | flat: 51.2 ps SS, 43.4 ps TT, 41.1 ps FF | `make flat-timing` on `lane-release-6` and `top-release-6` |
| core_clk insertion delay | at most 600 ps | 282.6 ps SS (lane alone, from a BUFx2 driver) | flat: 575.6 ps SS, 434.5 ps TT, 355.8 ps FF | `make check-clock-lane`, `make flat-timing` on `lane-release-6` and `top-release-6` |
| idle over full-load standard-cell power, TT | at most 0.15 | 0.1344 (0.5196 of 3.8651 mW) | 0.1455 (3.1226 of 21.4616 mW) | `make idle-power` on the final databases of `lane-release-6` and `top-release-6` with their sign-off TT SPEF (`own-checks-7`) |
| SLVT share of cells | at most 25% | 0.69% | 1.36% | `make check-vt-lane` and `check-vt-top` on `lane-release-6` and `top-release-6` |
| starting utilization | lane 54%, top 52% | 53.9% of a 5,949 um2 core | 51.9% of a 109,534 um2 core | `check_floorplan.py` |
| channel between partitions | at most 12 um | | 8.00 um, no cells | `make check-top-outline` |
| static IR drop | lane 1.0%, top 2.0% | 0.28% | 2.11% (14.77 mV) on the worst rail | `lane-signoff-12`, `top-release-6-signoff` |
| DRC, LVS | no class beyond a stock block's | clean | clean | `lane-signoff-12`, `top-release-6-signoff` |
| cells | lane planned 24,000, top 32,000 | 20,663 synthesized, 23,147 placed | 31,660 synthesized, 33,836 placed | `lane-signoff-12`, `top-release-6-signoff` |
| die area (goal) | lane 6,340 um2, top 111,700 um2 | 56.70 x 111.24 um, 6,307 um2 | 511.81 x 217.08 um, 111,104 um2 | `lane-signoff-12`, `top-release-6-signoff` |

The lane's hand-off core_clk latency, from its pin to its registers, is 218.9 to 266.9 ps at SS and 126.7 to 159.5 ps at FF (clock-tree paths of the timing views written from `lane-release-6`).

## RTL freeze

The RTL is frozen from this point. No miss that the runs show calls for an RTL change: the remaining ones are in the power grid, the clock trees and the last few picoseconds of repair. At freeze:

| level | synthesized cells | placed cells | die | core | utilization |
|---|---|---|---|---|---|
| `lta_lane` | 20,663 | 23,141 | 56.70 x 111.24 um (6,307 um2) | 54.54 x 109.08 um (5,949 um2) | 53.9% at the floorplan, 64.5% placed |
| `lta_top` | 31,660 (lanes and SRAMs as instances) | 33,804 | 511.81 x 217.08 um (111,104 um2) | 509.65 x 214.92 um (109,534 um2) | 51.9% at the floorplan (top cells, SRAMs and lanes) |

## Open

`signoff/pending` lists every miss of a sign-off check and of the project's own scripts, with its figure and cause. In short:

- Top IR drop on VSS: 2.11% against 2.0% at the deskew register files (VDD 1.67%), each 2 mW on 102 um2 under one M7 strap of each rail, 33 um from the nearest VSS bump; five attempts on them (`runs/top_ir_bumps.rst`) and the rail fix of `top-route-5`, which removed the worse point of an earlier run. A sixth attempt after the release, a second set of M6 straps over the top 40 um of the core, cut the drop at the register files by a quarter on the placed top in a power model (`top-ir-trial-7`), but the top's detailed route with it did not converge over a trace FIFO (`top-strip-1`), so it is off again. Closing it takes a bump of each rail within about 12 um of every register file, or denser M6 around the register files that keeps clear of the SRAMs that signal wires cross, and a rebuild of the top from its grid.
- The hand-off views cannot hold the earliest clock-to-output delay or the lockup latches at the chain heads, which `make handoff-compare` shows.
- `make signoff`'s own pass of the hand-off views and the own checks did not end in the release run. Its targets were run by hand on the same databases instead.

## Tools

The project needs these tools, as installed on the build machine: the `signoff` command (the project's sign-off, which judges every level), OpenROAD and OpenROAD-flow-scripts (synthesis through Yosys with its built-in `read_slang`), Verilator 5, Icarus Verilog 13, Yosys, KLayout and Python 3.11. Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

The test command, which CI runs on every landing:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the lane's flow through placement with its floorplan and constraint checks, `signoff run --early` on the placed lane and on the top's netlist, and the floorplan and scan check with its failing case, side by side. On a clean clone of commit f59517f with an empty HOME, niced and for its first ten minutes beside the top's detailed route, it took 943 s: 573 s for the flow, 566 s for the lane's function checks and 943 s for the top's. On a clean clone of commit a9c4fbb with an empty HOME, niced beside the lane's ECO route and the top's placement, it took 1,162 s: 788 s for the flow, 776 s for the lane's function checks and 1,162 s for the top's. On a clean clone of commit 7c6c603 with an empty HOME, beside the top's sign-off run on the release databases, it took 960 s: 532 s for the flow, 541 s for the lane's function checks and 960 s for the top's. On a clean clone of commit cd6dc32 with an empty HOME it took 996 s on the build machine, beside a top route of the release run: 578 s for the lane's function checks, 996 s for the top's and 547 s for the flow, side by side. On a clean clone of commit cf7c79d with an empty HOME, on an idle machine, it took 713 s. On a clean clone of commit 0d96f6e with an empty HOME, niced beside the lane's route of a release run, it took 1,289 s. On a clean clone of commit 7e37a3c with an empty HOME, beside the lane's route of the sixth release run, it took 1,090 s: 649 s for the flow, 649 s for the lane's function checks and 1,090 s for the top's, side by side. On a clean clone of commit 94ff8f5 with an empty HOME, beside a sign-off run and the own checks of the release run, it took 685 s: 312 s for the lane's function checks, 685 s for the top's and 292 s for the flow. With the clock-gate checks of commit b031abf (`runs/lane_mutants.rst`, `runs/top_mutants.rst`) and all three steps held to four cores beside a place-and-route run, it took 2,167 s: 1,712 s for the lane's function checks, 2,167 s for the top's and 1,907 s for the flow. Other targets:

    make signoff        both levels from the RTL to GDS, signoff on each, then every own check (hours;
                        with -j2 the lane's sign-off runs beside the top's flow; SIGNOFF_ARGS=--record
                        writes the figures to runs/signoff.csv)
    make release        signoff run --release on both levels, into build/signoff-release/
    make own-checks     the project's own checks on the final databases
    make bench          the testbench in Verilator
    make bench-counters the long counter runs of the testbench, kept out of the bench's 40 s (5 minutes)
    make bench-units    module benches of the formatter's round robin and the timestamp
    make mutant-tests   each of those tests against the sign-off survivor it kills (runs/mutant_survivors.rst)
    make model-cases    regenerate tests/cases from the reference model
    make views-lane     the lane to GDS and its timing views, one session a corner
    make eco-top        the top's ECO stage on its routed database (clock balance, repair, shift hold)
    make eco-vt-top     the last setup and slew misses on the routed top, by threshold flavour swaps alone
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
