#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
RUNS = ("idle", "workload")
MACROS = {
    "lta_lane": ["fakeregfile_64x64"],
    "lta_top": ["fakeregfile_32x46", "fakeram_256x64", "fakeregfile_128x64"],
}


class CannotRun(Exception):
    pass


def run(command, log, environment=None, timeout=3600):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                    env=environment, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} timed out after {timeout} s, log in {log}")
    return result.returncode


def netlist_for_simulation(design, name, work):
    if not os.path.isfile(os.path.join(ROOT, design)):
        raise CannotRun(f"missing design: {design}")
    if not design.endswith(".odb"):
        return design
    netlist = os.path.join(work, f"{name}.v")
    environment = dict(os.environ, ODB=design, NETLIST=netlist)
    status = run(["openroad", "-exit", "-no_init", "-threads", "2", "scripts/scan_netlist.tcl"],
                 netlist + ".log", environment)
    if status != 0 or not os.path.isfile(os.path.join(ROOT, netlist)):
        raise CannotRun(f"openroad could not write {netlist} from {design}")
    return netlist


def trace_configuration(path, lane):
    # Only the top's own nets and one lane are dumped, with every cell's pins, since
    # read_vcd annotates pins and not nets.
    with open(os.path.join(ROOT, path), "w") as output:
        output.write("`verilator_config\n")
        output.write('tracing_off -scope "lta_tb*"\n')
        output.write('tracing_on -scope "lta_tb.dut*"\n')
        output.write('tracing_off -scope "lta_tb.dut.u_lane*"\n')
        output.write(f'tracing_on -scope "lta_tb.dut.u_lane{lane}*"\n')


def simulate(arguments, work, top_netlist, lane_netlist, vcd_dir):
    rtl = os.path.join(work, "rtl")
    shutil.rmtree(os.path.join(ROOT, rtl), ignore_errors=True)
    os.makedirs(os.path.join(ROOT, rtl))
    shutil.copy(os.path.join(ROOT, "rtl/lta_pkg.sv"), os.path.join(ROOT, rtl))
    cells = os.path.join(work, "asap7_cells.v")
    if run(["scripts/asap7_cell_models.sh", cells], cells + ".out") != 0:
        raise CannotRun(f"no cell models, see {cells}.out")
    trace = os.path.join(work, "trace.vlt")
    trace_configuration(trace, arguments.lane_index)
    for name in os.listdir(os.path.join(ROOT, vcd_dir)):
        os.remove(os.path.join(ROOT, vcd_dir, name))

    # Verilator's scoped DFG optimization is slow on flat netlists and is left out.
    command = ["tb/run_bench.sh", "-r", rtl, "-o", os.path.join(work, "bench"), "-j", str(arguments.jobs),
               "-x", top_netlist, "-x", lane_netlist, "-x", cells, "-x", "scripts/power_dump.sv",
               "-a", "--trace-vcd", "-a", "--trace-underscore", "-a", "-fno-dfg-scoped", "-a", trace,
               "-p", f"+power_vcd_dir={vcd_dir}", "-p", f"+power_from_ns={arguments.from_ns}"]
    if arguments.to_ns:
        command += ["-p", f"+power_to_ns={arguments.to_ns}"]
    log = os.path.join(work, "bench.log")
    status = run(command + list(RUNS), log)
    print(open(os.path.join(ROOT, log)).read().strip())
    if status != 0:
        raise CannotRun(f"the bench did not pass on the netlists, log in {log}")


def cut_window(run_name, work, vcd_dir):
    log = os.path.join(ROOT, work, "bench", f"{run_name}.log")
    text = open(log).read()
    start = re.search(r"^POWER WINDOW FROM (\d+) ps$", text, re.M)
    end = re.search(r"^POWER WINDOW TO (\d+) ps$", text, re.M)
    if not start or not end or "POWER WINDOW EMPTY" in text:
        raise CannotRun(f"run {run_name} did not report its window, log in {log}")
    start_ps, end_ps = int(start.group(1)), int(end.group(1))
    if end_ps <= start_ps:
        raise CannotRun(f"run {run_name} has an empty window")

    # The dump runs on to the end of the simulation. Everything after the window is dropped,
    # and a last time mark at its end makes read_vcd count exactly the window.
    raw = os.path.join(ROOT, vcd_dir, f"{run_name}.vcd")
    window = os.path.join(ROOT, vcd_dir, f"{run_name}.window.vcd")
    if not os.path.isfile(raw):
        raise CannotRun(f"run {run_name} wrote no VCD")
    first_time = None
    with open(raw) as source, open(window, "w") as output:
        for line in source:
            if line.startswith("#"):
                time = int(line[1:])
                if first_time is None:
                    first_time = time
                if time > end_ps:
                    break
            output.write(line)
        output.write(f"#{end_ps}\n")
    os.remove(raw)
    if first_time != start_ps:
        raise CannotRun(f"the VCD of run {run_name} starts at {first_time} ps, not at {start_ps} ps")
    return start_ps, end_ps


def power(level, run_name, design, spef, vcd, scope, arguments, work):
    result = os.path.join(work, f"{level}.{run_name}.txt")
    if os.path.exists(os.path.join(ROOT, result)):
        os.remove(os.path.join(ROOT, result))
    environment = dict(os.environ, LEVEL=level, DESIGN=design, SPEF=spef or "", VCD=vcd, SCOPE=scope,
                       SDC=f"constraints/{level}.func.sdc", RESULT=result,
                       MACROS=" ".join(MACROS[level]),
                       BLOCK_LEFS=arguments.lane_lef if level == "lta_top" else "")
    log = os.path.join(work, f"{level}.{run_name}.log")
    status = run(["openroad", "-exit", "-no_init", "-threads", "2", "scripts/power_report.tcl"], log, environment)
    if status != 0 or not os.path.isfile(os.path.join(ROOT, result)):
        raise CannotRun(f"power of {level} in run {run_name} failed, log in {log}")
    figures = {}
    for line in open(os.path.join(ROOT, result)):
        key, _, value = line.strip().partition(" ")
        figures[key] = value
    for key in ("cells", "pins", "pins_annotated", "standard_cell_mw", "leakage_mw"):
        if key not in figures:
            raise CannotRun(f"no {key} in {result}")
    figures["log"] = log
    return figures


def main():
    parser = argparse.ArgumentParser(
        description="Idle over full-load standard-cell power at TT, from the bench's idle and workload runs.")
    parser.add_argument("--lane", required=True, help="lane database (.odb) or netlist (.v)")
    parser.add_argument("--top", required=True, help="top database (.odb) or netlist (.v)")
    parser.add_argument("--lane-spef", default="")
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--lane-lef", default="build/lta_lane/lta_lane.lef",
                        help="the lane's abstract, needed when the top is given as a netlist")
    parser.add_argument("--levels", nargs="+", default=list(MACROS), choices=list(MACROS))
    parser.add_argument("--lane-index", type=int, default=0, help="the lane instance whose activity is dumped")
    parser.add_argument("--lane-scope", help="VCD scope read for the lane (default: the dumped lane)")
    parser.add_argument("--from-ns", type=int, default=5300, help="start of the workload window")
    parser.add_argument("--to-ns", type=int, default=0, help="end of the workload window (default: first stream ends)")
    parser.add_argument("--limit", type=float, default=0.15)
    parser.add_argument("--min-annotated", type=float, default=0.95,
                        help="share of standard-cell pins that must take their activity from the VCD")
    parser.add_argument("--swap-activity", action="store_true",
                        help="fault: the idle VCD stands in for the workload's")
    parser.add_argument("--reuse", action="store_true",
                        help="take the VCDs in --vcd-dir when they come from the same designs and window")
    parser.add_argument("--out", default="build/power")
    parser.add_argument("--vcd-dir", help="default: vcd under --out")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    os.chdir(ROOT)

    work = arguments.out
    vcd_dir = arguments.vcd_dir or os.path.join(work, "vcd")
    os.makedirs(os.path.join(ROOT, work), exist_ok=True)
    os.makedirs(os.path.join(ROOT, vcd_dir), exist_ok=True)
    designs = {"lta_lane": (arguments.lane, arguments.lane_spef), "lta_top": (arguments.top, arguments.top_spef)}
    scopes = {"lta_lane": arguments.lane_scope or f"lta_tb/dut/u_lane{arguments.lane_index}", "lta_top": "lta_tb/dut"}
    for tool in ("openroad", "verilator", "yosys"):
        if shutil.which(tool) is None:
            raise CannotRun(f"missing tool: {tool}")
    for level in arguments.levels:
        design, spef = designs[level]
        needs_lef = level == "lta_top" and not design.endswith(".odb")
        for path in [design, spef] + ([arguments.lane_lef] if needs_lef else []):
            if path and not os.path.isfile(os.path.join(ROOT, path)):
                raise CannotRun(f"missing file: {path}")

    # ACTIVITY
    stamp = os.path.join(ROOT, vcd_dir, "designs.txt")
    identity = "\n".join(f"{path} {os.path.getmtime(os.path.join(ROOT, path)):.0f}"
                         for path in (arguments.lane, arguments.top)) + \
        f"\nlane {arguments.lane_index} from {arguments.from_ns} to {arguments.to_ns}\n"
    windows = {}
    if arguments.reuse and os.path.isfile(stamp) and open(stamp).read() == identity:
        print(f"Activity taken from {vcd_dir}")
        for line in open(stamp.replace("designs.txt", "windows.txt")):
            name, start_ps, end_ps = line.split()
            windows[name] = (int(start_ps), int(end_ps))
    else:
        if os.path.exists(stamp):
            os.remove(stamp)
        top_netlist = netlist_for_simulation(arguments.top, "lta_top", work)
        lane_netlist = netlist_for_simulation(arguments.lane, "lta_lane", work)
        simulate(arguments, work, top_netlist, lane_netlist, vcd_dir)
        for run_name in RUNS:
            windows[run_name] = cut_window(run_name, work, vcd_dir)
        with open(stamp.replace("designs.txt", "windows.txt"), "w") as output:
            for name, (start_ps, end_ps) in windows.items():
                output.write(f"{name} {start_ps} {end_ps}\n")
        with open(stamp, "w") as output:
            output.write(identity)
    activity = {name: os.path.join(vcd_dir, f"{name}.window.vcd") for name in RUNS}
    if arguments.swap_activity:
        print("Fault: the idle VCD stands in for the workload's")
        activity["workload"] = activity["idle"]
        windows["workload"] = windows["idle"]

    # POWER
    jobs = []
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs // 2)) as pool:
        for level in arguments.levels:
            design, spef = designs[level]
            for run_name in RUNS:
                jobs.append(((level, run_name), pool.submit(power, level, run_name, design, spef,
                                                            activity[run_name], scopes[level], arguments, work)))
        results = {key: job.result() for key, job in jobs}

    # VERDICT
    failed = False
    lines = ["| level | run | window (ns) | cells | pins from VCD | standard-cell power (mW) | leakage (mW) |",
             "|---|---|---|---|---|---|---|"]
    for (level, run_name), figures in results.items():
        start_ps, end_ps = windows[run_name]
        share = int(figures["pins_annotated"]) / max(1, int(figures["pins"]))
        lines.append(f"| {level} | {run_name} | {start_ps / 1000:.0f} to {end_ps / 1000:.0f} | {figures['cells']} | "
                     f"{figures['pins_annotated']} of {figures['pins']} ({100 * share:.2f}%) | "
                     f"{float(figures['standard_cell_mw']):.4f} | {float(figures['leakage_mw']):.4f} |")
        if share < arguments.min_annotated:
            lines.append(f"FAIL {level} {run_name}: {100 * share:.2f}% of pins annotated, "
                         f"{100 * arguments.min_annotated:.0f}% required (see {figures['log']})")
            failed = True
        if int(figures["cells"]) == 0:
            lines.append(f"FAIL {level} {run_name}: no standard cells")
            failed = True
    lines.append(f"Parasitics: " + ", ".join(f"{level} {results[(level, 'idle')]['parasitics']}"
                                            for level in arguments.levels))
    for level in arguments.levels:
        idle = float(results[(level, "idle")]["standard_cell_mw"])
        load = float(results[(level, "workload")]["standard_cell_mw"])
        if load <= 0:
            lines.append(f"FAIL {level}: full-load power is {load} mW")
            failed = True
            continue
        ratio = idle / load
        verdict = "PASS" if ratio <= arguments.limit else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"{level}: idle {idle:.4f} mW / full load {load:.4f} mW = {ratio:.4f}, "
                     f"limit {arguments.limit} {verdict}")
    lines.append("IDLE POWER FAIL" if failed else "IDLE POWER PASS")
    text = "\n".join(lines)
    print(text)
    with open(os.path.join(ROOT, work, "summary.txt"), "w") as output:
        output.write(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as problem:
        print(problem)
        print("IDLE POWER FAIL (could not run)")
        sys.exit(2)
