# Isaac-LTA

Isaac-LTA is the capture front end of a USB4 protocol analyzer in ASAP7. It taps two USB4 links in both directions, two lanes each. Eight lane partitions (`lta_lane`, one per lane) find block lock on 64b/66b or 128b/132b headers, descramble, check Reed-Solomon syndromes, match SLOS and TS1 to TS4, strip SKP and filter the stream on their own recovered clocks, and hand decoded words to the top level (`lta_top`) on `core_clk` at 1.125 GHz. The top deskews bonded lane pairs, follows link state, runs a trigger sequencer and streams time-stamped records to a 128-bit trace port. Control is APB.

![lta_top after routing](doc/lta_top_final.png)

The picture shows the routed top (run `top-route-1`): the eight lanes in a row along the south edge, the SRAMs (orange) in the north band and the top's standard cells (green). It is drawn by `make picture`.

**Status: not signed off.** Both levels are routed and streamed to GDS, and each has had a full `signoff` run. The lane fails one check (two unbuffered scan ports, fixed in the flow but not yet rebuilt) and one of the project's own targets (idle power). The top's misses are listed in `signoff/pending` and below. RTL freeze has not been declared.

## Targets and results

Figures come from the runs named; `runs/runs.csv` lists every run, and `runs/*.rst` records the runs that decided something. Sign-off figures are from `signoff run` with extracted parasitics; figures marked "flow" are from the flow's own reports. The SRAMs have typical-only models, so every figure that rests on them is an estimate.

| target | limit | lane | top | runs |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | FAIL on electrical only (27 checks pass) | FAIL: structure, ir, electrical, slack, clocks, levels; 23 checks pass, gatesim, LVS, DRC and routing among them | `lane-signoff-2`, `top-signoff-1` |
| lane throughput (`bench_lane_words_per_cycle`) | at least 1.0 | 1.0000 | | bench run `workload` |
| trace throughput (`bench_trace_records_per_cycle`) | at least 1.0 | | 1.0000 | bench run `workload` |
| setup at SS, functional mode | 0 | +0.052 ns | -0.006 ns (5 endpoints behind the core reset synchronizer) | sign-off runs |
| hold at SS, TT and FF, both modes | 0 | +0.003 ns (shift, FF) | func -0.101 ns at FF (lane inputs into the lanes); shift -0.655 ns at SS (outputs against the mean scan_clk arrival) | sign-off runs |
| hold buffers, share of standard-cell area | under 8% | 4.16% (SRAM 0.24, port 0.19, boundary 0.12, scan 3.61) | 2.96% (SRAM 1.88, port 0.00, boundary 0, scan 1.03) | `make check-hold-lane`, `check-hold-top` on `6_final` |
| core_clk skew in a lane | 80 ps | 54.1 ps SS, 22.7 ps FF (flow, after the tree) | | `make check-clock-lane` |
| core_clk skew across the hierarchy | 100 ps | | 115.8 ps SS, 64.9 ps FF (flow, through the lane views); flat timing could not annotate parasitics | `top-cts-9`, `make flat-timing` |
| core_clk insertion delay | at most 600 ps | 327.3 ps SS (flow) | 580.1 ps SS (flow, lane registers through the views) | `top-cts-9`, `make flat-timing` |
| idle over full-load standard-cell power, TT | at most 0.15 | 0.156 (0.616 of 3.942 mW) | 0.107 (2.150 of 20.152 mW) | `make idle-power` on `6_final` with TT SPEF |
| SLVT share of cells | at most 25% | 0.70% | 1.47% | `make check-vt-lane`, `check-vt-top` |
| starting utilization | lane 54%, top 52% | 54% (53.9% of a 5,949 um2 core) | 51.9% of a 109,534 um2 core | `check_floorplan.py` |
| channel between partitions | at most 12 um | | 8.00 um, no cells | `make check-top-outline` |
| static IR drop | lane 1.0%, top 2.0% | 0.29% | 11.0% VDD, 8.3% VSS at the bump feed points (over 2.0%) | sign-off runs |
| DRC, LVS | no class beyond a stock block's | clean | clean (DRC on 229 of 1,144 windows, as signoff draws them) | sign-off runs |
| cells | lane planned 24,000, top 16,000 | 20,663 synthesized, 23,018 placed | 31,648 synthesized, 31,965 placed | `lane-route-4`, `top-route-1` |
| outline (die) | lane 1:2 | 56.70 x 111.24 um, 6,307 um2 | 511.81 x 217.08 um (core 509.65 x 214.92 um) | sign-off runs |

The lane's hand-off core_clk latency, from its pin to its registers, is 187.7 to 247.6 ps at SS and 108.5 to 144.2 ps at FF (clock-tree paths of its timing views), with a skew of 54.1 ps among its registers at SS.

## Open

`signoff/pending` lists every miss of a sign-off check and of the project's own scripts, with its figure and cause. In short:

- Lane: `scan_in[0]` and `scan_in[1]` have no port buffer (fixed in the flow, lane not yet rebuilt); the idle power ratio is 0.156 against 0.15.
- Top: hold on the 264 lane inputs (-0.101 ns at FF), since the top counts their budget from the lane pin and the lane does not repair against its rx tree; shift-mode output hold and port skew (-0.655 ns), since scan_clk has no tree of its own and the trees differ by up to 0.8 ns in shift; unbuffered ports (the lane inputs, scan ports) and their slews; 89.7 ps clock slew on one sequencer leaf; -6 ps of setup on the core reset fan-out; core_clk skew across the hierarchy 115.8 ps at SS; static IR drop of 11.0% at the north band's macros, since the grid ends in M7 straps; flat timing could not annotate the sign-off parasitics.
- Coverage is in CI from this landing on; RTL freeze is not declared, since the top's clock balance and the lane inputs' hold may still call for changes.

## Tools

The project needs these tools, as installed on the build machine: the `signoff` command (the project's sign-off, which judges every level), OpenROAD and OpenROAD-flow-scripts (synthesis through Yosys with its built-in `read_slang`), Verilator 5, Icarus Verilog 13, Yosys, KLayout and Python 3.11. Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

The test command, which CI runs on every landing:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the lane's flow through placement with its floorplan and constraint checks, `signoff run --early` on the placed lane and on the top's netlist, and the floorplan and scan check with its failing case, side by side. Other targets:

    make signoff        both levels from the RTL to GDS, signoff on each, then every own check (hours)
    make own-checks     the project's own checks on the final databases
    make bench          the testbench in Verilator
    make model-cases    regenerate tests/cases from the reference model
    make views-lane     the lane to GDS and its timing views, one session a corner
    make finish-top     the top to GDS, with the lane's layout merged
    make picture        the layout picture above

The own checks, each with a target that shows it failing once: `reset-sim` and `reset-sim-gate` (four-state reset simulation, RTL and netlists), `scan-sim-lane` and `scan-sim-top` (scan shift through every chain), `check-clock-lane` and `check-clock-top`, `check-hold-*` (hold-buffer share by cause), `check-vt-*` (SLVT share), `check-top-outline` (utilization and channels), `flat-timing` (both levels' netlists and parasitics in one timer), `idle-power` (idle over full-load power at TT) and `prove-scan-select` (the scan flops ignore D in shift and SI in functional mode, which the constraints rely on).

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
| `doc/` | specification, interface, review table |
