#!/usr/bin/env python3
# ==============================================================================
# power_ratios.py
# Acquisition, tracking and idle power from the testbench
# ==============================================================================

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess

import activity
import figures
import netlist
import simulation

# Window: testbench run, and the figures that it prints at the window's ends
WINDOWS = {
    "acquisition": ("workload", "acq_start_ns", "acq_end_ns"),
    "tracking":    ("workload", "track_start_ns", "track_end_ns"),
    "idle":        ("idle", "idle_start_ns", "idle_end_ns"),
}
SCOPE = ["falcon_foe_tb", "dut"]
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


class PowerError(Exception):
    pass


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def bench_run(options, name, run, plusargs=(), tops=("falcon_foe_tb",)):
    sources = options.cells + options.models + [options.netlist, options.bench]
    if len(tops) > 1:
        sources.append(options.window_module)
    log = os.path.join(options.work, f"{name}.log")
    plusargs = [f"+test={run}"] + list(plusargs) + simulation.period_plusargs(options.period_ns)
    status, text = simulation.simulate(options.simulate, log, tops, sources, plusargs,
                                       threads=1, random_start=options.seed)
    if status != 0 or not simulation.bench_verdict(text):
        raise PowerError(f"run {run} did not pass on the netlist, see {log}")
    simulation.check_period(text, options.period_ns, log)
    return text


def convert(options, design, name, dump, window):
    pins = os.path.join(options.work, f"{name}_pins.vcd")
    start, end, skipped = activity.pin_dump(dump, pins, design, SCOPE)
    os.remove(dump)
    if (start, end) != window:
        raise PowerError(f"{name}: the dump covers {start} to {end} ps, the window {window[0]} to {window[1]} ps")
    return pins, skipped


# ------------------------------------------------------------------------------
# Power analysis
# ------------------------------------------------------------------------------

def analyse(options, name, activity_file, layout, parasitics):
    environment = dict(os.environ)
    environment.update({
        "POWER_THREADS": "1",
        "POWER_LEF": " ".join(options.lef),
        "POWER_LIBERTY": " ".join(options.liberty),
        "POWER_DEF": layout,
        "POWER_SDC": options.sdc,
        "POWER_PARASITICS": parasitics,
        "POWER_RCX_RULES": options.rcx_rules,
        "POWER_LAYER_RC": options.layer_rc,
        "POWER_SCOPE": "/".join(SCOPE),
        "POWER_ACTIVITY": activity_file,
        "POWER_INSTANCES": os.path.join(options.instances, f"{name}.instances") if options.instances else "",
    })
    log = os.path.join(options.work, f"{name}_power.log")
    command = shlex.split(options.openroad) + [options.report_tcl]
    with open(log, "w") as file:
        status = subprocess.run(command, env=environment, stdout=file, stderr=subprocess.STDOUT).returncode
    with open(log) as file:
        text = file.read()
    if status != 0 or re.search(r"^(\[ERROR|Error)", text, re.MULTILINE):
        raise PowerError(f"{name}: power analysis failed, see {log}")

    annotated = re.search(r"^vcd\s+(\d+)$", text, re.MULTILINE)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.MULTILINE)
    if not annotated or not unannotated:
        raise PowerError(f"{name}: no annotation summary in {log}")
    watts = {}
    for group in GROUPS:
        row = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.MULTILINE)
        if not row:
            raise PowerError(f"{name}: no {group} row in {log}")
        watts[group] = [float(value) for value in row.groups()]
    if options.instances and not os.path.getsize(os.path.join(options.instances, f"{name}.instances")):
        raise PowerError(f"{name}: the per-instance report is empty, see {log}")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    os.remove(activity_file)
    return watts, 100.0 * int(annotated.group(1)) / pins


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def check(report, options):
    windows = dict(WINDOWS)
    for text in options.window:
        name, _, place = text.partition("=")
        if name not in windows or place.count(":") != 2:
            raise PowerError(f"cannot read window {text!r}")
        windows[name] = tuple(place.split(":"))
        report.note(f"WINDOW_OVERRIDE {name} {place}")
    os.makedirs(options.work, exist_ok=True)
    if options.instances:
        os.makedirs(options.instances, exist_ok=True)
    if os.path.exists(options.layout):
        layout, parasitics = options.layout, "extracted"
    elif os.path.exists(options.placed):
        layout, parasitics = options.placed, "estimated"
    else:
        raise PowerError(f"neither {options.layout} nor {options.placed} exists")
    inputs = [options.netlist, layout]
    stamps = [os.path.getmtime(path) for path in inputs]
    report.note(f"SOURCE {options.netlist}")
    report.note(f"PARASITICS {parasitics} from {layout}")
    report.note("CORNER typical")
    report.note(f"ACTIVITY gate-level simulation from a random start (seed {options.seed})")

    pool = concurrent.futures.ThreadPoolExecutor(max_workers=options.threads)

    # Window times from plain runs
    runs = sorted({run for run, _, _ in windows.values()})
    texts = dict(zip(runs, pool.map(lambda run: bench_run(options, run, run), runs)))
    times = {}
    for name, (run, start, end) in windows.items():
        printed = simulation.figures(texts[run])
        if start not in printed or end not in printed:
            raise PowerError(f"run {run} prints no {start} or {end}")
        if printed[end] <= printed[start]:
            raise PowerError(f"{name}: empty window")
        times[name] = (printed[start], printed[end])

    # Dumps of each window, then their activity
    def dump_window(name):
        run = windows[name][0]
        start, end = times[name]
        dump = os.path.join(options.work, f"{name}.vcd")
        text = bench_run(options, f"{name}_dump", run,
                         [f"+window_dump={dump}", f"+window_from_ns={start}", f"+window_to_ns={end}"],
                         ("falcon_foe_tb", "power_window"))
        printed = simulation.figures(text)
        if (printed.get(windows[name][1]), printed.get(windows[name][2])) != (start, end):
            raise PowerError(f"{name}: the window moved between runs")
        return dump

    dumps = dict(zip(windows, pool.map(dump_window, windows)))
    design = netlist.read_verilog(options.netlist)
    converted = {}
    for name, (start, end) in times.items():
        pins, skipped = convert(options, design, name, dumps[name], (start * 1000, end * 1000))
        converted[name] = pins
        report.note(f"WINDOW {name} {windows[name][0]} {start} ns to {end} ns, "
                    f"{len(skipped)} pins on port bits or constants left to propagation")

    # Power of each window
    results = dict(zip(windows, pool.map(
        lambda name: analyse(options, name, converted[name], layout, parasitics), windows)))
    pool.shutdown()
    for name, (watts, coverage) in results.items():
        cells = watts["Total"][3] - watts["Macro"][3] - watts["Pad"][3]
        report.note(f"POWER {name} total {1e3 * watts['Total'][3]:.4f} mW cells {1e3 * cells:.4f} mW "
                    f"macros {1e3 * watts['Macro'][3]:.4f} mW clock {1e3 * watts['Clock'][3]:.4f} mW "
                    f"leakage {1e3 * watts['Total'][2]:.4f} mW annotated {coverage:.2f}%")
        if coverage < options.coverage:
            report.miss(f"{name}: activity on {coverage:.2f}% of the pins, below {options.coverage}%")

    acquisition = 1e3 * results["acquisition"][0]["Total"][3]
    tracking = 1e3 * results["tracking"][0]["Total"][3]
    idle = results["idle"][0]
    idle_cells = 1e3 * (idle["Total"][3] - idle["Macro"][3] - idle["Pad"][3])
    report.figure("acquisition_power_mw", round(acquisition, 4))
    report.figure("tracking_power_mw", round(tracking, 4))
    report.figure("idle_cell_power_mw", round(idle_cells, 4))
    report.figure("idle_ratio_pct", round(100.0 * idle_cells / acquisition, 2), high=options.idle_limit, unit="%")
    report.figure("tracking_ratio_pct", round(100.0 * tracking / acquisition, 2),
                  high=options.tracking_limit, unit="%")

    if [os.path.getmtime(path) for path in inputs] != stamps:
        report.miss("the netlist or the layout changed during the check")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True, help="simulator wrapper command")
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -exit")
    parser.add_argument("--netlist", required=True, help="final gate-level netlist")
    parser.add_argument("--layout", required=True, help="DEF of the final layout")
    parser.add_argument("--placed", required=True, help="DEF of the placed layout, used without a final one")
    parser.add_argument("--cells", nargs="+", required=True, help="cell models")
    parser.add_argument("--models", nargs="*", default=[], help="SRAM models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--window-module", required=True)
    parser.add_argument("--report-tcl", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="typical-corner Liberty")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rcx-rules", required=True)
    parser.add_argument("--layer-rc", required=True)
    parser.add_argument("--window", action="append", default=[], help="NAME=RUN:START:END in place of a window")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period-ns", type=float, help="core clock period of the runs, if not the bench's own")
    parser.add_argument("--coverage", type=float, default=95.0, help="lowest share of annotated pins")
    parser.add_argument("--idle-limit", type=float, default=15.0)
    parser.add_argument("--tracking-limit", type=float, default=35.0)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--instances", help="folder for a per-instance power report of each window")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    figures.run(options.out, lambda report: check(report, options))


if __name__ == "__main__":
    main()
