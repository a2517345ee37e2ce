#!/usr/bin/env python3
# ==============================================================================
# power_split.py
# Splits the per-instance power of each window of the power check by unit
# ==============================================================================
#
# The power check (power_ratios.py --instances DIR) writes one per-instance
# report a window. This script reads them with the final netlist and sums the
# power of each unit. A cell that synthesis named after a unit belongs to it;
# any other logic cell belongs to the unit whose named registers its outputs
# reach, by majority; clock buffers and the clock gates that synthesis added
# form a group of their own, as do the SRAM macros.

import argparse
import collections
import re
import sys

import netlist

GROUPS = ["SRAMs", "Clock buffers and gates", "Lanes", "Capture", "Broadcast", "Metric",
          "Refinement", "Sequencer", "Registers", "Resets", "Other"]
UNITS = {"u_capture": "Capture", "u_broadcast": "Broadcast", "u_metric": "Metric", "u_refine": "Refinement",
         "u_sequencer": "Sequencer", "u_registers": "Registers", "u_core_reset": "Resets",
         "u_axi_reset": "Resets"}
ROW = re.compile(r"^\s*([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+(\S+)\s*$")


class SplitError(Exception):
    pass


def named_unit(name):
    head = name.split(".")[0]
    if head.startswith("g_lane["):
        return "Lanes"
    if "." in name and head in UNITS:
        return UNITS[head]
    if re.fullmatch(r"u_\w+_gate", head) or name.startswith(("clkbuf", "clkload", "clockgate")):
        return "Clock buffers and gates"
    return None


def attribute(design, masters):
    """Unit of every instance: by name, else by the named registers it reaches."""
    loads = netlist.loads(design, masters)
    outputs = {}
    for instance in design.instances:
        outputs[instance.name] = [net for pin, net in instance.pins.items()
                                  if netlist.pin_direction(masters, instance.cell, pin) == "OUTPUT"]
    units = {instance.name: named_unit(instance.name) for instance in design.instances}
    reach = {}

    def reached(name):
        # Iterative depth-first walk to the first named cells, shares summed
        if name in reach:
            return reach[name]
        stack = [(name, False)]
        while stack:
            current, done = stack.pop()
            if current in reach and not done:
                continue
            if units[current] is not None and current != name:
                reach[current] = collections.Counter({units[current]: 1.0})
                continue
            nexts = [load.name for net in outputs[current] for load, _ in loads.get(net, [])]
            if not done:
                reach[current] = collections.Counter()
                stack.append((current, True))
                stack.extend((n, False) for n in nexts if n not in reach)
                continue
            total = collections.Counter()
            for n in nexts:
                total.update(reach.get(n, collections.Counter()))
            size = sum(total.values())
            reach[current] = collections.Counter({k: v / size for k, v in total.items()}) if size else total
        return reach[name]

    result = {}
    for instance in design.instances:
        unit = units[instance.name]
        if unit is None:
            shares = reached(instance.name)
            unit = shares.most_common(1)[0][0] if shares else "Other"
        result[instance.name] = unit
    return result


def read_report(path):
    rows = {}
    with open(path) as file:
        for line in file:
            match = ROW.match(line)
            if match:
                rows[match.group(5).replace("\\", "")] = [float(match.group(k)) for k in range(1, 5)]
    if not rows:
        raise SplitError(f"{path} holds no instance rows")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", action="append", required=True, help="NAME=PER_INSTANCE_REPORT")
    options = parser.parse_args()
    try:
        masters = netlist.read_lef(options.lef)
        design = netlist.read_verilog(options.netlist)
        units = {name.replace("\\", ""): unit for name, unit in attribute(design, masters).items()}
        masters_of = {instance.name.replace("\\", ""): instance.cell for instance in design.instances}
        tables = {}
        for text in options.report:
            window, _, path = text.partition("=")
            if not path:
                raise SplitError(f"cannot read report {text!r}")
            table = collections.defaultdict(float)
            for name, (_, _, _, total) in read_report(path).items():
                cell = masters_of.get(name)
                if cell is None:
                    if re.match(r"(FILLER|TAPCELL|DECAP)", name) or name.startswith(("FILLER", "TAP", "PHY")):
                        continue
                    raise SplitError(f"{path}: instance {name} is not in the netlist")
                group = "SRAMs" if cell.startswith("fakeram") else units[name]
                table[group] += 1e3 * total
            tables[window] = table
    except (netlist.NetlistError, SplitError, OSError) as error:
        print(f"ERROR {error}")
        return 1
    windows = list(tables)
    print(f"{'Part (mW)':26s}" + "".join(f"{w:>14s}" for w in windows))
    for group in GROUPS + ["Total"]:
        values = [sum(tables[w].values()) if group == "Total" else tables[w].get(group, 0.0) for w in windows]
        print(f"{group:26s}" + "".join(f"{v:14.3f}" for v in values))
    return 0


if __name__ == "__main__":
    sys.exit(main())
