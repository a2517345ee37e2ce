#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# lane_sweep.py
# Workload run at every lane count from 6 to 10
# ------------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import foe_model  # noqa: E402

LANE_COUNTS = range(6, 11)
DEFAULT_LANES = re.compile(r"parameter int LANES = \d+")
PERIOD_NS = "0.941176"


def read_file_list(path):
    files = []
    for line in open(path):
        line = line.split("//")[0].strip()
        if line:
            files.append(line)
    return files


def prepare(root, build, lanes):
    """Copies the RTL with the top's default lane count changed."""
    folder = os.path.join(build, "lanes_%d" % lanes)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    top_path = os.path.join(root, "rtl", "falcon_foe.sv")
    text = open(top_path).read()
    if len(DEFAULT_LANES.findall(text)) != 1:
        raise RuntimeError("rtl/falcon_foe.sv: the default of LANES is not found exactly once")
    top_copy = os.path.join(folder, "falcon_foe.sv")
    with open(top_copy, "w") as out:
        out.write(DEFAULT_LANES.sub("parameter int LANES = %d" % lanes, text))

    sources = []
    for name in read_file_list(os.path.join(root, "rtl", "files.f")):
        path = os.path.join(root, name)
        sources.append(top_copy if os.path.basename(name) == "falcon_foe.sv" else path)
    models = sorted(os.path.join(root, "tb", "models", name)
                    for name in os.listdir(os.path.join(root, "tb", "models")) if name.endswith(".sv"))
    sources += models + [os.path.join(root, "tb", "falcon_foe_tb.sv")]
    return folder, sources


def build_bench(folder, sources, jobs):
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--top-module", "falcon_foe_tb",
               "-Mdir", os.path.join(folder, "obj"), "-j", str(jobs)] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(folder, "build.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    return result.returncode == 0


def run_bench(root, folder, lanes, timeout):
    binary = os.path.join(folder, "obj", "Vfalcon_foe_tb")
    command = [binary, "+test=workload", "+lanes=%d" % lanes, "+period_ns=" + PERIOD_NS]
    result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=timeout)
    with open(os.path.join(folder, "run.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    cycles = None
    for line in lines:
        match = re.match(r"FIGURE acq_cycles (\d+)$", line)
        if match:
            cycles = int(match.group(1))
    passed = result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in lines
    errors = [line for line in lines if line.startswith("ERROR")]
    return passed, cycles, errors


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description="Run the workload at every lane count against the model's cases.")
    parser.add_argument("--root", default=os.path.dirname(here))
    parser.add_argument("--build", default=None)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()
    root = os.path.abspath(arguments.root)
    build = os.path.abspath(arguments.build or os.path.join(root, "build", "lane_sweep"))

    failures = 0
    rows = []
    for lanes in LANE_COUNTS:
        try:
            folder, sources = prepare(root, build, lanes)
        except (OSError, RuntimeError) as error:
            rows.append((lanes, "-", "setup error: %s" % error))
            failures += 1
            continue
        if not build_bench(folder, sources, arguments.jobs):
            rows.append((lanes, "-", "build error, see %s" % os.path.join(folder, "build.log")))
            failures += 1
            continue
        try:
            passed, cycles, errors = run_bench(root, folder, lanes, arguments.timeout)
        except subprocess.TimeoutExpired:
            passed, cycles, errors = False, None, ["time-out"]
        if passed and cycles is not None:
            rows.append((lanes, str(cycles), "pass"))
        else:
            failures += 1
            reason = errors[0] if errors else "no BENCH PASS or no acq_cycles figure"
            rows.append((lanes, str(cycles) if cycles is not None else "-", "FAIL: %s" % reason))

    print("%-6s %-11s %-11s %s" % ("lanes", "acq cycles", "estimate", "result"))
    for lanes, cycles, verdict in rows:
        print("%-6d %-11s %-11d %s" % (lanes, cycles, foe_model.estimated_acquisition_cycles(lanes), verdict))
    print("LANE SWEEP %s" % ("PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
