#!/usr/bin/env python3
# ==============================================================================
# check_spares.py
# Spare cell groups of the final layout
# ==============================================================================

import argparse
import fnmatch
import os
import re
from collections import defaultdict

import figures
import netlist

SETTINGS = ("SPARE_COLUMNS", "SPARE_ROWS", "SPARE_REACH", "SPARE_GROUPS", "SPARE_CELLS",
            "SPARE_TIE_CELL", "SPARE_CLOCK", "SPARE_TREE_BUFFERS", "SPARE_ROOT_GATES", "MACRO_PLACE_HALO",
            "BANK_A_MACROS", "BANK_B_MACROS", "CAPTURE_WIDTH")
LEFT_OUT = ("CORE SPACER", "CORE WELLTAP", "CORE ENDCAP", "BLOCK", "PAD", "COVER", "RING")
NAME = re.compile(r"spare_(\d+)_(\d+)_(?:(tie)|([a-z0-9]+)_(\d+))$")
TIE_NET = re.compile(r"spare_(\d+)_(\d+)_low$")
COMPONENT = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE \w+)?"
                       r"(?: \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) ([NSEW]|F[NSEW]))?"
                       r"(?: \+ WEIGHT \d+)? ;$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
RECT = re.compile(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def settings():
    missing = [name for name in SETTINGS if not os.environ.get(name, "").strip()]
    if missing:
        raise netlist.NetlistError("settings not in the environment: " + " ".join(missing))
    values = {name: os.environ[name].split() for name in SETTINGS}
    mix = {}
    for entry in values["SPARE_CELLS"]:
        kind, master, count = entry.split(":")
        mix[kind] = (master, int(count))
    values["mix"] = mix
    return values


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

# cell sizes and the row height, which the shared LEF reader leaves out
def read_sizes(paths):
    sizes = {}
    site_height = None
    for path in paths:
        macro = None
        site = False
        with netlist.open_text(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SITE" and len(words) == 2:
                    site = True
                elif words[0] == "SIZE" and words[2] == "BY":
                    width, height = float(words[1]), float(words[3])
                    if macro:
                        sizes[macro] = (width, height)
                    elif site:
                        site_height = height if site_height is None else min(site_height, height)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == macro:
                        macro = None
                    else:
                        site = False
    if site_height is None:
        raise netlist.NetlistError("no SITE size in the LEFs")
    return sizes, site_height


def statements(lines, first):
    text = first
    while not text.endswith(";"):
        text += " " + next(lines).strip()
    return text


# Every line is read, and a line outside the known forms stops the check.
def read_def(path):
    design = {"components": {}, "nets": {}, "blockages": [], "rows": []}
    skipped = {"VIAS", "NONDEFAULTRULES", "PINS", "SPECIALNETS", "PROPERTYDEFINITIONS", "REGIONS",
               "GROUPS", "FILLS", "STYLES"}
    headers = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "TRACKS", "GCELLGRID", "#")
    with netlist.open_text(path) as file:
        lines = iter(file)
        for line in lines:
            text = line.strip()
            words = text.split()
            if not words:
                continue
            if words[0] in headers or text.startswith("#"):
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(value) for value in re.findall(r"-?\d+", text)]
            elif words[0] == "ROW":
                origin_x, origin_y = int(words[3]), int(words[4])
                count, step = int(words[7]), int(words[11])
                design["rows"].append((origin_x, origin_y, origin_x + count * step))
            elif words[0] in skipped:
                for inner in lines:
                    if inner.split()[:2] == ["END", words[0]]:
                        break
            elif words[0] == "COMPONENTS":
                declared = int(words[1])
                for inner in lines:
                    inner = inner.strip()
                    if inner == "END COMPONENTS":
                        break
                    statement = statements(lines, inner)
                    match = COMPONENT.match(statement)
                    if not match:
                        raise netlist.NetlistError(f"unparsed component: {statement[:120]}")
                    name, master, status, x, y, orient = match.groups()
                    place = (int(x), int(y), orient) if status else None
                    design["components"][name] = (master, place)
                if declared != len(design["components"]):
                    raise netlist.NetlistError(
                        f"{declared} components declared, {len(design['components'])} listed")
            elif words[0] == "BLOCKAGES":
                for inner in lines:
                    inner = inner.strip()
                    if inner == "END BLOCKAGES":
                        break
                    statement = statements(lines, inner)
                    rectangles = RECT.findall(statement)
                    if not statement.startswith(("- PLACEMENT", "- LAYER")) or not rectangles:
                        raise netlist.NetlistError(f"unparsed blockage: {statement[:120]}")
                    if statement.startswith("- PLACEMENT"):
                        design["blockages"] += [tuple(map(int, box)) for box in rectangles]
            elif words[0] == "NETS":
                declared = int(words[1])
                for inner in lines:
                    inner = inner.strip()
                    if inner == "END NETS":
                        break
                    if not inner.startswith("- "):
                        raise netlist.NetlistError(f"unparsed net line: {inner[:120]}")
                    head = inner
                    while " + " not in head and not head.endswith(";"):
                        head += " " + next(lines).strip()
                    rest = head
                    while not rest.endswith(";"):
                        rest = next(lines).strip()
                        if not re.match(r"(\+ [A-Z]+|NEW [A-Za-z0-9_]+ |;)", rest):
                            raise netlist.NetlistError(f"unparsed routing line: {rest[:120]}")
                    connections = head.split(" + ")[0].rstrip(" ;")
                    name = connections.split()[1]
                    pins = CONNECTION.findall(connections)
                    leftover = CONNECTION.sub("", connections).split()
                    if leftover != ["-", name]:
                        raise netlist.NetlistError(f"unparsed net: {connections[:120]}")
                    design["nets"][name] = pins
                if declared != len(design["nets"]):
                    raise netlist.NetlistError(f"{declared} nets declared, {len(design['nets'])} listed")
            elif words[:2] == ["END", "DESIGN"]:
                design["ended"] = True
            else:
                raise netlist.NetlistError(f"unparsed line: {text[:120]}")
    for part in ("dbu", "die", "ended"):
        if part not in design:
            raise netlist.NetlistError(f"{path} has no {part}")
    if not design["rows"] or not design["components"] or not design["nets"]:
        raise netlist.NetlistError(f"{path} lacks rows, components or nets")
    return design


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def box_of(design, sizes, name):
    master, place = design["components"][name]
    if place is None:
        return None
    x, y, orient = place
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    scale = design["dbu"]
    return (x / scale, y / scale, x / scale + width, y / scale + height)


def overlaps(first, second):
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]


def keepouts(design, masters, sizes, values):
    scale = design["dbu"]
    halo = float(values["MACRO_PLACE_HALO"][0])
    row_height = design["row_height"]
    core = (min(row[0] for row in design["rows"]) / scale, min(row[1] for row in design["rows"]) / scale,
            max(row[2] for row in design["rows"]) / scale,
            max(row[1] for row in design["rows"]) / scale + row_height)
    boxes = []
    bank_a, bank_b = [], []
    for name, (master, place) in design["components"].items():
        if masters[master].kind != "BLOCK":
            continue
        box = box_of(design, sizes, name)
        if box is None:
            raise netlist.NetlistError(f"macro {name} is not placed")
        boxes.append(("halo of " + name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in values["BANK_A_MACROS"]):
            bank_a.append(box)
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in values["BANK_B_MACROS"]):
            bank_b.append(box)
    if not bank_a or not bank_b:
        raise netlist.NetlistError("no bank SRAMs in the layout")
    for box in design["blockages"]:
        boxes.append(("pin keep-out", tuple(value / scale for value in box)))
    foot = min(box[1] for box in bank_a + bank_b)
    boxes.append(("port channel", (core[0], core[1], min(box[0] for box in bank_a), core[3])))
    boxes.append(("bank channel", (max(box[2] for box in bank_a), core[1],
                                   min(box[0] for box in bank_b), core[3])))
    boxes.append(("capture band beside the banks", (core[0], foot - halo,
                                                     core[0] + float(values["CAPTURE_WIDTH"][0]), core[3])))
    return core, boxes


def grid_points(core, boxes, values):
    columns, rows = int(values["SPARE_COLUMNS"][0]), int(values["SPARE_ROWS"][0])
    reach = float(values["SPARE_REACH"][0])
    pitch_x, pitch_y = (core[2] - core[0]) / columns, (core[3] - core[1]) / rows
    points = {}
    for column in range(columns):
        for row in range(rows):
            x, y = core[0] + (column + 0.5) * pitch_x, core[1] + (row + 0.5) * pitch_y
            if not any(overlaps((x - reach, y - reach, x + reach, y + reach), box) for _, box in boxes):
                points[(column, row)] = (x, y)
    return points, pitch_x, pitch_y


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def check(report, options):
    values = settings()
    masters = netlist.read_lef(options.lef)
    sizes, row_height = read_sizes(options.lef)
    design = read_def(options.design)
    design["row_height"] = row_height
    report.note(f"SOURCE {options.design}")
    for name, (master, _) in design["components"].items():
        if master not in masters or master not in sizes:
            raise netlist.NetlistError(f"{name}: cell {master} is in no LEF")

    core, boxes = keepouts(design, masters, sizes, values)
    points, pitch_x, pitch_y = grid_points(core, boxes, values)
    report.note(f"GRID {values['SPARE_COLUMNS'][0]} x {values['SPARE_ROWS'][0]}, "
                f"pitch {pitch_x:.3f} x {pitch_y:.3f} um, {len(points)} points kept")
    if len(points) != int(values["SPARE_GROUPS"][0]):
        report.miss(f"spare_groups the grid keeps {len(points)} points, "
                    f"SPARE_GROUPS expects {values['SPARE_GROUPS'][0]}")

    # names and groups
    mix = values["mix"]
    groups = defaultdict(dict)
    for name, (master, _) in design["components"].items():
        if not name.startswith("spare"):
            continue
        match = NAME.match(name)
        if not match:
            report.miss(f"spare_names {name} does not follow spare_<column>_<row>_<kind>_<n>")
            continue
        column, row, tie, kind, index = match.groups()
        kind = "tie" if tie else kind
        wanted = values["SPARE_TIE_CELL"][0] if tie else mix.get(kind, ("", 0))[0]
        if master != wanted:
            report.miss(f"spare_mix {name} is a {master}, the {kind} spare is a {wanted or 'kind not in the mix'}")
        if kind != "tie" and not 1 <= int(index) <= mix.get(kind, ("", 0))[1]:
            report.miss(f"spare_mix {name} is beyond the {kind} count of a group")
        groups[(int(column), int(row))][name] = kind

    for point in sorted(set(points) - set(groups)):
        report.miss(f"spare_groups no group at grid point {point[0]} {point[1]}")
    for point in sorted(set(groups) - set(points)):
        report.miss(f"spare_groups group spare_{point[0]}_{point[1]} stands on no kept grid point")

    expected = {"tie": 1}
    expected.update({kind: count for kind, (_, count) in mix.items()})
    for point, members in sorted(groups.items()):
        counts = defaultdict(int)
        for kind in members.values():
            counts[kind] += 1
        if dict(counts) != expected:
            found = " ".join(f"{kind}:{counts[kind]}" for kind in sorted(counts))
            report.miss(f"spare_mix group spare_{point[0]}_{point[1]} holds {found}")

    # places, within the placement reach where a level sets one
    reach = float(os.environ.get("SPARE_PLACE_REACH", "").strip() or values["SPARE_REACH"][0])
    for point, members in sorted(groups.items()):
        x, y = points.get(point, (None, None))
        for name in sorted(members):
            box = box_of(design, sizes, name)
            if box is None:
                report.miss(f"spare_place {name} is not placed")
                continue
            if x is not None and (box[0] < x - reach or box[2] > x + reach
                                  or box[1] < y - reach or box[3] > y + reach):
                report.miss(f"spare_place {name} lies beyond {reach} um of its grid point")
            for label, area in boxes:
                if overlaps(box, area):
                    report.miss(f"spare_place {name} lies in the {label}")

    # connections
    pin_nets = {}
    drivers = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pin_nets[(instance, pin)] = net
            if instance != "PIN":
                master = masters[design["components"][instance][0]]
                if master.pins.get(pin, ("", ""))[0] == "OUTPUT":
                    drivers[net] = (instance, pin)

    clock_nets = set()
    tree_buffers = set(values["SPARE_TREE_BUFFERS"])
    root_gates = values["SPARE_ROOT_GATES"]
    frontier = [values["SPARE_CLOCK"][0]]
    if frontier[0] not in design["nets"]:
        raise netlist.NetlistError(f"no net {frontier[0]}")
    while frontier:
        net = frontier.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for instance, pin in design["nets"][net]:
            if instance != "PIN" and (design["components"][instance][0] in tree_buffers
                                      or any(fnmatch.fnmatchcase(instance, gate) for gate in root_gates)) \
                    and masters[design["components"][instance][0]].pins[pin][0] == "INPUT":
                for output in masters[design["components"][instance][0]].signal_pins("OUTPUT"):
                    if (instance, output) in pin_nets:
                        frontier.append(pin_nets[(instance, output)])

    # The ECO's list of used spares: a listed cell must be in use, and any
    # other must be left tied
    used = set()
    if options.used:
        with open(options.used) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] not in design["components"] or not NAME.match(words[0]):
                    raise netlist.NetlistError(f"{options.used}: {words[0]} is no spare cell of the design")
                used.add(words[0])
        if not used:
            raise netlist.NetlistError(f"{options.used} names no spare cell")

    loads = defaultdict(int)
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if (instance, pin) != drivers.get(net):
                loads[net] += 1

    scale = design["dbu"]
    longest = 0.0
    for point, members in sorted(groups.items()):
        tie_name = f"spare_{point[0]}_{point[1]}_tie"
        low = f"spare_{point[0]}_{point[1]}_low"
        if tie_name not in members:
            report.miss(f"spare_ties group spare_{point[0]}_{point[1]} has no tie cell")
        elif drivers.get(low) != (tie_name, masters[values["SPARE_TIE_CELL"][0]].signal_pins("OUTPUT")[0]):
            report.miss(f"spare_ties net {low} is not driven by {tie_name}")
        for name, kind in sorted(members.items()):
            master = masters[design["components"][name][0]]
            if kind != "tie":
                data = [(pin, pin_nets.get((name, pin))) for pin, (way, use) in master.pins.items()
                        if way == "INPUT" and use not in ("POWER", "GROUND", "CLOCK")]
                outputs = [(pin, pin_nets.get((name, pin))) for pin in master.signal_pins("OUTPUT")]
                in_use = any(net is not None for _, net in outputs) or any(net != low for _, net in data)
                if name in used:
                    for pin, net in outputs:
                        if net is None or not loads[net]:
                            report.miss(f"spare_used {name} {pin} is on the used list and drives nothing")
                    if all(net == low for _, net in data):
                        report.miss(f"spare_used {name} is on the used list and every input is tied")
                    for pin, net in data:
                        if net is None:
                            report.miss(f"spare_used {name} {pin} is on no net")
                elif in_use:
                    report.miss(f"spare_unlisted {name} is used but not on the ECO's list")
            for pin, (way, use) in master.pins.items():
                net = pin_nets.get((name, pin))
                if use in ("POWER", "GROUND"):
                    continue
                if kind == "tie":
                    continue
                if name in used and way in ("INPUT", "OUTPUT") and use != "CLOCK":
                    continue
                if way == "OUTPUT" and net is not None:
                    report.miss(f"spare_outputs {name} {pin} drives {net}")
                elif way == "INPUT" and use == "CLOCK":
                    if net not in clock_nets or drivers.get(net, ("", ""))[0] == "" \
                            or design["components"][drivers[net][0]][0] not in tree_buffers:
                        report.miss(f"spare_clocks {name} {pin} is on {net}, "
                                    f"no leaf of the {values['SPARE_CLOCK'][0]} tree")
                        continue
                    sinks = [(instance, sink) for instance, sink in design["nets"][net]
                             if instance != "PIN" and not instance.startswith("spare")
                             and (instance, sink) != drivers[net]]
                    if not sinks:
                        report.miss(f"spare_clocks {name} {pin} is on {net}, which clocks no register")
                        continue
                    for instance, sink in sinks:
                        sink_master = masters[design["components"][instance][0]]
                        if sink_master.pins[sink][1] != "CLOCK" or any(
                                pin_nets.get((instance, output)) in clock_nets
                                for output in sink_master.signal_pins("OUTPUT")):
                            report.miss(f"spare_clocks {name} {pin} is on {net}, "
                                        f"which also feeds {instance} {sink}")
                            break
                    box = box_of(design, sizes, name)
                    nearest = min(abs(box_of(design, sizes, instance)[0] - box[0])
                                  + abs(box_of(design, sizes, instance)[1] - box[1])
                                  for instance, _ in sinks)
                    longest = max(longest, nearest)
                elif way == "INPUT" and net != low:
                    report.miss(f"spare_ties {name} {pin} is on {net or 'no net'}, not {low}")
        if low in design["nets"]:
            strangers = [instance for instance, _ in design["nets"][low]
                         if instance == "PIN" or instance not in members]
            if strangers:
                report.miss(f"spare_ties net {low} also reaches {' '.join(sorted(set(strangers)))}")
    for net in design["nets"]:
        match = TIE_NET.match(net)
        if net.startswith("spare") and (not match or (int(match[1]), int(match[2])) not in groups):
            report.miss(f"spare_names net {net} belongs to no group")

    # figures
    spare_cells = sum(1 for members in groups.values() for kind in members.values() if kind != "tie")
    logic = sum(1 for name, (master, _) in design["components"].items()
                if not name.startswith("spare") and not masters[master].kind.startswith(LEFT_OUT))
    left = [point for point, members in groups.items() if not used.intersection(members)]
    report.figure("spare_groups", len(groups))
    report.figure("spare_cells", spare_cells)
    report.figure("spare_cells_used", len(used))
    report.figure("spare_cells_left", spare_cells - len(used))
    report.figure("spare_groups_left", len(left))
    report.figure("spare_cell_share_pct", 100.0 * spare_cells / logic)
    report.figure("spare_clock_reach_um", round(longest, 2))
    if not groups:
        report.miss("spare_groups the layout holds no spare cells")


# ------------------------------------------------------------------------------
# Bad inputs for the self-test
# ------------------------------------------------------------------------------

# The first group of the good DEF loses its tie, moves into the bank channel
# or goes, with every count kept true so that the DEF still reads.
def write_bad(options):
    values = settings()
    masters = netlist.read_lef(options.lef)
    sizes, row_height = read_sizes(options.lef)
    design = read_def(options.design)
    design["row_height"] = row_height
    groups = sorted({tuple(map(int, NAME.match(name).groups()[:2]))
                     for name in design["components"] if NAME.match(name)})
    if not groups:
        raise netlist.NetlistError(f"{options.design} holds no spare group")
    group = "spare_{}_{}_".format(*groups[0])
    if options.bad == "no_tie":
        gone = re.compile(re.escape(group) + "tie$")
    elif options.bad == "missing":
        gone = re.compile(re.escape(group))
    else:
        gone = None
        core, boxes = keepouts(design, masters, sizes, values)
        channel = dict(boxes)["bank channel"]
        names = [name for name in design["components"] if name.startswith(group)]
        origin_x = min(design["components"][name][1][0] for name in names)
        origin_y = min(design["components"][name][1][1] for name in names)
        shift_x = round((channel[0] + channel[2]) / 2 * design["dbu"]) - origin_x
        shift_y = round((core[1] + 0.75 * (core[3] - core[1])) * design["dbu"]) - origin_y
        shift_y -= shift_y % round(2 * row_height * design["dbu"])
    removed = {"COMPONENTS": 0, "NETS": 0}
    section = None
    net_gone = False
    with netlist.open_text(options.design) as source, open(options.write, "w") as target:
        lines = []
        for line in source:
            words = line.split()
            if words and words[0] in removed:
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            if section == "COMPONENTS" and words[:1] == ["-"]:
                if gone and gone.match(words[1]):
                    removed["COMPONENTS"] += 1
                    continue
                if gone is None and words[1].startswith(group):
                    line = re.sub(r"\( (-?\d+) (-?\d+) \)", lambda match: "( {} {} )".format(
                        int(match[1]) + shift_x, int(match[2]) + shift_y), line)
            if section == "NETS":
                if words[:1] == ["-"]:
                    net_gone = bool(gone) and options.bad == "missing" and words[1] == group + "low"
                    if net_gone:
                        removed["NETS"] += 1
                if net_gone:
                    continue
                if gone:
                    line = re.sub(r"\( " + re.escape(group) + r"\S+ \S+ \) ?", lambda match: match[0]
                                  if not gone.match(match[0].split()[1]) else "", line)
            lines.append(line)
        for index, line in enumerate(lines):
            words = line.split()
            if words and words[0] in removed and len(words) == 3:
                lines[index] = f"{words[0]} {int(words[1]) - removed[words[0]]} ;\n"
        target.writelines(lines)
    print(f"bad DEF {options.write}: group {group.rstrip('_')} {options.bad}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="DEF of the ECO's final layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", help="figure file")
    parser.add_argument("--used", help="the ECO's list of used spare cells, one name a line")
    parser.add_argument("--bad", choices=("no_tie", "channel", "missing"),
                        help="write a bad copy of the design instead of checking it")
    parser.add_argument("--write", help="bad copy")
    options = parser.parse_args()
    if options.bad:
        if not options.write:
            parser.error("--bad needs --write")
        write_bad(options)
    elif options.out:
        figures.run(options.out, lambda report: check(report, options))
    else:
        parser.error("--out or --bad is needed")


if __name__ == "__main__":
    main()
