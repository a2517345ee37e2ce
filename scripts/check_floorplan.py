#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py
# Floorplan and scan targets against the placed design
# ==============================================================================

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE = 0.5
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
SITE_WIDTH = 0.054
SITE_TOLERANCE = None
CAPTURE_WIDTH = 73.0
WEST_CHANNEL = 8.0
BANK_CHANNEL = 24.0
CHANNEL_TOLERANCE = 1.0
HALO = 2.0
MACRO_COLUMN = 65.0
CHAINS = 16
SIGNAL_TOP = "M7"
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLY_PIN_LAYER = "M9"
STACK_LAYERS = ("M3", "M4", "M5", "M6", "M7")
PAD_LIMIT = 1.0
MACROS = {"fakeram7_128x64": 6, "fakeram7_256x32": 1, "fakeram_256x64": 1}
PIN_SIDES = [
    ("west", ["sym_valid", "sym_start", "sym_data*"]),
    ("east", ["est_valid", "est_lock", "est_offset*"]),
    ("north", ["axi_aclk", "axi_aresetn", "s_axi_*", "irq"]),
    ("south", ["core_clk", "core_rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*"]),
]
ORIENTS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}

faults = []
VIA_SHAPES = {}


def fault(text):
    faults.append(text)
    print(f"FAIL {text}")


def passed(text):
    print(f"ok   {text}")


def layer_number(name):
    return int(re.sub(r"\D", "", name) or 0)


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_settings(path):
    text = open(path).read().replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        via = None
        via_layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) > 1 and name is None:
                via = words[1]
                VIA_SHAPES[via] = defaultdict(list)
            elif via and words[0] == "LAYER":
                via_layer = words[1]
            elif via and words[0] == "RECT":
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                VIA_SHAPES[via][via_layer].append((abs(x2 - x1), abs(y2 - y1)))
            elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
            elif words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": None, "pins": {}}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and macros[name]["class"] is None:
                macros[name]["class"] = words[1]
            elif name and words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"use": "SIGNAL", "rects": []}
            elif pin and words[0] == "USE":
                macros[name]["pins"][pin]["use"] = words[1]
            elif pin and words[0] == "RECT":
                macros[name]["pins"][pin]["rects"].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def statements(text, section):
    start = re.search(rf"^{section} \d+ ;", text, re.M)
    if not start:
        return []
    end = text.index(f"END {section}", start.end())
    body = text[start.end():end]
    return [" ".join(part.split()) for part in re.split(r";\s*\n", body) if part.strip()]


def read_def(path):
    text = open(path).read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die

    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, step = int(match.group(2)), int(match.group(3)), int(match.group(5)), int(match.group(7))
        design["rows"].append((x / units, y / units, (x + count * step) / units))

    design["components"] = {}
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", match.group(3))
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "location": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None,
        }

    design["pins"] = {}
    for statement in statements(text, "PINS"):
        name = re.match(r"- (\S+)", statement).group(1)
        place = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        design["pins"][name] = {
            "location": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "layer": layer.group(1) if layer else None,
            "layers": set(re.findall(r"\+ LAYER (\S+)", statement)),
            "use": (re.search(r"\+ USE (\S+)", statement) or [None, "SIGNAL"])[1],
        }

    design["blockages"] = []
    for statement in statements(text, "BLOCKAGES"):
        if statement.startswith("- PLACEMENT"):
            box = [float(value) / units for value in re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement).groups()]
            design["blockages"].append((box, "+ SOFT" in statement))

    design["nets"] = {}
    for statement in statements(text, "NETS"):
        match = re.match(r"- (\S+)(.*)", statement)
        design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    design["routed_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", text[text.find("\nNETS"):]))

    for statement in statements(text, "VIAS"):
        read_via(statement, units)

    design["supply_layers"] = set()
    design["supply_wires"] = []
    design["supply_vias"] = defaultdict(int)
    for statement in statements(text, "SPECIALNETS"):
        net = re.match(r"- (\S+)", statement).group(1)
        design["supply_layers"] |= set(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
        for segment in re.split(r" (?=\+ ROUTED |NEW )", statement)[1:]:
            read_segment(design, net, segment, units)
    return design


def read_via(statement, units):
    name = re.match(r"- (\S+)", statement).group(1)
    shapes = VIA_SHAPES[name] = defaultdict(list)
    rule = re.search(r"\+ CUTSIZE (\S+) (\S+) .*\+ LAYERS (\S+) \S+ (\S+) .*\+ CUTSPACING (\S+) (\S+) "
                     r".*\+ ENCLOSURE (\S+) (\S+) (\S+) (\S+)", statement)
    if rule:
        cut_x, cut_y, bottom, top, space_x, space_y = rule.groups()[:6]
        enclosure = [float(value) for value in rule.groups()[6:]]
        rows, columns = (int(value) for value in (re.search(r"\+ ROWCOL (\d+) (\d+)", statement) or [0, 1, 1]).groups()) \
            if re.search(r"\+ ROWCOL", statement) else (1, 1)
        width = columns * float(cut_x) + (columns - 1) * float(space_x)
        height = rows * float(cut_y) + (rows - 1) * float(space_y)
        shapes[bottom].append(((width + 2 * enclosure[0]) / units, (height + 2 * enclosure[1]) / units))
        shapes[top].append(((width + 2 * enclosure[2]) / units, (height + 2 * enclosure[3]) / units))
        return
    for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement):
        shapes[layer].append((abs(float(x2) - float(x1)) / units, abs(float(y2) - float(y1)) / units))
    if not shapes:
        fault(f"via {name}: its shapes could not be read")


def read_segment(design, net, segment, units):
    match = re.match(r"(?:\+ ROUTED|NEW) (M\d+|V\d+|Pad) (\d+)(.*)", segment)
    if not match:
        fault(f"supply net {net}: unread wire '{segment[:60]}'")
        return
    layer, width, rest = match.group(1), int(match.group(2)) / units, match.group(3)
    points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest)
    tail = re.sub(r"\( [^)]*\)", "", rest).replace("+ SHAPE", "").split()
    via = [word for word in tail if word not in ("STRIPE", "DRCFILL", "COREWIRE", "FOLLOWPIN", "RING", "PADRING",
                                                   "BLOCKRING", "BLOCKWIRE", "IOWIRE", "FILLWIRE", "BLOCKAGEWIRE")]
    if via:
        design["supply_vias"][via[-1]] += 1
        if len(points) > 1:
            fault(f"supply net {net}: unread wire '{segment[:60]}'")
        return
    if "RECT" in rest or "POLYGON" in rest:
        design["supply_wires"].append((net, layer, float("inf")))
        return
    previous = None
    length = 0.0
    for x, y in points:
        point = [previous[0] if x == "*" else float(x) / units, previous[1] if y == "*" else float(y) / units] \
            if previous else [float(x) / units, float(y) / units]
        if previous:
            length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
        previous = point
    if not points:
        fault(f"supply net {net}: unread wire '{segment[:60]}'")
        return
    design["supply_wires"].append((net, layer, length + width))


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def core_box(design):
    rows = design["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + 0.27)


def check_settings(settings):
    if abs(float(settings.get("CORE_UTILIZATION", 0)) - UTILIZATION_PCT) > 0.001:
        fault(f"settings: CORE_UTILIZATION is {settings.get('CORE_UTILIZATION')}, the target is {UTILIZATION_PCT}")
    if abs(float(settings.get("CORE_ASPECT_RATIO", 0)) - 1 / ASPECT) > 0.001:
        fault(f"settings: CORE_ASPECT_RATIO is {settings.get('CORE_ASPECT_RATIO')}, a {ASPECT:g}:1 core needs {1 / ASPECT:.4f}")
    if settings.get("MAX_ROUTING_LAYER") != SIGNAL_TOP:
        fault(f"settings: MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, signals end on {SIGNAL_TOP}")
    if layer_number(settings.get("MIN_ROUTING_LAYER", "M0")) < 1:
        fault("settings: MIN_ROUTING_LAYER is below M1")
    if settings.get("PDN_PIN_LAYER") != SUPPLY_PIN_LAYER:
        fault(f"settings: PDN_PIN_LAYER is {settings.get('PDN_PIN_LAYER')}, the supply pins belong on {SUPPLY_PIN_LAYER}")
    if int(settings.get("SCAN_CHAINS", 0)) != CHAINS:
        fault(f"settings: SCAN_CHAINS is {settings.get('SCAN_CHAINS')}, the target is {CHAINS}")
    if float(settings.get("WEST_CHANNEL", 0)) < WEST_CHANNEL or abs(float(settings.get("BANK_CHANNEL", 0)) - BANK_CHANNEL) > CHANNEL_TOLERANCE:
        fault(f"settings: the capture channels differ from {WEST_CHANNEL:g} um west and {BANK_CHANNEL:g} um between the banks")
    halo = [float(value) for value in settings.get("MACRO_PLACE_HALO", "0 0").split()]
    if min(halo) < HALO or float(settings.get("MACRO_ROWS_HALO_X", 0)) < HALO or float(settings.get("MACRO_ROWS_HALO_Y", 0)) < HALO:
        fault(f"settings: macro halos under {HALO} um")
    if not faults:
        passed("settings: utilization, aspect, layers, chains, channels and halos")


def area_of(design, lefs, kinds):
    total = 0.0
    for component in design["components"].values():
        master = lefs.get(component["master"])
        if master is None:
            fault(f"no LEF for {component['master']}")
            continue
        if (master["class"] == "BLOCK") == ("block" in kinds) or (master["class"] == "CORE" and "core" in kinds):
            if master["class"] == "CORE" and component["master"].startswith("TAPCELL") and "taps" not in kinds:
                continue
            total += master["size"][0] * master["size"][1]
    return total


def check_outline(design, lefs, stage, frozen=None):
    x_min, y_min, x_max, y_max = core_box(design)
    width, height = x_max - x_min, y_max - y_min
    aspect = width / height
    if SITE_TOLERANCE is not None:
        wrong_aspect = abs(width - ASPECT * height) > SITE_TOLERANCE + 0.0005
    else:
        wrong_aspect = abs(aspect / ASPECT - 1) > ASPECT_TOLERANCE
    if wrong_aspect:
        fault(f"{stage}: core {width:.2f} x {height:.2f} um has an aspect of {aspect:.3f}, not {ASPECT:g}")
    else:
        passed(f"{stage}: core {width:.2f} x {height:.2f} um, aspect {aspect:.3f}")
    # A drop-in keeps the outline of the release it replaces, whatever its
    # netlist fills, so the core must equal that outline exactly.
    if stage == "floorplan" and frozen is not None:
        used = area_of(design, lefs, {"core", "block"})
        utilization = 100 * used / (width * height)
        frozen_box = core_box(frozen)
        if any(abs(a - b) > 0.0005 for a, b in zip(frozen_box, (x_min, y_min, x_max, y_max))) \
                or frozen["die"] != design["die"]:
            fault(f"floorplan: core {x_min:.3f} {y_min:.3f} {x_max:.3f} {y_max:.3f} or die differs from the frozen "
                  f"core {' '.join(f'{value:.3f}' for value in frozen_box)}")
        else:
            passed(f"floorplan: core and die as frozen, utilization {utilization:.2f}% of cells and SRAMs")
    elif stage == "floorplan":
        used = area_of(design, lefs, {"core", "block"})
        utilization = 100 * used / (width * height)
        if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE:
            fault(f"floorplan: utilization {utilization:.2f}% of cells and SRAMs, the target is {UTILIZATION_PCT}% "
                  f"within {UTILIZATION_TOLERANCE} points")
        else:
            passed(f"floorplan: utilization {utilization:.2f}% of cells and SRAMs")


def pin_edge(macro, orient):
    signal = [rect for pin in macro["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    width = macro["size"][0]
    left = all(rect[2] < width / 2 for rect in signal)
    right = all(rect[0] > width / 2 for rect in signal)
    if not (left or right):
        return "mixed"
    flipped = ORIENTS.get(orient) in ("MY", "R180")
    return "west" if left != flipped else "east"


def check_macros(design, lefs, settings, stage):
    x_min, y_min, x_max, y_max = core_box(design)
    found = defaultdict(list)
    for name, component in design["components"].items():
        master = lefs.get(component["master"])
        if master and master["class"] == "BLOCK":
            found[component["master"]].append(name)
    for master, count in MACROS.items():
        if len(found[master]) != count:
            fault(f"{stage}: {len(found[master])} instances of {master}, expected {count}")

    def boxes(patterns):
        names = sorted(name for names in found.values() for name in names
                       if any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in patterns.split()))
        result = []
        for name in names:
            component = design["components"][name]
            width, height = lefs[component["master"]]["size"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = component["location"]
            result.append((name, (x, y, x + width, y + height), pin_edge(lefs[component["master"]], component["orient"]),
                           component["status"]))
        return result

    bank_a = boxes(settings["BANK_A_MACROS"])
    bank_b = boxes(settings["BANK_B_MACROS"])
    replica = boxes(settings["REPLICA_MACRO"])
    metric = boxes(settings["METRIC_MACRO"])
    if len(bank_a) != 3 or len(bank_b) != 3 or len(replica) != 1 or len(metric) != 1:
        fault(f"{stage}: the SRAM name patterns find {len(bank_a)} + {len(bank_b)} bank, {len(replica)} replica and {len(metric)} metric SRAMs")
        return
    every = bank_a + bank_b + replica + metric

    for name, box, edge, status in every:
        if status not in ("FIXED", "FIRM", "PLACED"):
            fault(f"{stage}: {name} is {status}")
        if box[0] < x_min - 0.01 or box[1] < y_min - 0.01 or box[2] > x_max + 0.01 or box[3] > y_max + 0.01:
            fault(f"{stage}: {name} lies outside the core")
    for name, box, edge, _ in bank_a:
        if edge != "east":
            fault(f"{stage}: bank A SRAM {name} has its pins facing {edge}, not east")
    for name, box, edge, _ in bank_b + metric:
        if edge != "west":
            fault(f"{stage}: {name} has its pins facing {edge}, not west")

    west_channel = min(box[0] for _, box, _, _ in bank_a) - x_min
    bank_channel = min(box[0] for _, box, _, _ in bank_b) - max(box[2] for _, box, _, _ in bank_a)
    if west_channel < WEST_CHANNEL - 0.01:
        fault(f"{stage}: west channel {west_channel:.2f} um, under {WEST_CHANNEL} um")
    if abs(bank_channel - BANK_CHANNEL) > CHANNEL_TOLERANCE:
        fault(f"{stage}: channel between the banks {bank_channel:.2f} um, the plan has {BANK_CHANNEL} um")
    capture_east = max(box[2] for _, box, _, _ in bank_a + bank_b + replica)
    if capture_east - x_min > CAPTURE_WIDTH:
        fault(f"{stage}: capture SRAMs reach {capture_east - x_min:.2f} um from the west edge, past {CAPTURE_WIDTH} um")
    for name, box, _, _ in bank_a + bank_b:
        if box[1] < min((y_min + y_max) / 2 - 21.6, y_max - MACRO_COLUMN - 3.0) - 0.01:
            fault(f"{stage}: bank SRAM {name} lies out of the north of the capture region")
    for bank in (bank_a, bank_b):
        if max(box[3] for _, box, _, _ in bank) < y_max - 1.0:
            fault(f"{stage}: a bank column does not start at the north edge")
        if sum(box[3] - box[1] for _, box, _, _ in bank) > MACRO_COLUMN:
            fault(f"{stage}: a bank column holds more than {MACRO_COLUMN} um of SRAM")
    name, box, _, _ = replica[0]
    channel = (max(b[2] for _, b, _, _ in bank_a), min(b[0] for _, b, _, _ in bank_b))
    if box[0] < channel[0] or box[2] > channel[1] or box[1] > y_min + 0.01:
        fault(f"{stage}: replica SRAM {name} is not at the south end of the channel between the banks")
    overlap = box[3] + HALO - min(b[1] for _, b, _, _ in bank_a + bank_b)
    if overlap > 0:
        print(f"note {stage}: the replica SRAM and its halo reach {overlap:.2f} um above the foot of the bank columns, "
              f"leaving {(channel[1] - channel[0] - (box[2] - box[0])) / 2:.2f} um on each side")
    name, box, _, _ = metric[0]
    if abs(box[2] - x_max) > 0.01 or abs(box[1] - y_min) > 0.01:
        fault(f"{stage}: metric SRAM {name} is not in the south-east corner")

    # halos: no row within the halo of an SRAM
    for name, box, edge, _ in every:
        for row_x, row_y, row_end in design["rows"]:
            if row_x < box[2] + HALO - 0.06 and row_end > box[0] - HALO + 0.06 and row_y < box[3] + HALO - 0.01 and row_y + 0.27 > box[1] - HALO + 0.01:
                fault(f"{stage}: a row at ({row_x:.2f}, {row_y:.2f}) lies within the halo of {name}")
                break

    # keep-outs: a soft blockage in front of every pin edge
    for name, box, edge, _ in every:
        front = box[2] + HALO if edge == "east" else box[0] - HALO
        covered = [blockage for blockage, soft in design["blockages"] if soft
                   and abs((blockage[0] if edge == "east" else blockage[2]) - front) < 0.1
                   and blockage[1] <= box[1] + 0.01 and blockage[3] >= box[3] - 0.01]
        if not covered:
            fault(f"{stage}: no soft keep-out in front of the pins of {name}")
    if not [text for text in faults if text.startswith(stage)]:
        passed(f"{stage}: eight SRAMs in their regions, pins facing the channels, halos and keep-outs")


def check_pins(design, stage):
    x_min, y_min, x_max, y_max = design["die"]
    wrong = []
    for side, patterns in PIN_SIDES:
        for name, pin in design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            plain = re.sub(r"\[\d+\]$", "", name.replace("\\", ""))
            if not any(fnmatch.fnmatchcase(plain, pattern) or fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                continue
            if pin["location"] is None:
                wrong.append(f"{name} unplaced")
                continue
            x, y = pin["location"]
            edges = {"west": abs(x - x_min), "east": abs(x_max - x), "south": abs(y - y_min), "north": abs(y_max - y)}
            if min(edges, key=edges.get) != side:
                wrong.append(f"{name} on the {min(edges, key=edges.get)} edge, not {side}")
            if layer_number(pin["layer"] or "M99") > layer_number(SIGNAL_TOP):
                wrong.append(f"{name} on {pin['layer']}")
    clock = design["pins"].get("core_clk")
    if clock and clock["location"] and abs(clock["location"][0] - (x_min + x_max) / 2) > 0.05 * (x_max - x_min):
        wrong.append("core_clk is not at the middle of the south edge")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") and pin["layers"] - {SUPPLY_PIN_LAYER}:
            wrong.append(f"supply pin {name} on {', '.join(sorted(pin['layers'] - {SUPPLY_PIN_LAYER}))}")
    for text in wrong:
        fault(f"{stage}: pin {text}")
    if not wrong:
        passed(f"{stage}: {len(design['pins'])} pins on their edges and layers")


def check_layers(design, stage):
    above = [layer for layer in design["routed_layers"] if layer_number(layer) > layer_number(SIGNAL_TOP)]
    if above:
        fault(f"{stage}: signal wires on {sorted(above)}")
    if not SUPPLY_LAYERS <= design["supply_layers"]:
        fault(f"{stage}: the supply mesh lacks {sorted(SUPPLY_LAYERS - design['supply_layers'])}")
    elif max(design["supply_layers"], key=layer_number) != SUPPLY_PIN_LAYER:
        fault(f"{stage}: supply wires above {SUPPLY_PIN_LAYER}")
    else:
        passed(f"{stage}: supply on {', '.join(sorted(design['supply_layers'], key=layer_number))}, signals up to {SIGNAL_TOP}")

    # Between the rails and the mesh, supply metal is allowed only as the
    # landing pads of via stacks: short patches and the vias' own shapes.
    wires = [wire for wire in design["supply_wires"] if wire[1] in STACK_LAYERS]
    long_wires = [wire for wire in wires if wire[2] > PAD_LIMIT]
    if long_wires:
        layers = sorted({wire[1] for wire in long_wires})
        fault(f"{stage}: {len(long_wires)} supply wires on {', '.join(layers)} are longer than a landing pad "
              f"({PAD_LIMIT} um), up to {max(wire[2] for wire in long_wires):.2f} um")
    large = set()
    for via, count in design["supply_vias"].items():
        if via not in VIA_SHAPES:
            fault(f"{stage}: supply via {via} has no definition")
            continue
        for layer, sizes in VIA_SHAPES[via].items():
            if layer in STACK_LAYERS and any(max(size) > PAD_LIMIT for size in sizes):
                large.add(f"{via} on {layer}")
    if large:
        fault(f"{stage}: supply vias with pads over {PAD_LIMIT} um: {', '.join(sorted(large)[:4])}")
    if not design["supply_vias"]:
        fault(f"{stage}: no supply via was read")
    if not long_wires and not large and design["supply_vias"]:
        passed(f"{stage}: on {STACK_LAYERS[0]} to {STACK_LAYERS[-1]} only stacks, "
               f"{sum(design['supply_vias'].values())} vias and {len(wires)} pads of at most {PAD_LIMIT} um")


def check_chains(design, lefs, settings, chain_file):
    components = design["components"]
    loads = defaultdict(list)
    driver_net = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            loads[net].append((instance, pin))
            driver_net[(instance, pin)] = net
    outputs = {}
    for instance, component in components.items():
        master = lefs.get(component["master"], {"pins": {}})
        outputs[instance] = [pin for pin in master["pins"] if pin in ("Y", "QN", "Q", "GCLK")]

    def follow(net, pins):
        """Pins of kind pins reached from a net through buffers and inverters."""
        found, queue, seen = [], [net], set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in loads[net]:
                master = components.get(instance, {}).get("master", "")
                if instance == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif pin in pins and re.match(r"SDFH", master):
                    found.append((instance, pin))
                elif re.match(r"(BUF|INV|HB)", master) and pin == "A":
                    queue.append(driver_net.get((instance, "Y")))
        return found

    def domain(port):
        reached, queue, seen = set(), [driver_net.get(("PIN", port))], set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in loads[net]:
                master = components.get(instance, {}).get("master", "")
                if re.match(r"(SDFH|DFF)", master) and pin == "CLK":
                    reached.add(instance)
                elif re.match(r"(BUF|INV|HB)", master) and pin == "A":
                    queue.append(driver_net.get((instance, "Y")))
                elif master.startswith("ICG") and pin == "CLK":
                    queue.append(driver_net.get((instance, "GCLK")))
        return reached

    axi = domain("axi_aclk")
    core = domain("core_clk")
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    excluded = settings.get("SCAN_EXCLUDE", "").split()
    chained = set()
    lengths = {}
    chain_domains = {}
    for index in range(CHAINS):
        start = driver_net.get(("PIN", f"scan_in[{index}]"))
        chain = []
        reached = follow(start, {"SI"}) if start else []
        while len(reached) == 1 and reached[0][0] != "PIN":
            instance = reached[0][0]
            if instance in chain:
                fault(f"chains: chain {index} loops at {instance}")
                break
            chain.append(instance)
            reached = follow(driver_net.get((instance, "QN")), {"SI"})
        if reached != [("PIN", f"scan_out[{index}]")]:
            fault(f"chains: chain {index} does not run from scan_in[{index}] to scan_out[{index}] ({len(chain)} flops, then {reached[:3]})")
            continue
        lengths[index] = len(chain)
        chained |= set(chain)
        if not chain:
            continue
        kinds = {"axi" if flop in axi else "core" if flop in core else "none" for flop in chain}
        if len(kinds) != 1 or "none" in kinds:
            fault(f"chains: chain {index} mixes clock domains {sorted(kinds)}")
        chain_domains[index] = kinds.pop()
        last = chain[-1].replace("\\", "")
        if any(fnmatch.fnmatchcase(flop.replace("\\", ""), pattern) for flop in chain for pattern in excluded):
            fault(f"chains: chain {index} passes through a reset synchronizer")
        if re.search(r"synchroni[sz]er\[0\]", last):
            fault(f"chains: chain {index} ends on a synchronizer's first stage")
    missing = scan_flops - chained
    if missing:
        fault(f"chains: {len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    for kind in ("core", "axi"):
        sizes = [lengths[index] for index, name in chain_domains.items() if name == kind]
        if sizes and max(sizes) - min(sizes) > 1:
            fault(f"chains: {kind} chains are unbalanced, {min(sizes)} to {max(sizes)} flops")
    if "axi" not in chain_domains.values() and axi & scan_flops:
        fault("chains: no chain of its own for the AXI flops")

    if chain_file:
        listed = defaultdict(list)
        for line in open(chain_file):
            index, name = line.split()
            listed[int(index)].append(name)
        for index, names in listed.items():
            if index in lengths and len(names) != lengths[index]:
                fault(f"chains: the flow lists {len(names)} flops on chain {index}, the layout holds {lengths[index]}")
    if not [text for text in faults if text.startswith("chains")]:
        summary = ", ".join(f"{index}:{lengths[index]}{'a' if chain_domains.get(index) == 'axi' else ''}" for index in sorted(lengths))
        passed(f"chains: {len(lengths)} chains hold all {len(scan_flops)} scan flops ({summary}; a marks AXI)")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--frozen-outline", help="DEF whose core and die the floorplan must keep, in place of "
                        "the utilization target")
    parser.add_argument("--settings", help="make file whose settings replace those of --config")
    parser.add_argument("--aspect", type=float, help="core width over height, in place of 3:2")
    parser.add_argument("--aspect-sites", type=float, help="allowed error of the core width, in sites of 0.054 um")
    parser.add_argument("--utilization", type=float, help="fill of cells and SRAMs, percent, in place of 54")
    parser.add_argument("--utilization-tolerance", type=float, help="allowed error of the fill, points")
    parser.add_argument("--bank-channel", type=float, help="channel between the bank columns, um, in place of 24")
    parser.add_argument("--capture-width", type=float, help="capture region, um, in place of 73")
    arguments = parser.parse_args()

    global ASPECT, SITE_TOLERANCE, UTILIZATION_PCT, UTILIZATION_TOLERANCE, BANK_CHANNEL, CAPTURE_WIDTH
    if arguments.aspect is not None:
        ASPECT = arguments.aspect
    if arguments.aspect_sites is not None:
        SITE_TOLERANCE = arguments.aspect_sites * SITE_WIDTH
    if arguments.utilization is not None:
        UTILIZATION_PCT = arguments.utilization
    if arguments.utilization_tolerance is not None:
        UTILIZATION_TOLERANCE = arguments.utilization_tolerance
    if arguments.bank_channel is not None:
        BANK_CHANNEL = arguments.bank_channel
    if arguments.capture_width is not None:
        CAPTURE_WIDTH = arguments.capture_width

    settings = read_settings(arguments.config)
    if arguments.settings:
        settings.update(read_settings(arguments.settings))
    lefs = read_lefs(arguments.lef)
    check_settings(settings)

    floorplan = read_def(arguments.floorplan)
    frozen = read_def(arguments.frozen_outline) if arguments.frozen_outline else None
    check_outline(floorplan, lefs, "floorplan", frozen)
    check_macros(floorplan, lefs, settings, "floorplan")
    check_pins(floorplan, "floorplan")

    placed = read_def(arguments.placed)
    check_outline(placed, lefs, "placed")
    check_macros(placed, lefs, settings, "placed")
    check_pins(placed, "placed")
    check_layers(placed, "placed")
    check_chains(placed, lefs, settings, arguments.chains)

    if faults:
        print(f"FLOORPLAN CHECK FAIL: {len(faults)} faults")
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
