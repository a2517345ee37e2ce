#!/usr/bin/env python3
# ==============================================================================
# check_views.py
# Hand-off LEF and Liberty views against the plan
# ==============================================================================

import argparse
import fnmatch
import os
import re
import shlex
import subprocess

import check_floorplan as floorplan
import figures
import netlist

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

# pins on each edge and their layer
EDGE_PINS = {"west": 194, "east": 26, "north": 115, "south": 36}
EDGE_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}

# clock pins, and the clock pin of each port; a scan chain runs on either clock
CLOCK_PINS = {"core_clk", "axi_aclk"}
PORT_CLOCKS = [
    (["sym_*", "est_*", "core_rst_n"], {"core_clk"}),
    (["s_axi_*", "irq", "axi_aresetn"], {"axi_aclk"}),
    (["scan_in*", "scan_out*"], {"core_clk", "axi_aclk"}),
]

# Inputs that the functional-mode model leaves without a setup or hold arc.
WITHOUT_ARCS = [
    (["scan_en", "test_mode"], "held low by case analysis in the functional mode that the views are written in"),
    (["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"],
     "unread, because the registers are word-wide"),
    (["s_axi_awprot*", "s_axi_arprot*"], "unread, because every access is granted whatever its protection type"),
]
WITHOUT_HOLD = [
    (["core_rst_n", "axi_aresetn"], "asynchronous reset bounded by set_max_delay, with its hold check false"),
]

# The resets are bounded by set_max_delay -ignore_clock_latency. A Liberty
# setup arc always takes off the block's insertion delay, so the model gives
# these ports that much more slack than the flat run. Their slacks are
# reported, not judged.
LATENCY_FREE = [
    (["core_rst_n", "axi_aresetn"], "set_max_delay -ignore_clock_latency, which a Liberty arc cannot express"),
]

TOLERANCE = 0.0005


def listed(name, table):
    for patterns, value in table:
        if any(name == pattern or fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return value
    return None


def corner_files(pairs):
    files = {}
    for pair in pairs:
        corner, _, path = pair.partition("=")
        if not path:
            raise ValueError(f"expected CORNER=FILE, got {pair!r}")
        files[corner] = path
    return files


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def die_area(path):
    units = None
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"\s*DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
            if match and units:
                x_min, y_min, x_max, y_max = (float(value) / units for value in match.groups())
                return x_max - x_min, y_max - y_min
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{path} has no UNITS and DIEAREA ahead of its components")


def frozen_outline(configs, site_lefs):
    settings = {}
    for config in configs:
        settings.update(floorplan.read_settings(config))
    site = settings["PLACE_SITE"]
    for path in site_lefs:
        match = re.search(rf"^SITE {re.escape(site)}\s.*?SIZE (\S+) BY (\S+)", open(path).read(), re.M | re.S)
        if match:
            width, height = (float(value) for value in match.groups())
            margin = 2 * float(settings["CORE_MARGIN"])
            return int(settings["CORE_SITES"]) * width + margin, int(settings["CORE_ROWS"]) * height + margin
    raise ValueError(f"site {site} is in none of {site_lefs}")


def pin_layers(path, design):
    layers = {}
    inside = False
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == design
        elif inside and words[0] == "PIN":
            pin = words[1]
            layers[pin] = set()
        elif inside and pin and words[0] == "LAYER":
            layers[pin].add(words[1])
        elif inside and pin and words[:2] == ["END", pin]:
            pin = None
    return layers


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def named(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = open(path).read()
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"{path}: unreadable text at offset {position}: {text[position:position + 30]!r}")
        position = match.end()
        if not (match.group().isspace() or match.group().startswith("/*") or match.group() == "\\\n"):
            tokens.append(match.group())

    def closing(mark, start):
        if mark not in tokens[start:]:
            raise ValueError(f"{path}: the file ends inside {tokens[start]}")
        return tokens.index(mark, start)

    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        word = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if word == "}":
            stack.pop()
            if not stack:
                raise ValueError(f"{path}: a closing brace too many at token {index}")
            index += 1
        elif following == ":":
            end = closing(";", index)
            value = tokens[index + 2:end]
            if not value or {"{", "}", ":"} & set(value):
                raise ValueError(f"{path}: attribute {word} is not closed")
            stack[-1].attributes[word] = " ".join(value).strip('"')
            index = end + 1
        elif following == "(":
            end = closing(")", index)
            arguments = [token.strip('"') for token in tokens[index + 2:end] if token != ","]
            index = end + 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(word, []).append(arguments)
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
        else:
            raise ValueError(f"{path}: unexpected {word!r} at token {index}")
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups are not closed")
    libraries = root.named("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    check_tables(libraries[0], path)
    return libraries[0]


def check_tables(group, path):
    for rows in group.attributes.get("values", []):
        for row in rows:
            try:
                [float(value) for value in row.split(",")]
            except ValueError:
                raise ValueError(f"{path}: unreadable table row {row[:40]!r} in {group.kind}")
    for child in group.groups:
        check_tables(child, path)


def block_cell(library, design):
    cells = [cell for cell in library.named("cell") if cell.arguments == [design]]
    if len(cells) != 1:
        raise ValueError(f"library {library.arguments} holds {len(cells)} cells named {design}")
    return cells[0]


def liberty_pins(cell):
    pins = {}
    for pin in cell.named("pin"):
        pins[pin.arguments[0]] = pin
    for bus in cell.named("bus"):
        bits = bus.named("pin")
        if not bits:
            raise ValueError(f"bus {bus.arguments[0]} lists no bits")
        for pin in bits:
            pins[pin.arguments[0]] = pin
    return pins


def arcs(pin):
    return {(timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"))
            for timing in pin.named("timing")}


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def check_lef(report, options):
    macros = floorplan.read_lefs([options.lef])
    if options.design not in macros or macros[options.design]["size"] is None:
        raise ValueError(f"{options.lef} holds no macro {options.design} with a SIZE")
    macro = macros[options.design]
    width, height = macro["size"]
    layers = pin_layers(options.lef, options.design)

    outline = frozen_outline(options.config, options.site_lef)
    die = die_area(options.layout)
    report.note(f"OUTLINE config {outline[0]:.3f} x {outline[1]:.3f} um, layout {die[0]:.3f} x {die[1]:.3f} um")
    if max(abs(outline[0] - die[0]), abs(outline[1] - die[1])) > TOLERANCE:
        report.miss(f"outline_um: the layout's die {die[0]:.3f} x {die[1]:.3f} um is not the frozen outline")
    report.figure("lef_width_um", width, low=outline[0] - TOLERANCE, high=outline[0] + TOLERANCE, unit=" um")
    report.figure("lef_height_um", height, low=outline[1] - TOLERANCE, high=outline[1] + TOLERANCE, unit=" um")

    design = {"die": [0.0, 0.0, width, height], "pins": {}}
    for name, pin in macro["pins"].items():
        if not pin["rects"]:
            raise ValueError(f"pin {name} has no shape")
        x_min, y_min, x_max, y_max = pin["rects"][0]
        design["pins"][name] = {"location": ((x_min + x_max) / 2, (y_min + y_max) / 2),
                                "layer": "+".join(sorted(layers.get(name, []))) or None,
                                "layers": set(layers.get(name, [])), "use": pin["use"]}
    first = len(floorplan.faults)
    floorplan.check_pins(design, "lef")
    wrong = [text.removeprefix("lef: pin ") for text in floorplan.faults[first:]]

    sides = {side: patterns for side, patterns in floorplan.PIN_SIDES}
    counts = dict.fromkeys(sides, 0)
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        plain = re.sub(r"\[\d+\]$", "", name)
        side = next((side for side, patterns in sides.items()
                     if any(fnmatch.fnmatchcase(plain, pattern) for pattern in patterns)), None)
        if side is None:
            wrong.append(f"{name} is in no edge's list")
            continue
        counts[side] += 1
        if layers[name] != {EDGE_LAYERS[side]}:
            wrong.append(f"{name} on {'+'.join(sorted(layers[name]))}, not {EDGE_LAYERS[side]}")
        for x_min, y_min, x_max, y_max in pin["rects"]:
            edge = {"west": x_min, "east": width - x_max, "south": y_min, "north": height - y_max}[side]
            if abs(edge) > TOLERANCE:
                wrong.append(f"{name} lies {edge:.3f} um inside the {side} edge")
                break
    for side, count in counts.items():
        report.note(f"EDGE {side} {count} pins")
        if count != EDGE_PINS[side]:
            wrong.append(f"the {side} edge holds {count} pins, the plan has {EDGE_PINS[side]}")
    uses = {pin["use"] for pin in macro["pins"].values()}
    if not {"POWER", "GROUND"} <= uses:
        wrong.append("no supply pin of each kind")
    for text in wrong:
        report.note(f"PIN {text}")
    report.figure("lef_pins_off_plan", len(wrong), high=0)


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def check_liberty(report, options):
    lef = netlist.read_lef([options.lef])
    if options.design not in lef:
        raise ValueError(f"{options.lef} holds no macro {options.design}")
    expected = {name: way.lower() for name, (way, use) in lef[options.design].pins.items()
                if use not in ("POWER", "GROUND")}
    for patterns, reason in WITHOUT_ARCS + WITHOUT_HOLD:
        report.note(f"LISTED {' '.join(patterns)}: {reason}")

    shapes = {}
    for corner, path in corner_files(options.liberty).items():
        library = read_liberty(path)
        if library.arguments != [f"{options.design}_{corner}"]:
            report.miss(f"liberty_{corner}: the library is named {library.arguments}")
        pins = liberty_pins(block_cell(library, options.design))
        shapes[corner] = {name: (pin.attributes.get("direction"), sorted(arcs(pin))) for name, pin in pins.items()}
        faults = []

        found = {name: pin.attributes.get("direction") for name, pin in pins.items()}
        for name in sorted(set(found) | set(expected)):
            if found.get(name) != expected.get(name):
                faults.append(f"{name} is {found.get(name) or 'missing'} here and {expected.get(name) or 'missing'} in the LEF")

        clocks = {name for name, pin in pins.items() if pin.attributes.get("clock") == "true"}
        if clocks != CLOCK_PINS:
            faults.append(f"the clock pins are {sorted(clocks)}, the plan has {sorted(CLOCK_PINS)}")
        for name in sorted(clocks):
            if not {("", "min_clock_tree_path"), ("", "max_clock_tree_path")} <= arcs(pins[name]):
                faults.append(f"clock {name} has no insertion delay arcs")
        chains = {}
        for name, pin in sorted(pins.items()):
            if name in clocks:
                continue
            kinds = {}
            for related, kind in arcs(pin):
                kind = re.sub(r"_(rising|falling)$", "", kind)
                kinds.setdefault({"recovery": "setup", "removal": "hold"}.get(kind, kind), set()).add(related)
            if found[name] == "input" and listed(name, WITHOUT_ARCS):
                if kinds:
                    faults.append(f"{name} is listed without arcs but has them")
                continue
            allowed = listed(name, PORT_CLOCKS)
            if allowed is None:
                faults.append(f"{name} has no clock in the plan")
                continue
            if found[name] == "input":
                needed = ["setup"] if listed(name, WITHOUT_HOLD) else ["setup", "hold"]
                if needed == ["setup"] and "hold" in kinds:
                    faults.append(f"{name} is listed without a hold arc but has one")
            else:
                needed = ["falling_edge"] if "falling_edge" in kinds and "rising_edge" not in kinds else ["rising_edge"]
            for kind in needed:
                related = kinds.get(kind, set())
                if not related & allowed:
                    faults.append(f"{name} has no {kind.replace('_', ' ')} arc against {' or '.join(sorted(allowed))}")
                chains[name] = related & allowed
        for name in sorted(chains):
            partner = name.replace("scan_in", "scan_out")
            if name.startswith("scan_in") and chains[name] != chains.get(partner):
                faults.append(f"{name} and {partner} are on different clocks")

        for text in faults:
            report.note(f"ARC {corner} {text}")
        report.note(f"PINS {corner} {len(pins)}, clocks {' '.join(sorted(clocks))}")
        report.figure(f"liberty_{corner}_faults", len(faults), high=0)

    corners = sorted(shapes)
    for corner in corners[1:]:
        if shapes[corner] != shapes[corners[0]]:
            report.miss(f"liberty_corners: the {corner} view differs in pins or arcs from the {corners[0]} view")


# ------------------------------------------------------------------------------
# Wrapper
# ------------------------------------------------------------------------------

def write_wrapper(options):
    library = read_liberty(options.liberty)
    cell = block_cell(library, options.design)
    types = {group.arguments[0]: group.attributes for group in library.named("type")}
    ports = [(pin.arguments[0], pin.attributes["direction"], "") for pin in cell.named("pin")]
    for bus in cell.named("bus"):
        kind = types[bus.attributes["bus_type"]]
        ports.append((bus.arguments[0], bus.attributes["direction"], f"[{kind['bit_from']}:{kind['bit_to']}] "))
    if not ports:
        raise ValueError(f"{options.liberty} gives {options.design} no ports")
    lines = [f"module {options.design}_wrapper ("]
    lines.append(",\n".join(f"    {way} {width}{name}" for name, way, width in ports))
    lines.append(");")
    lines.append("")
    lines.append(f"    {options.design} u_block (")
    lines.append(",\n".join(f"        .{name}({name})" for name, _, _ in ports))
    lines.append("    );")
    lines.append("")
    lines.append("endmodule")
    with open(options.out, "w") as file:
        file.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Port slacks
# ------------------------------------------------------------------------------

def run_session(options, corner, view, liberty, wrapper, table):
    environment = dict(os.environ, VIEW_CORNER=corner, PORT_VIEW=view, PORT_LIBERTY=liberty,
                       PORT_WRAPPER=wrapper, PORT_TABLE=table)
    log = table.replace(".tsv", ".log")
    if os.path.exists(table):
        os.remove(table)
    with open(log, "w") as file:
        try:
            status = subprocess.run(shlex.split(options.layout) + [options.script], env=environment,
                                    stdout=file, stderr=subprocess.STDOUT, timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"the {view} session at {corner} ran past {options.timeout} s ({log})")
    text = open(log).read()
    if status != 0 or re.search(r"^\[?ERROR", text, re.M):
        raise RuntimeError(f"the {view} session at {corner} failed with status {status} ({log})")
    return read_table(table)


def read_table(path):
    clocks = {}
    ports = {}

    def number(text):
        return None if text in ("INF", "-INF", "inf", "-inf") else float(text)

    for line in open(path):
        words = line.split()
        if len(words) == 6 and words[0] == "clock":
            clocks[words[1]] = {"source": words[2], "period": float(words[3]),
                                "early": float(words[4]), "late": float(words[5])}
        elif len(words) == 6 and words[0] == "port":
            ports[words[1]] = (words[2], number(words[3]), number(words[4]), words[5])
        else:
            raise ValueError(f"{path}: unparsed line {line.strip()!r}")
    if not clocks or not ports:
        raise ValueError(f"{path} lists {len(clocks)} clocks and {len(ports)} ports")
    return clocks, ports


def check_slacks(report, options):
    work = options.work
    os.makedirs(work, exist_ok=True)
    models = corner_files(options.liberty)
    for corner in options.corners:
        if corner not in models:
            raise ValueError(f"no model given for corner {corner}")
        wrapper = os.path.join(work, f"wrapper_{corner}.v")
        write_wrapper(argparse.Namespace(liberty=models[corner], design=options.design, out=wrapper))
        flat_clocks, flat = run_session(options, corner, "flat", models[corner], wrapper,
                                        os.path.join(work, f"flat_{corner}.tsv"))
        model_clocks, model = run_session(options, corner, "model", models[corner], wrapper,
                                          os.path.join(work, f"model_{corner}.tsv"))
        if set(flat) != set(model):
            raise ValueError(f"the flat run times {len(flat)} ports and the model run {len(model)}")
        if set(flat_clocks) != set(model_clocks):
            raise ValueError(f"the runs have the clocks {sorted(flat_clocks)} and {sorted(model_clocks)}")
        for name, clock in sorted(flat_clocks.items()):
            report.note(f"REFERENCE {corner} {name} early {clock['early']:.1f} ps late {clock['late']:.1f} ps")

        worst = {}
        apart = []
        orphans = []
        for name, (way, setup, hold, budget) in sorted(flat.items()):
            if budget != model[name][3]:
                orphans.append(f"{name}: its budget is on {budget} in the flat run and on {model[name][3]} in the model run")
                continue
            for check, value, other in (("setup", setup, model[name][1]), ("hold", hold, model[name][2])):
                if value is None and other is None:
                    continue
                if value is None or other is None:
                    orphans.append(f"{name} {check}: a path in one run only (flat {value}, model {other})")
                    continue
                if budget not in flat_clocks:
                    raise ValueError(f"{name} has paths but no clock")
                # The flat run's budgets count from the reference register's late
                # arrival for input setup and output hold, and from its early
                # arrival otherwise. The model run's budgets count from the clock pin.
                side = {("input", "setup"): "late", ("input", "hold"): "early",
                        ("output", "setup"): "early", ("output", "hold"): "late"}[(way, check)]
                moved = flat_clocks[budget][side] - model_clocks[budget][side]
                if side == "late":
                    moved = -moved
                reason = listed(name, LATENCY_FREE)
                if reason:
                    report.note(f"UNJUDGED {corner} {name} {check}: flat {value:.1f} ps, model {other:.1f} ps ({reason})")
                    continue
                difference = other + moved - value
                share = 100.0 * abs(difference) / flat_clocks[budget]["period"]
                key = f"{way}_{check}"
                if key not in worst or abs(difference) > abs(worst[key][1]):
                    worst[key] = (name, difference, share)
                if share > options.limit_pct:
                    apart.append(f"{name} {check}: flat {value:.1f} ps, model {other + moved:.1f} ps, "
                                  f"{difference:+.1f} ps ({share:.2f}% of the period)")
        if len(worst) != 4:
            raise ValueError(f"{corner}: compared only {sorted(worst)}")
        for key, (name, difference, share) in sorted(worst.items()):
            report.note(f"WORST {corner} {key} {name} {difference:+.1f} ps")
            report.figure(f"port_slack_{corner}_{key}_ps", abs(difference))
        for text in apart + orphans:
            report.note(f"PORT {corner} {text}")
        report.figure(f"port_slack_{corner}_worst_pct", max(share for _, _, share in worst.values()),
                      high=options.limit_pct, unit="%")
        if orphans:
            report.miss(f"port_slack_{corner}_paths: {len(orphans)} port checks differ in their paths or clocks")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef", help="outline, pin edges and layers of the abstract")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--layout", required=True, help="DEF whose DIEAREA is the layout's outline")
    lef.add_argument("--config", nargs="+", required=True, help="flow settings that hold the frozen outline, "
                     "each file replacing settings of those before it")
    lef.add_argument("--site-lef", nargs="+", required=True, help="cell LEF that defines the placement site")
    lef.add_argument("--out", required=True)

    liberty = commands.add_parser("liberty", help="arcs of every port in each corner's model")
    liberty.add_argument("--lef", required=True)
    liberty.add_argument("--liberty", nargs="+", required=True, metavar="CORNER=FILE")
    liberty.add_argument("--out", required=True)

    wrapper = commands.add_parser("wrapper", help="netlist holding the block as its one cell")
    wrapper.add_argument("--liberty", required=True)
    wrapper.add_argument("--out", required=True)

    slacks = commands.add_parser("slacks", help="port slacks through the model against the flat layout")
    slacks.add_argument("--layout", required=True, help="command that runs a layout session script")
    slacks.add_argument("--script", required=True)
    slacks.add_argument("--corners", nargs="+", required=True)
    slacks.add_argument("--liberty", nargs="+", required=True, metavar="CORNER=FILE")
    slacks.add_argument("--work", required=True)
    slacks.add_argument("--limit-pct", type=float, default=2.0, help="widest difference, in percent of the period")
    slacks.add_argument("--timeout", type=float, default=900)
    slacks.add_argument("--out", required=True)
    options = parser.parse_args()

    if options.command == "wrapper":
        write_wrapper(options)
        return
    check = {"lef": check_lef, "liberty": check_liberty, "slacks": check_slacks}[options.command]
    figures.run(options.out, lambda report: check(report, options))


if __name__ == "__main__":
    main()
