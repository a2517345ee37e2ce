#!/usr/bin/env python3
# ==============================================================================
# xprop.py
# Unknown control outputs after reset, in four states
# ==============================================================================

import argparse
import re

import figures
import simulation


def check(report, options):
    report.note(f"SOURCE {options.netlist}")
    sources = options.cells + options.models + [options.netlist, options.bench]
    status, text = simulation.simulate(options.simulate, options.log, ["xprop_tb"], sources,
                                       simulation.period_plusargs(options.period_ns),
                                       gates=options.gates, threads=options.threads)
    if status != 0:
        report.miss(f"the simulation ended with status {status}, see {options.log}")
    counts = re.search(r"^XPROP samples (\d+) unknown (\d+)$", text, re.MULTILINE)
    if not counts or "XPROP DONE" not in text:
        raise simulation.SimulationError(f"the run did not finish, see {options.log}")
    simulation.check_period(text, options.period_ns, options.log)
    for line in text.splitlines():
        if line.startswith("XPROP unknown"):
            report.note(line.replace("XPROP unknown", "UNKNOWN", 1))
    samples, unknown = int(counts.group(1)), int(counts.group(2))
    report.note(f"SAMPLES {samples}")
    if samples == 0:
        report.miss("no cycle was sampled after reset")
    report.figure("xprop_unknown_samples", unknown, high=0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True, help="simulator wrapper command")
    parser.add_argument("--netlist", required=True, help="final netlist, or the RTL top with --rtl")
    parser.add_argument("--rtl", dest="gates", action="store_false")
    parser.add_argument("--cells", nargs="*", default=[], help="cell models, or the RTL files")
    parser.add_argument("--models", nargs="*", default=[], help="SRAM models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--period-ns", type=float, help="core clock period of the run, if not the bench's own")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--log", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    figures.run(options.out, lambda report: check(report, options))


if __name__ == "__main__":
    main()
