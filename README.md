# Isaac-LTA

Isaac-LTA is the capture front end of a USB4 protocol analyzer in ASAP7. It taps two USB4 links in both directions, two lanes each. Eight lane partitions (`lta_lane`, one per lane) find block lock on 64b/66b or 128b/132b headers, descramble, check Reed-Solomon syndromes, match SLOS and TS1 to TS4, strip SKP and filter the stream on their own recovered clocks, and hand decoded words to the top level (`lta_top`) on `core_clk` at 1.125 GHz. The top deskews bonded lane pairs, follows link state, runs a trigger sequencer and streams time-stamped records to a 128-bit trace port. Control is APB.

![lta_top after placement](doc/lta_top_place.png)

The picture shows the top after placement (run `top-place-6`): the eight lanes in a row along the south edge, the SRAMs (orange) in the north band, and the top's standard cells (green). It is drawn by `make picture`.

**Status: not signed off.** The design is placed at full size at both levels, and the lane has its clock trees. Routing, GDS and the full sign-off runs are not done yet, so most targets below have no measured figure. Figures from the flow's own reports are not sign-off figures.

## Targets and results

Figures come from the runs named: the bench and mutant figures from commit `cb1ec06`, the flow figures from commit `0c74686`. `runs/runs.csv` lists every run.

| target | limit | measured | run |
|---|---|---|---|
| lane throughput (`bench_lane_words_per_cycle`) | at least 1.0 | 1.0000 | bench run `workload` |
| trace throughput (`bench_trace_records_per_cycle`) | at least 1.0 | 1.0000 | bench run `workload` |
| lane cells (planned 24,000, ceiling 48,000) | | 20,661 synthesized, 20,775 placed | `lane-synth-3`, `lane-place-3` |
| top cells (planned 16,000, ceiling 32,000) | | 33,205 synthesized, 31,125 placed (the formatter alone is 13,710) | `top-synth-4`, `top-place-6` |
| setup at SS, lane, placed, ideal clocks | 0 | +0.097 ns | `lane-place-4` |
| setup at SS, top, placed, ideal clocks | 0 (placement aim: -0.044 ns) | +0.004 ns (table loop +0.024 ns, sequencer fenced to its tables) | `top-place-6` |
| hold at SS, TT, FF, both modes | 0 | lane after its tree: +0.020 ns at the flow's SS and FF; sign-off not run | `lane-cts-1` |
| hold buffers, share of standard-cell area | under 8% per level | lane 8.02% after its tree (over the limit; the flow's own count, no script yet) | `lane-cts-1` |
| core_clk skew in a lane / across the hierarchy | 80 ps / 100 ps | lane 33.7 ps at SS, 22.9 ps at FF; hierarchy not measured | `lane-cts-1` |
| core_clk insertion delay | at most 600 ps | lane 271 ps at SS; top not measured | `lane-cts-1` |
| idle over full-load standard-cell power at TT | at most 0.15 | not measured | |
| SLVT share of cells | at most 25% | lane 0.0%, top 0.3% at placement | `lane-place-4`, `top-place-4` |
| starting utilization | lane 54%, top 52% | lane 54%, top 52% (floorplan settings, held by `scripts/check_floorplan.py`) | `lane-place-4`, `top-place-6` |
| channel between partitions | at most 12 um | 8 um | `top-place-6` |
| static IR drop | 3% per rail (lane 1.0%, top 2.0%) | not measured | |

## Closed and open

Closed for the trial netlist: the specification (`doc/specification.rst`), the interface (`doc/interface.rst`), the review table (`doc/design_review.rst`), the full RTL, the reference model and the testbench (ten runs, all passing; mutants caught: top 26 of 30 and 14 of 20, lane 28 of 30 and 17 of 20), constraints for both modes, synthesis, floorplan, power grid, scan insertion and placement at both levels.

The four-state reset simulation and the lane's scan shift simulation pass. Open: the top's clock trees, the lane's routing (stages written, not yet judged), routing of the top, GDS and hand-off views, the full sign-off runs, flat timing across the hierarchy, the top's scan shift simulation, coverage, and the scripts for the targets that `signoff` does not measure. The top is twice its planned cell count (see `runs/top_synth.rst`). The checks that CI runs all pass, so no pending list is kept yet; the full sign-off has not been run.

## Tools

The project needs these tools, as installed on the build machine: the `signoff` command (the project's sign-off, which judges every level), OpenROAD and OpenROAD-flow-scripts (synthesis through Yosys with its built-in `read_slang`), Verilator 5, Icarus Verilog, KLayout and Python 3.11. Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

The test command, which CI runs on every landing:

    make ci

It runs `signoff run --only lock,design,bench,mutants` on both levels, the lane's flow through placement with its floorplan and constraint checks, `signoff run --early` on the placed lane and on the top's netlist, and the floorplan and scan check with its failing case. The three parts run side by side and take about 25 minutes on 15 cores, over the 20 that we aim at; the mutants take most of it. Other targets:

    make bench          the testbench in Verilator
    make model-cases    regenerate tests/cases from the reference model
    make place-lane     lane synthesis, floorplan, power grid, scan and placement
    make place-top      the same for the top, with the lane's views
    make picture        the layout picture above
    make reset-sim      four-state reset simulation in Icarus (reset-sim-fault shows it failing)
    make scan-sim-lane  scan shift simulation through both chains of the placed lane (scan-sim-fault shows it failing)

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, macro and clock-gate simulation models |
| `model/` | reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the Tcl stages from floorplan to placement |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks and the picture |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface, review table |
