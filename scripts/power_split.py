#!/usr/bin/env python3
# ==============================================================================
# power_split.py
# Power of each window by unit and by group
# ==============================================================================
#
# The power check (power_ratios.py --instances DIR) writes two per-instance
# reports a window, as the check counts it and with the extracted wire, and
# the capacitance of every net. This script reads them with the final
# netlist and sums the power of each unit and of each group.
# A cell that synthesis named after a unit belongs to it; a clock cell
# belongs to the unit of every sink it clocks, or is shared; any other logic
# cell belongs to the unit whose named cells its outputs reach, by majority.

import argparse
import collections
import fnmatch
import os
import re
import sys

import netlist

UNITS = {"u_capture": "Capture", "u_broadcast": "Broadcast", "u_metric": "Metric", "u_refine": "Refinement",
         "u_sequencer": "Sequencer", "u_registers": "Registers", "u_core_reset": "Resets",
         "u_axi_reset": "Resets"}
# Parts of the first table, whose clock buffers and gates form one part
PARTS = ["SRAMs", "Clock buffers and gates", "Lanes", "Capture", "Broadcast", "Metric",
         "Refinement", "Sequencer", "Registers", "Resets", "Other"]
UNIT_ROWS = ["Lanes", "Capture", "Broadcast", "Metric", "Refinement", "Sequencer", "Registers", "Resets",
             "Other", "Shared clock", "SRAMs"]
SHARED = "Shared clock"
WIRE = "Clock wire"
GATE_GROUPS = {"root": "Clock gates, root", "unit": "Clock gates, units", "synthesis": "Clock gates, synthesis"}
PHYSICAL = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
SESSION_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
# A ratio above its limit still gives a split.
RATIO_MISS = re.compile(r"^MISS (idle|tracking)_ratio_pct \S+ is above the specification's")
TOLERANCE = 0.001
SCALE_TOLERANCE = 0.01


class SplitError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

def named_unit(name):
    head = name.split(".")[0]
    if head.startswith("g_lane["):
        return "Lanes"
    if "." in name and head in UNITS:
        return UNITS[head]
    if re.fullmatch(r"u_\w+_gate", head) or name.startswith(("clkbuf", "clkload", "clockgate")):
        return "Clock buffers and gates"
    return None


# Lanes are kept apart here and joined into one row later.
def lane_or_unit(name):
    head = name.split(".")[0]
    lane = re.fullmatch(r"g_lane\[(\d+)\]", head)
    if lane:
        return f"Lane {lane.group(1)}"
    if "." in name and head in UNITS:
        return UNITS[head]
    return None


def row_of(unit):
    return "Lanes" if unit.startswith("Lane ") else unit


def attribute(design, masters, loads, named):
    """Unit of every instance: its named unit, else that of the named cells it reaches."""
    outputs = {}
    for instance in design.instances:
        outputs[instance.name] = [net for pin, net in instance.pins.items()
                                  if netlist.pin_direction(masters, instance.cell, pin) == "OUTPUT"]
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
            if named[current] is not None and current != name:
                reach[current] = collections.Counter({named[current]: 1.0})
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
        unit = named[instance.name]
        if unit is None:
            shares = reached(instance.name)
            unit = shares.most_common(1)[0][0] if shares else "Other"
        result[instance.name] = unit
    return result


# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

def is_buffer(master):
    return len(master.signal_pins("INPUT")) == 1 and len(master.signal_pins("OUTPUT")) == 1


def clock_network(design, masters, loads, options):
    """Role of every cell that a clock port reaches through buffers and gates."""
    roles = {}
    stack = []
    for port in options.clock_ports:
        if port not in design.ports:
            raise SplitError(f"the netlist has no clock port {port}")
        stack.append((port, port, ()))
    matched = set()
    while stack:
        net, port, gates = stack.pop()
        for instance, pin in loads.get(net, []):
            master = masters[instance.cell]
            if instance.name in roles:
                raise SplitError(f"{instance.name} is reached twice from the clock ports")
            if re.search(options.gate, instance.cell) and pin == options.clock_pin:
                root = [pattern for pattern in options.root_gates if fnmatch.fnmatchcase(plain(instance.name), pattern)]
                matched.update(root)
                if root:
                    kind = "root"
                elif plain(instance.name).split(".")[-1] == options.gate_instance:
                    kind = "unit"
                else:
                    kind = "synthesis"
                output = instance.pins.get(options.gate_output)
                if output is None:
                    raise SplitError(f"clock gate {instance.name} has no {options.gate_output} connection")
                roles[instance.name] = ("gate", kind, port, gates, output)
                stack.append((output, port, gates + (kind,)))
            elif re.search(options.flop, instance.cell) and pin == options.clock_pin:
                roles[instance.name] = ("flop", None, port, gates, None)
            elif master.kind.startswith("BLOCK") and pin == options.macro_clock_pin:
                roles[instance.name] = ("macro", None, port, gates, None)
            elif is_buffer(master) and not re.search(options.flop, instance.cell):
                output = instance.pins[master.signal_pins("OUTPUT")[0]]
                roles[instance.name] = ("buffer", None, port, gates, output)
                stack.append((output, port, gates))
            else:
                raise SplitError(f"clock net {net} from {port} reaches pin {pin} of {instance.name} ({instance.cell})")
    for pattern in options.root_gates:
        if pattern not in matched:
            raise SplitError(f"root gate pattern {pattern} matches no clock gate")
    for instance in design.instances:
        if instance.name not in roles and options.clock_pin in masters[instance.cell].pins:
            raise SplitError(f"{instance.name} ({instance.cell}) has a clock pin that no clock port reaches")
    return roles


def group_of(role):
    kind, gate, port, gates, _ = role
    if kind == "gate":
        return GATE_GROUPS[gate]
    if kind == "flop":
        return "Flops, gated" if gates else "Flops, free-running"
    if kind == "macro":
        return "SRAMs"
    if not gates:
        return f"Clock trunk, {port}"
    return "Clock tree behind root gates" if "root" in gates else "Clock tree behind other gates"


# Flops of no unit, the spares, do not count: the spare placement puts them on
# the nearest clock, whatever unit it serves.
def sink_units(roles, loads, flop_units):
    """Lanes and units of the flops and SRAMs that each clock cell clocks."""
    found = {}

    def visit(name):
        if name in found:
            return found[name]
        kind, _, _, _, output = roles[name]
        if kind in ("flop", "macro"):
            found[name] = {flop_units[name]} - {None}
            return found[name]
        units = set()
        for load, _ in loads.get(output, []):
            if load.name in roles:
                units |= visit(load.name)
        found[name] = units
        return units

    sys.setrecursionlimit(10000)
    for name in roles:
        visit(name)
    return found


# ------------------------------------------------------------------------------
# Reports of the power session
# ------------------------------------------------------------------------------

HEADER = [re.compile(r"^\s*Internal\s+Switching\s+Leakage\s+Total\s*$"),
          re.compile(r"^\s*Power\s+Power\s+Power\s+Power \(Watts\)\s*$"),
          re.compile(r"^-+$")]


def read_instances(path):
    rows = {}
    with open(path) as file:
        lines = file.read().splitlines()
    for number, line in enumerate(lines, 1):
        if number <= len(HEADER):
            if not HEADER[number - 1].match(line):
                raise SplitError(f"{path}:{number}: not the report's header: {line!r}")
            continue
        if not line.strip():
            continue
        words = line.split()
        try:
            if len(words) != 5:
                raise ValueError
            values = [float(word) for word in words[:4]]
        except ValueError:
            raise SplitError(f"{path}:{number}: cannot read {line!r}") from None
        name = plain(words[4])
        if name in rows:
            raise SplitError(f"{path}:{number}: {name} is listed twice")
        if abs(sum(values[:3]) - values[3]) > 1e-5 * abs(values[3]) + 1e-12:
            raise SplitError(f"{path}:{number}: the parts of {name} do not add up to its total")
        rows[name] = values
    if not rows:
        raise SplitError(f"{path} holds no instance rows")
    return rows


def read_net_caps(path):
    caps = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            try:
                if len(words) != 3:
                    raise ValueError
                caps[plain(words[0])] = (float(words[1]), float(words[2]))
            except ValueError:
                raise SplitError(f"{path}:{number}: cannot read {line.rstrip()!r}") from None
    if not caps:
        raise SplitError(f"{path} holds no nets")
    return caps


WIRE_MARK = "Power with the extracted wire capacitance"


def read_session(path):
    """Groups of the session's report as the power check counts it, and with the wire."""
    with open(path) as file:
        text = file.read()
    if text.count(WIRE_MARK) != 1:
        raise SplitError(f"{path} has no report with the extracted wire")
    reports = []
    for part in text.split(WIRE_MARK):
        watts = {}
        for group in SESSION_GROUPS:
            row = re.findall(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", part, re.MULTILINE)
            if len(row) != 1:
                raise SplitError(f"{path} has {len(row)} {group} rows where one is expected")
            watts[group] = [float(value) for value in row[0]]
        reports.append(watts)
    return reports


def read_ratios(path, windows):
    with open(path) as file:
        lines = file.read().splitlines()
    if not any(line.startswith("RESULT ") for line in lines):
        raise SplitError(f"{path} has no result")
    for line in lines:
        if line.startswith("MISS ") and not RATIO_MISS.match(line):
            raise SplitError(f"the power check missed: {line[5:]}")
    spans = [line for line in lines if line.startswith("WINDOW ")]
    for window in windows:
        if not any(line.split()[1] == window for line in spans):
            raise SplitError(f"{path} gives no window {window}")
    return spans + [line for line in lines if line.startswith("FIGURE ")]


def physical_cells(path, masters):
    """Fill and tap cells of the layout, which the netlist leaves out."""
    cells = set()
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                master = masters.get(words[2])
                if master is None:
                    raise SplitError(f"{path}: {words[1]} is a {words[2]}, which is in no LEF")
                if master.kind.startswith(PHYSICAL):
                    cells.add(plain(words[1]))
    if not inside:
        raise SplitError(f"{path} has no COMPONENTS section")
    return cells


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def table(title, head, rows, columns, width=12, digits=3, label=0):
    lines = [title, ""]
    label = max(label, len(head) + 2, *(len(row) + 2 for row, _ in rows))
    lines.append(f"{head:<{label}}" + "".join(f"{column:>{width}}" for column in columns))
    lines.append("-" * (label + width * len(columns)))
    for row, values in rows:
        lines.append(f"{row:<{label}}" + "".join(
            f"{value:>{width}.{digits}f}" if isinstance(value, float) else f"{value:>{width}}" for value in values))
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--layout", required=True, help="final DEF, for the fill and tap cells")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--folder", required=True, help="work folder of power_ratios.py --instances")
    parser.add_argument("--windows", nargs="+", required=True)
    parser.add_argument("--ratios", required=True, help="result file of power_ratios.py")
    parser.add_argument("--root-gates", nargs="+", required=True, help="instance patterns of the root clock gates")
    parser.add_argument("--clock-ports", nargs="+", default=["core_clk", "axi_aclk"])
    parser.add_argument("--flop", default=r"^(DFF|SDF)", help="pattern of flop cell names")
    parser.add_argument("--gate", default=r"^ICG", help="pattern of clock gate cell names")
    parser.add_argument("--clock-pin", default="CLK")
    parser.add_argument("--gate-output", default="GCLK")
    parser.add_argument("--gate-instance", default="u_cell", help="cell name inside the RTL clock gate wrapper")
    parser.add_argument("--macro-clock-pin", default="clk")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage of the power session")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    if os.path.exists(options.out):
        os.remove(options.out)
    try:
        lines = split(options)
    except (netlist.NetlistError, SplitError, OSError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 1
    text = "\n".join(lines) + "\n"
    with open(options.out, "w") as file:
        file.write(text)
    print(text, end="")
    return 0 if lines[-1] == "RESULT pass" else 1


def split(options):
    masters = netlist.read_lef(options.lef)
    design = netlist.read_verilog(options.netlist)
    loads = netlist.loads(design, masters)
    instances = {plain(instance.name): instance for instance in design.instances}
    if len(instances) != len(design.instances):
        raise SplitError("two instances of the netlist have the same name without escapes")

    # Roles, groups and units
    roles = clock_network(design, masters, loads, options)
    groups = {}
    for instance in design.instances:
        if instance.name in roles:
            groups[instance.name] = group_of(roles[instance.name])
        elif masters[instance.cell].kind.startswith("BLOCK"):
            groups[instance.name] = "SRAMs"
        else:
            groups[instance.name] = "Combinational"
    named = {instance.name: lane_or_unit(instance.name) for instance in design.instances}
    sinks = sink_units(roles, loads, {name: named[name] for name, role in roles.items()
                                      if role[0] in ("flop", "macro")})
    for name, role in roles.items():
        if role[0] in ("buffer", "gate"):
            units = sinks[name]
            if len(units) == 1:
                named[name] = next(iter(units))
            elif units and len({row_of(unit) for unit in units}) == 1:
                named[name] = row_of(next(iter(units)))
            else:
                named[name] = SHARED
    units = attribute(design, masters, loads, named)
    parts = attribute(design, masters, loads, {instance.name: named_unit(instance.name)
                                                for instance in design.instances})
    for instance in design.instances:
        if groups[instance.name] == "SRAMs":
            units[instance.name] = parts[instance.name] = "SRAMs"
    physical = physical_cells(options.layout, masters)

    trunks = [f"Clock trunk, {port}" for port in options.clock_ports]
    group_rows = (["Flops, gated", "Flops, free-running", "Combinational"] + trunks +
                  ["Clock tree behind root gates", "Clock tree behind other gates"] + list(GATE_GROUPS.values()) +
                  [WIRE, "SRAMs"])
    short = dict(zip(group_rows, ["FlopGate", "FlopFree", "Comb"] + [f"Trunk{index}" for index in range(len(trunks))] +
                     ["TreeRoot", "TreeOther", "GateRoot", "GateUnit", "GateSynth", "Wire", "SRAMs"]))
    counts = collections.Counter(groups.values())

    # Power of each window by unit and group: internal, switching, leakage, total
    windows = options.windows
    spans = read_ratios(options.ratios, windows)
    sessions = {}
    cells = collections.defaultdict(lambda: [0.0] * 4)
    pins_only = collections.defaultdict(lambda: [0.0] * 4)
    parts_power = collections.defaultdict(float)
    trunk_rates = collections.defaultdict(lambda: [0.0, 0.0])
    scaling = collections.defaultdict(lambda: [0.0, 0.0])

    def add(table, key, values):
        entry = table[key]
        for index, value in enumerate(values):
            entry[index] += value

    def report_rows(window, path):
        report = read_instances(path)
        for name, values in report.items():
            instance = instances.get(name)
            if instance is None:
                if name not in physical:
                    raise SplitError(f"{path}: instance {name} is neither in the netlist nor a fill or tap cell")
                if values[3] != 0.0:
                    raise SplitError(f"{path}: fill or tap cell {name} draws {values[3]} W")
                continue
            yield instance.name, [1e3 * value for value in values]
        missing = [name for name in instances if name not in report]
        if missing:
            raise SplitError(f"{path}: {len(missing)} instances of the netlist have no power, such as {missing[0]}")

    for window in windows:
        sessions[window] = read_session(os.path.join(options.folder, f"{window}_power.log"))
        pin_switching = {}
        for name, values in report_rows(window, os.path.join(options.folder, f"{window}.instances")):
            add(pins_only, (window, units[name], groups[name]), values)
            pin_switching[name] = values[1]

        # Clock nets: the wire's share of the driver's switching
        caps = read_net_caps(os.path.join(options.folder, f"{window}.nets"))
        for name, values in report_rows(window, os.path.join(options.folder, f"{window}_wire.instances")):
            internal, switching, leakage, total = values
            unit, group = units[name], groups[name]
            parts_power[window, parts[name]] += total
            wire = 0.0
            role = roles.get(name)
            if role and role[0] in ("buffer", "gate"):
                output = plain(role[4])
                if output not in caps:
                    raise SplitError(f"{window}: no capacitance of clock net {output}")
                pin_cap, wire_cap = caps[output]
                if pin_cap + wire_cap <= 0.0:
                    raise SplitError(f"{window}: clock net {output} has no capacitance")
                if pin_cap <= 0.0:
                    raise SplitError(f"{window}: clock net {output} has no pin capacitance")
                wire = switching * wire_cap / (pin_cap + wire_cap)
                scaling[window][0] += switching
                scaling[window][1] += pin_switching[name] * (pin_cap + wire_cap) / pin_cap
                if group in trunks:
                    trunk_rates[window, group][0] += switching
                    trunk_rates[window, group][1] += pin_cap + wire_cap
            add(cells, (window, unit, group), (internal, switching - wire, leakage, total - wire))
            add(cells, (window, unit, WIRE), (0.0, wire, 0.0, wire))

    def power(window, group=None, unit=None, column=3, rows=row_of, source=cells):
        return sum(values[column] for (name, part, kind), values in source.items()
                   if name == window and (group is None or kind == group) and (unit is None or rows(part) == unit))

    lines = [f"Power split of {options.netlist}, typical corner, in mW", ""] + spans + [""]
    lines += ["Every table but the second counts the extracted wire. The power check itself counts the pins'",
              "capacitance only, and table 2 repeats its figures.", ""]

    # By unit, as in the first split
    rows = [(part, [parts_power[window, part] for window in windows]) for part in PARTS]
    rows.append(("Total", [sum(parts_power[window, part] for part in PARTS) for window in windows]))
    lines += table("1. By unit, with clock buffers and synthesis gates as one part", "Part (mW)", rows, windows,
                   14, label=26)

    # By group, with the wire and as the power check counts it
    def ratios(source):
        acquisition = power("acquisition", source=source)
        idle_cells = power("idle", source=source) - power("idle", "SRAMs", source=source)
        return [("Tracking / acquisition %", [100.0 * power("tracking", source=source) / acquisition]),
                ("Idle cells / acquisition %", [100.0 * idle_cells / acquisition])]

    for number, (source, title) in enumerate(
            ((cells, "By group. A clock row holds its cells' internal power, leakage and switching into the "
                     "pins they drive;\n   the clock wire row holds the wire's share of that switching."),
             (pins_only, "By group as the power check counts it, with the pins' capacitance only")), 2):
        rows = [(group, [power(window, group, source=source) for window in windows] +
                 [counts[group] if group != WIRE else ""]) for group in group_rows]
        rows.append(("Total", [power(window, source=source) for window in windows] + [sum(counts.values())]))
        rows.append(("Leakage, in the rows above",
                     [power(window, column=2, source=source) for window in windows] + [""]))
        if {"acquisition", "tracking", "idle"} <= set(windows):
            rows += [(label, values + [""] * len(windows)) for label, values in ratios(source)]
        lines += table(f"{number}. {title}", "Group (mW)", rows, windows + ["Cells"])

    # Each window by group, with its parts
    number = 4
    for window in windows:
        total = power(window)
        rows = []
        for group in group_rows + ["Total"]:
            selected = None if group == "Total" else group
            values = [power(window, selected, column=column) for column in range(4)]
            rows.append((group, values + [100.0 * values[3] / total]))
        lines += table(f"{number}. {window.capitalize()} window by group", "Group (mW)", rows,
                       ["Internal", "Switching", "Leakage", "Total", "Share %"])
        number += 1

    # Units by group in each window
    legend = ", ".join(f"{short[group]} ({group.lower()})" for group in group_rows)
    for window in windows:
        rows = []
        for unit in UNIT_ROWS + ["Total"]:
            selected = None if unit == "Total" else unit
            values = [power(window, group, selected) for group in group_rows]
            rows.append((unit, values + [sum(values)]))
        lines += table(f"{number}. {window.capitalize()} window by unit and group (mW)", "Unit", rows,
                       [short[group] for group in group_rows] + ["Total"], width=10)
        number += 1
    lines += [f"Columns: {legend}.", ""]

    # Lanes one by one
    lanes = sorted({unit for (_, unit, _) in cells if unit.startswith("Lane ")}, key=lambda unit: int(unit[5:]))
    rows = [(lane, [power(window, unit=lane, rows=str) for window in windows]) for lane in lanes]
    rows.append(("Lanes, shared clock", [power(window, unit="Lanes", rows=str) for window in windows]))
    rows.append(("Lanes", [power(window, unit="Lanes") for window in windows]))
    rows.append(("Share of all cells %", [100.0 * power(window, unit="Lanes") /
                                          (power(window) - power(window, "SRAMs")) for window in windows]))
    lines += table(f"{number}. Lanes one by one (mW)", "Lane", rows, windows)
    number += 1

    # Checks against the session
    rows = []
    worst = 0.0
    worst_scale = 0.0
    for window in windows:
        checked, wired = sessions[window]
        for source, session in ((pins_only, checked), (cells, wired)):
            total = 1e3 * session["Total"][3]
            worst = max(worst, abs(power(window, source=source) - total) / total)
        total = 1e3 * wired["Total"][3]
        clock = sum(power(window, group) for group in group_rows if group.startswith("Clock"))
        flops = power(window, "Flops, gated") + power(window, "Flops, free-running")
        rows.append((window, [power(window, source=pins_only), 1e3 * checked["Total"][3],
                              power(window), total, 100.0 * (power(window) - total) / total,
                              flops, 1e3 * wired["Sequential"][3], clock, 1e3 * wired["Clock"][3],
                              power(window, "Combinational"), 1e3 * wired["Combinational"][3]]))
    lines += table(f"{number}. Parts against the power session's totals and groups (mW)", "Window", rows,
                   ["Pins", "Pins (S)", "Wire", "Wire (S)", "Diff %", "Flops", "Seq (S)", "Clock", "Clock (S)",
                    "Comb", "Comb (S)"], width=10)
    lines += ["(S) is the session's own figure, Pins as the power check counts it and Wire with the",
              "extracted wire. With the same activity, the clock cells' switching with the wire must be",
              "that of the pins alone scaled by (pin + wire) / pin capacitance of their nets, and the",
              f"trunk's switching over C V^2 at {options.supply} V must give its clock frequency:", ""]
    for window in windows:
        switching, expected = scaling[window]
        worst_scale = max(worst_scale, abs(switching / expected - 1.0)) if expected else 1.0
        rates = []
        for group in trunks:
            trunk, capacitance = trunk_rates[window, group]
            rates.append(f"{group[13:]} {1e-12 * trunk / (capacitance * options.supply ** 2):.4f} GHz")
        lines.append(f"{window:<14}clock switching {switching:.3f} mW against {expected:.3f} mW scaled, "
                     + ", ".join(rates))
    lines.append("")
    misses = []
    if worst > TOLERANCE:
        misses.append(f"MISS the parts differ from the session's total by {100 * worst:.3f}%, "
                      f"more than {100 * TOLERANCE:.1f}%")
    if worst_scale > SCALE_TOLERANCE:
        misses.append(f"MISS the clock switching with the wire differs from the scaled pin switching by "
                      f"{100 * worst_scale:.2f}%, more than {100 * SCALE_TOLERANCE:.0f}%")
    lines.append(f"CHECK the parts equal the session's totals within {100 * worst:.4f}%")
    lines.append(f"CHECK the clock switching with the wire equals the scaled pin switching within "
                 f"{100 * worst_scale:.2f}%")
    lines += misses
    lines.append("RESULT fail" if misses else "RESULT pass")
    return lines


if __name__ == "__main__":
    sys.exit(main())
