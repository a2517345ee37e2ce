#!/usr/bin/env python3
# ==============================================================================
# gated_flops.py
# Share of flops clocked through a clock gate
# ==============================================================================

import argparse
import re
from collections import Counter

import figures
import netlist


def is_buffer(master):
    inputs = master.signal_pins("INPUT")
    outputs = master.signal_pins("OUTPUT")
    return len(inputs) == 1 and len(outputs) == 1


# Walks back from a clock pin through buffers and inverters.
def clock_source(net, driver, masters, gate):
    seen = set()
    while net not in seen:
        seen.add(net)
        if net.startswith("1'b"):
            return "constant"
        source = driver.get(net)
        if source is None:
            return "undriven"
        instance, pin = source
        if instance == "port":
            return f"port {pin}"
        if instance == "assign":
            net = pin
            continue
        master = masters[instance.cell]
        if re.search(gate, instance.cell):
            return "gate"
        if not is_buffer(master):
            return f"logic {instance.cell}"
        net = instance.pins.get(master.signal_pins("INPUT")[0], "")
    return "loop"


def check(report, options):
    masters = netlist.read_lef(options.lef)
    design = netlist.read_verilog(options.netlist)
    report.note(f"SOURCE {options.netlist}")
    driver = netlist.drivers(design, masters)

    sources = Counter()
    ungated = Counter()
    for instance in design.instances:
        if not re.search(options.flop, instance.cell):
            continue
        clock = instance.pins.get(options.clock_pin)
        if clock is None:
            raise netlist.NetlistError(f"flop {instance.name} has no {options.clock_pin} connection")
        source = clock_source(clock, driver, masters, options.gate)
        sources[source] += 1
        if source != "gate":
            ungated[instance.name.split(".")[0]] += 1

    flops = sum(sources.values())
    if flops == 0:
        raise netlist.NetlistError("no flops match " + options.flop)
    for source, count in sorted(sources.items()):
        report.note(f"CLOCKED_FROM {source.replace(' ', '_')} {count}")
    for unit, count in sorted(ungated.items()):
        report.note(f"UNGATED {unit} {count}")
    report.note(f"FLOPS {flops}")
    report.figure("gated_flops_pct", 100.0 * sources["gate"] / flops, low=options.limit, unit="%")
    for source in ("constant", "undriven", "loop"):
        if sources[source]:
            report.miss(f"{sources[source]} flops have a {source} clock")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final gate-level netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flop", default=r"^(DFF|SDF)", help="pattern of flop cell names")
    parser.add_argument("--gate", default=r"^ICG", help="pattern of clock gate cell names")
    parser.add_argument("--clock-pin", default="CLK")
    parser.add_argument("--limit", type=float, default=92.0, help="lowest share in percent")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    figures.run(options.out, lambda report: check(report, options))


if __name__ == "__main__":
    main()
