#!/usr/bin/env python3
# ==============================================================================
# power_ratios.py
# Acquisition, tracking and idle power from the testbench
# ==============================================================================

import argparse
import concurrent.futures
import math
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
# The whole workload run, a window of the power split only
WORKLOAD = "workload"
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


def run_end(text, run):
    """Last core cycle of a passed run, and its core clock period in ns."""
    period = re.search(r"^run \w+, core clock period ([0-9.]+) ns$", text, re.MULTILINE)
    cycles = re.search(rf"^run {run}: 0 errors at cycle (\d+)$", text, re.MULTILINE)
    if not period or not cycles:
        raise PowerError(f"run {run} prints no clock period or last cycle")
    return int(cycles.group(1)), float(period.group(1))


# The dump of a whole run has no $dumpoff. It ends at the bench's $finish,
# on a rising edge next to the last cycle that the run prints.
def convert_whole(options, design, name, dump, cycles, period):
    pins = os.path.join(options.work, f"{name}_pins.vcd")
    start, end, skipped = activity.pin_dump(dump, pins, design, SCOPE)
    os.remove(dump)
    earliest = round((cycles - 1) * period * 1000)
    latest = round((cycles + 1) * period * 1000)
    if start != 0 or not earliest <= end <= latest:
        raise PowerError(f"{name}: the dump covers {start} to {end} ps, the run ends between "
                         f"{earliest} and {latest} ps")
    return pins, skipped, end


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
        "POWER_WIRE_LOADED": os.path.join(options.work, f"{name}_loaded.spef") if options.wire else "",
        "POWER_WIRE_SPEF": os.path.join(options.instances, f"{name}.spef") if options.instances else "",
        "POWER_WIRE_INSTANCES": os.path.join(options.instances, f"{name}_wire.instances") if options.instances else "",
        "POWER_NET_CAPS": os.path.join(options.instances, f"{name}.nets") if options.instances else "",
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
    for suffix in (".instances", "_wire.instances", ".nets") if options.instances else ():
        path = os.path.join(options.instances, name + suffix)
        if not os.path.exists(path) or not os.path.getsize(path):
            raise PowerError(f"{name}: {path} is missing or empty, see {log}")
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
    if options.wire and parasitics == "extracted":
        report.note("WIRE extracted wire capacitance loaded into the timer")
    elif parasitics == "extracted":
        report.note("WIRE none: pin capacitance only, the extraction is not loaded into the timer")
    report.note("CORNER typical")
    report.note(f"ACTIVITY gate-level simulation from a random start (seed {options.seed})")

    pool = concurrent.futures.ThreadPoolExecutor(max_workers=options.threads)

    # Window times from plain runs
    runs = sorted({run for run, _, _ in windows.values()} | ({WORKLOAD} if options.workload else set()))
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

    # The whole workload run, dumped from time 0 to past its last cycle
    def dump_whole():
        cycles, period = run_end(texts[WORKLOAD], WORKLOAD)
        dump = os.path.join(options.work, f"{WORKLOAD}.vcd")
        text = bench_run(options, f"{WORKLOAD}_dump", WORKLOAD,
                         [f"+window_dump={dump}", "+window_from_ns=0",
                          f"+window_to_ns={math.ceil((cycles + 2) * period)}"],
                         ("falcon_foe_tb", "power_window"))
        if run_end(text, WORKLOAD) != (cycles, period):
            raise PowerError(f"{WORKLOAD}: the run ended at another cycle with its dump")
        return dump, cycles, period

    jobs = list(windows) + ([WORKLOAD] if options.workload else [])
    dumps = dict(zip(jobs, pool.map(lambda name: dump_window(name) if name in windows else dump_whole(), jobs)))
    design = netlist.read_verilog(options.netlist)
    converted = {}
    for name, (start, end) in times.items():
        pins, skipped = convert(options, design, name, dumps[name], (start * 1000, end * 1000))
        converted[name] = pins
        report.note(f"WINDOW {name} {windows[name][0]} {start} ns to {end} ns, "
                    f"{len(skipped)} pins on port bits or constants left to propagation")
    if options.workload:
        dump, cycles, period = dumps[WORKLOAD]
        pins, skipped, end = convert_whole(options, design, WORKLOAD, dump, cycles, period)
        converted[WORKLOAD] = pins
        report.note(f"WINDOW {WORKLOAD} {WORKLOAD} 0 ns to {end / 1000:g} ns, the whole run of {cycles} cycles, "
                    f"{len(skipped)} pins on port bits or constants left to propagation")

    # Power of each window
    results = dict(zip(jobs, pool.map(
        lambda name: analyse(options, name, converted[name], layout, parasitics), jobs)))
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
    if options.workload:
        report.figure("workload_power_mw", round(1e3 * results[WORKLOAD][0]["Total"][3], 4))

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
    parser.add_argument("--wire", action="store_true",
                        help="load the extracted wire capacitance into the timer")
    parser.add_argument("--workload", action="store_true",
                        help="also measure the whole workload run, as a window of that name")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    figures.run(options.out, lambda report: check(report, options))


if __name__ == "__main__":
    main()
