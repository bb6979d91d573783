# Isaac-LTA

Isaac-LTA is the capture front end of a USB4 protocol analyzer in ASAP7. It taps two USB4 links in both directions, two lanes each. Eight lane partitions (`lta_lane`, one per lane) find block lock on 64b/66b or 128b/132b headers, descramble, check Reed-Solomon syndromes, match SLOS and TS1 to TS4, strip SKP and filter the stream on their own recovered clocks, and hand decoded words to the top level (`lta_top`) on `core_clk` at 1.125 GHz. The top deskews bonded lane pairs, follows link state, runs a trigger sequencer and streams time-stamped records to a 128-bit trace port. Control is APB.

![lta_top after routing](doc/lta_top_final.png)

The picture shows the routed top (run `top-route-3`): the eight lanes (blue) in a row over the strip of port buffers along the south edge, the SRAMs (orange) in the north band and the top's standard cells (green). It is drawn by `make picture`.

**Status: not signed off.** The lane partition gives SIGNOFF PASS (`lane-signoff-5`, 29 checks) and meets every target of its own. The top (`top-signoff-2`) fails four checks: static IR drop (4.77% against 2.0%), slack (a few ps of setup and hold, and the shift hold of the lanes' rx chains as the top times them), electrical (one long scan link and slews up to 0.38 ns at SS) and clocks (one trigger port register 51 ps from the mean). The flat timing run fails the skew across the hierarchy and, at SS, the insertion delay. Every miss stands in `signoff/pending` with its figure and cause. RTL freeze is declared below.

## Targets and results

Figures come from the runs named; `runs/runs.csv` lists every run, and `runs/*.rst` records the runs that decided something. Sign-off figures are from `signoff run` with extracted parasitics, and "flat" figures from `make flat-timing` on the sign-off netlists and parasitics of both levels. The SRAMs have typical-only models, so every figure that rests on them is an estimate.

| target | limit | lane | top | runs |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS (29 checks) | FAIL: ir, slack, electrical, clocks; the other checks pass, gatesim, LVS, DRC, crossings and equivalence among them | `lane-signoff-5`, `top-signoff-2` |
| lane throughput (`bench_lane_words_per_cycle`) | at least 1.0 | 1.0000 | | bench run `workload` |
| trace throughput (`bench_trace_records_per_cycle`) | at least 1.0 | | 1.0000 | bench run `workload` |
| setup at SS, functional mode | 0 | +0.069 ns | -0.006 ns (10 formatter endpoints); flat -5.8 ps | sign-off runs, `make flat-timing` |
| hold at SS, TT and FF, both modes | 0 | +0.005 ns (shift, FF) | func -0.004 ns at FF (SRAM inputs); shift -0.325 ns at SS on the lanes' rx chain outputs, -0.020 ns at FF elsewhere | sign-off runs |
| hold buffers, share of standard-cell area | under 8% | 4.49% (SRAM 0.26, port 0.51, boundary 0.12, scan 3.60) | 2.19% (SRAM 0.87, port 0.00, boundary 0.21, scan 1.06, other 0.05) | `make check-hold-lane`, `check-hold-top` on `6_final` |
| core_clk skew in a lane | 80 ps | 32.4 ps SS, 19.7 ps FF (flow); 62 to 67 ps SS in the flat run | | `make check-clock-lane`, `make flat-timing` |
| core_clk skew across the hierarchy | 100 ps | | flat: 177.6 ps SS, 132.0 ps TT, 104.9 ps FF (94.2 ps SS in the tree stage's estimate) | `make flat-timing`, `top-cts-11` |
| core_clk insertion delay | at most 600 ps | 296.3 ps SS (flow) | flat: 653.8 ps SS, 489.6 ps TT, 396.0 ps FF | `make flat-timing` |
| idle over full-load standard-cell power, TT | at most 0.15 | 0.134 (0.519 of 3.865 mW) | 0.108 (2.219 of 20.555 mW) | `make idle-power` on `6_final` with TT SPEF |
| SLVT share of cells | at most 25% | 0.69% | 2.05% | `make check-vt-lane`, `check-vt-top` |
| starting utilization | lane 54%, top 52% | 53.9% of a 5,949 um2 core | 51.9% of a 109,534 um2 core | `check_floorplan.py` |
| channel between partitions | at most 12 um | | 8.00 um, no cells | `make check-top-outline` |
| static IR drop | lane 1.0%, top 2.0% | 0.29% | 4.77% VDD, 2.86% VSS at the bump feed points | sign-off runs |
| DRC, LVS | no class beyond a stock block's | clean | clean | sign-off runs |
| cells | lane planned 24,000, top 16,000 | 20,663 synthesized, 23,141 placed | 31,660 synthesized, 33,804 placed | `lane-route-7`, `top-route-3` |
| outline (die) | lane 1:2 | 56.70 x 111.24 um, 6,307 um2 | 511.81 x 217.08 um (core 509.65 x 214.92 um) | sign-off runs |

The lane's hand-off core_clk latency, from its pin to its registers, is 187.4 to 227.0 ps at SS and 108.3 to 127.8 ps at FF (clock-tree paths of its timing views), with a skew of 32.4 ps among its registers at SS.

## RTL freeze

The RTL is frozen from this point. No miss that the runs show calls for an RTL change: the remaining ones are in the power grid, the clock trees and the last few picoseconds of repair. At freeze:

| level | synthesized cells | placed cells | die | core | utilization |
|---|---|---|---|---|---|
| `lta_lane` | 20,663 | 23,141 | 56.70 x 111.24 um (6,307 um2) | 54.54 x 109.08 um (5,949 um2) | 53.9% at the floorplan, 64.5% placed |
| `lta_top` | 31,660 (lanes and SRAMs as instances) | 33,804 | 511.81 x 217.08 um (111,104 um2) | 509.65 x 214.92 um (109,534 um2) | 51.9% at the floorplan (top cells, SRAMs and lanes) |

## Open

`signoff/pending` lists every miss of a sign-off check and of the project's own scripts, with its figure and cause. In short:

- Top IR drop: 4.77% on VDD at the deskew SRAMs of the north band, which lies up to 40 um beyond the last VDD bump row, with M7 as the highest layer. The SRAMs' own M5 straps and the denser north band grid took it from 11.0%.
- Top shift hold on the lanes' rx chains (-0.325 ns at SS): the lane's timing view is written in functional mode, so the top times the rx chains from the `rx_clk` ports at time 0 while in the layout they run on scan_clk through the top's tree. Sign-off accepts no source latency on a port, and a view with scan_clk arcs leaves the lane inputs unconstrained in the functional mode.
- Top setup (-6 ps), hold (-4 ps at FF into an SRAM, -20 ps in shift), slews on one long scan link and 51 nets at SS, one trigger port register 51 ps from the mean: each small, for an ECO on the routed top.
- Skew across the hierarchy and insertion at SS in the flat run: the top's column leaves spread 80 ps by themselves, and the trunk, the leaves and the balance pads together reach 654 ps at SS.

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
