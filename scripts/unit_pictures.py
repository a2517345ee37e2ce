# ==============================================================================
# unit_pictures.py
# Placement and clock tree pictures of the final layout
# ==============================================================================

import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ------------------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------------------

Macro = collections.namedtuple("Macro", "width height kind pins")
Component = collections.namedtuple("Component", "master box")
Net = collections.namedtuple("Net", "name use connections")


class Design:
    def __init__(self):
        self.die = None
        self.core = None
        self.components = {}
        self.pins = {}
        self.nets = []


def fail(message):
    print(f"pictures: {message}", file=sys.stderr)
    sys.exit(1)


def need_files(paths):
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing input {path}")


def read_lef(paths):
    macros = {}
    sites = {}
    routing = []
    for path in paths:
        macro = site = pin = layer = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = words[1]
                    macros[macro] = Macro(0.0, 0.0, "", {})
                elif key == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif key == "LAYER" and macro is None and site is None and len(words) == 2:
                    layer = words[1]
                elif key == "TYPE" and layer and words[1] == "ROUTING" and layer not in routing:
                    routing.append(layer)
                elif key == "SIZE" and (macro or site):
                    width, height = float(words[1]), float(words[3])
                    if macro:
                        macros[macro] = macros[macro]._replace(width=width, height=height)
                    else:
                        sites[site] = (width, height)
                elif key == "CLASS" and macro and pin is None:
                    macros[macro] = macros[macro]._replace(kind=words[1])
                elif key == "PIN" and macro:
                    pin = words[1]
                    macros[macro].pins[pin] = ["INPUT", "SIGNAL"]
                elif key == "DIRECTION" and pin:
                    macros[macro].pins[pin][0] = words[1]
                elif key == "USE" and pin:
                    macros[macro].pins[pin][1] = words[1]
                elif key == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = pin = None
                    elif words[1] == site:
                        site = None
                    elif words[1] == layer:
                        layer = None
    if not macros:
        fail("no MACRO in " + " ".join(paths))
    return macros, sites, routing


def def_section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        fail(f"no {name} section in {path}")
    statements = [part.strip() for part in match.group(2).split(";")]
    statements = [part for part in statements if part]
    if len(statements) != int(match.group(1)):
        fail(f"{path}: {name} holds {len(statements)} entries, its header says {match.group(1)}")
    return statements


def read_def(path, macros, sites, with_nets=True):
    with open(path) as file:
        text = file.read()
    design = Design()

    scale = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not scale or not die:
        fail(f"{path}: no UNITS or rectangular DIEAREA")
    unit = float(scale.group(1))
    design.die = db.DBox(*[int(value) / unit for value in die.groups()])

    # core from the rows
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        site, x, y, count, lines, step_x, step_y = row.groups()
        if site not in sites:
            fail(f"{path}: row site {site} is in no LEF")
        width, height = sites[site]
        x, y = int(x) / unit, int(y) / unit
        box = db.DBox(x, y, x + (int(count) - 1) * int(step_x) / unit + width,
                      y + (int(lines) - 1) * int(step_y) / unit + height)
        design.core = box if design.core is None else design.core + box
    if design.core is None:
        fail(f"{path}: no ROW")

    placement = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    for statement in def_section(text, "COMPONENTS", path):
        words = statement.split(None, 3)
        name, master = words[1], words[2]
        if master not in macros:
            fail(f"{path}: {name} is a {master}, which no LEF holds")
        where = placement.search(statement)
        if not where:
            fail(f"{path}: {name} is not placed")
        x, y = int(where.group(1)) / unit, int(where.group(2)) / unit
        width, height = macros[master].width, macros[master].height
        if where.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        design.components[name] = Component(master, db.DBox(x, y, x + width, y + height))

    for statement in def_section(text, "PINS", path):
        name = statement.split()[1]
        net = re.search(r"\+ NET (\S+)", statement)
        where = placement.search(statement)
        if not net or not where:
            fail(f"{path}: pin {name} has no net or is not placed")
        design.pins[name] = (net.group(1), db.DPoint(int(where.group(1)) / unit, int(where.group(2)) / unit))

    if with_nets:
        for statement in def_section(text, "NETS", path):
            head, rest = (re.split(r"\s\+\s", statement, maxsplit=1) + [""])[:2]
            name = head.split()[1]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            for instance, pin in connections:
                if instance != "PIN" and instance not in design.components:
                    fail(f"{path}: net {name} reaches {instance}, which is no component")
            use = re.search(r"(?:^|\s)USE (\w+)", rest)
            design.nets.append(Net(name, use.group(1) if use else "SIGNAL", connections))
    return design


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Connectivity and units
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, macros):
        self.driver = {}
        self.loads = {}
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.clock_cells = set()
        for index, net in enumerate(design.nets):
            sinks = []
            for instance, pin in net.connections:
                if instance == "PIN":
                    continue
                direction = macros[design.components[instance].master].pins.get(pin)
                if direction is None:
                    fail(f"net {net.name} reaches pin {pin} of {instance}, which its LEF lacks")
                if direction[0] == "OUTPUT":
                    self.driver[index] = instance
                    self.outputs[instance].append(index)
                    if net.use == "CLOCK":
                        self.clock_cells.add(instance)
                else:
                    sinks.append((instance, pin))
                    self.inputs[instance].append(index)
            self.loads[index] = sinks
        self.cells = set(self.inputs) | set(self.outputs)


UNIT_PREFIXES = [("u_capture.", "capture"), ("u_broadcast.", "broadcast"), ("u_metric.", "metric"),
                 ("u_refine.", "refinement"), ("u_sequencer.", "sequencer"), ("u_registers.", "registers"),
                 ("u_core_reset.", "other"), ("u_axi_reset.", "other")]
LANE_PREFIX = re.compile(r"g_lane\[(\d+)\]\.u_lane\.")
PASSIVE = ("clock tree", "other")


# Only registers, wrappers and macros keep their hierarchical names in the flat
# netlist. Every other cell takes the unit that most of its loads belong to,
# and failing that the unit of its drivers. Scan inputs count for little,
# because the chains are stitched by location across units.
def assign_units(netlist):
    units = {}
    for name in netlist.cells:
        text = plain(name)
        lane = LANE_PREFIX.match(text)
        if name in netlist.clock_cells:
            units[name] = "clock tree"
        elif lane:
            units[name] = f"lane {int(lane.group(1))}"
        else:
            for prefix, unit in UNIT_PREFIXES:
                if text.startswith(prefix):
                    units[name] = unit
                    break

    def spread(neighbours, voters):
        frontier = [name for name, unit in units.items() if unit not in PASSIVE]
        while frontier:
            candidates = {cell for known in frontier for cell in neighbours(known) if cell not in units}
            found = {}
            for cell in sorted(candidates):
                votes = collections.Counter()
                for other, weight in voters(cell):
                    unit = units.get(other)
                    if unit and unit not in PASSIVE:
                        votes[unit] += weight
                if votes:
                    found[cell] = min(votes, key=lambda unit: (-votes[unit], unit))
            units.update(found)
            frontier = list(found)

    spread(lambda cell: [netlist.driver[net] for net in netlist.inputs[cell] if net in netlist.driver],
           lambda cell: [(load, 0.1 if pin == "SI" else 1.0)
                         for net in netlist.outputs[cell] for load, pin in netlist.loads[net]])
    spread(lambda cell: [load for net in netlist.outputs[cell] for load, _ in netlist.loads[net]],
           lambda cell: [(netlist.driver[net], 1.0) for net in netlist.inputs[cell] if net in netlist.driver])

    for name in netlist.cells:
        units.setdefault(name, "other")
    return units


def unit_order(units):
    lanes = sorted({unit for unit in units.values() if unit.startswith("lane ")}, key=lambda unit: int(unit[5:]))
    return ["capture", "broadcast"] + lanes + ["metric", "refinement", "sequencer", "registers"] + list(PASSIVE)


# ------------------------------------------------------------------------------
# Centroids
# ------------------------------------------------------------------------------

def percentile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


def unit_statistics(design, macros, units):
    origin = design.core.p1
    cells = collections.defaultdict(list)
    for name, unit in units.items():
        component = design.components[name]
        if macros[component.master].kind != "BLOCK":
            cells[unit].append(component.box)
    table = {}
    for unit in unit_order(units):
        boxes = cells.get(unit)
        if not boxes:
            continue
        area = sum(box.area() for box in boxes)
        x = sum(box.center().x * box.area() for box in boxes) / area - origin.x
        y = sum(box.center().y * box.area() for box in boxes) / area - origin.y
        xs = [box.center().x - origin.x for box in boxes]
        ys = [box.center().y - origin.y for box in boxes]
        table[unit] = dict(cells=len(boxes), area=area, x=x, y=y,
                           x_low=percentile(xs, 0.1), x_high=percentile(xs, 0.9),
                           y_low=percentile(ys, 0.1), y_high=percentile(ys, 0.9))
    return table


def write_statistics(table, design, path):
    lines = [f"core {design.core.width():.2f} x {design.core.height():.2f} um, "
             f"coordinates from its lower left corner, area-weighted centroids, 10th to 90th percentile spans",
             "",
             f"{'unit':<12} {'cells':>6} {'area um2':>9} {'x um':>7} {'y um':>7} {'x span um':>14} {'y span um':>14}"]
    for unit, row in table.items():
        lines.append(f"{unit:<12} {row['cells']:>6} {row['area']:>9.1f} {row['x']:>7.1f} {row['y']:>7.1f} "
                     f"{row['x_low']:>6.1f} {row['x_high']:>6.1f}  {row['y_low']:>6.1f} {row['y_high']:>6.1f}")

    if "refinement" in table:
        target = table["refinement"]
        distance = {unit: ((row["x"] - target["x"]) ** 2 + (row["y"] - target["y"]) ** 2) ** 0.5
                    for unit, row in table.items() if unit.startswith("lane ")}
        ranked = sorted(distance, key=distance.get)
        lines += ["", "lanes by distance to the refinement centroid", "",
                  f"{'rank':>4}  {'lane':<8} {'distance um':>11}"]
        lines += [f"{rank:>4}  {unit:<8} {distance[unit]:>11.1f}" for rank, unit in enumerate(ranked)]

    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

GENERATOR = db.TextGenerator.default_generator()


def colour(text):
    return int(text.lstrip("#"), 16)


def blend(start, end, share):
    first, second = colour(start), colour(end)
    channels = [round(((first >> shift) & 255) * (1 - share) + ((second >> shift) & 255) * share)
                for shift in (16, 8, 0)]
    return "#" + "".join(f"{channel:02x}" for channel in channels)


class Picture:
    def __init__(self, die, legend_width, width=900, margin=2.0):
        self.pixel = (die.width() + 2 * margin + legend_width) / width
        self.width = width
        self.height = int((die.height() + 2 * margin) / self.pixel + 0.999)
        left, bottom = die.left - margin, die.bottom - margin
        self.frame = db.DBox(left, bottom, left + width * self.pixel, bottom + self.height * self.pixel)
        self.legend = db.DPoint(die.right + 2 * margin + 2.0, die.top)
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.images = []

    # Layers draw in the order in which they are made, the last on top.
    def layer(self, fill, frame=None, hollow=False, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, colour(fill), colour(frame or fill), 1 if hollow else 0, width))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def line(self, layer, start, end, width):
        self.top.shapes(layer).insert(db.DPath([start, end], width))

    def diamond(self, layer, centre, size):
        half = size / 2
        points = [db.DPoint(centre.x - half, centre.y), db.DPoint(centre.x, centre.y + half),
                  db.DPoint(centre.x + half, centre.y), db.DPoint(centre.x, centre.y - half)]
        self.top.shapes(layer).insert(db.DPolygon(points))

    def text(self, layer, string, point, height, centred=False, vertical=False, backing=None):
        dbu = self.layout.dbu
        region = GENERATOR.text(string.upper(), dbu, height / GENERATOR.dheight())
        if vertical:
            region.transform(db.Trans(db.Trans.R90))
        bounds = region.bbox()
        left = bounds.center().x if centred else bounds.left
        region.move(round(point.x / dbu) - left, round(point.y / dbu) - bounds.center().y)
        self.top.shapes(layer).insert(region)
        if backing is not None:
            self.top.shapes(backing).insert(region.bbox().enlarged(round(0.35 * height / dbu)))
        return region.bbox().to_dtype(dbu)

    def legend_title(self, layer, string):
        self.text(layer, string, self.legend + db.DVector(0, -2.0), 2.8)
        self.legend += db.DVector(0, -6.5)

    def legend_entry(self, swatch, text_layer, string, marker="box"):
        centre = self.legend + db.DVector(1.8, 0)
        if marker == "diamond":
            self.diamond(swatch, centre, 2.6)
        elif marker == "small diamond":
            self.diamond(swatch, centre, 1.3)
        elif marker == "small box":
            self.box(swatch, db.DBox(centre.x - 0.5, centre.y - 0.5, centre.x + 0.5, centre.y + 0.5))
        else:
            self.box(swatch, db.DBox(centre.x - 1.8, centre.y - 1.1, centre.x + 1.8, centre.y + 1.1))
        self.text(text_layer, string, self.legend + db.DVector(5.0, 0), 2.2)
        self.legend += db.DVector(0, -4.6)

    def image(self, red, green, blue, columns, rows, origin):
        trans = db.DCplxTrans(self.pixel, 0, False, origin.x, origin.y)
        self.images.append(lay.Image(columns, rows, trans, red, green, blue))

    def save(self, path, oversampling=2):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.clear_layers()
        for index, fill, frame, dither, width in self.styles:
            info = self.layout.get_info(index)
            node = lay.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = dither
            node.width = width
            view.insert_layer(view.end_layers(), node)
        for image in self.images:
            view.insert_image(image)
        view.max_hier()
        view.save_image_with_options(path, self.width, self.height, 0, oversampling, 0, self.frame, False)
        if not os.path.isfile(path):
            fail(f"no picture written to {path}")
        print(f"pictures: {path} {self.width} x {self.height} px, {os.path.getsize(path) // 1024} kB")


def outlines(picture, design):
    core = picture.layer("#a0a0a0", hollow=True)
    die = picture.layer("#000000", hollow=True)
    picture.box(core, design.core)
    picture.box(die, design.die)


def sram_label(name):
    parts = [part[2:] if part.startswith("u_") else part for part in plain(name).split(".")[:-1]]
    return [part.replace("_", " ") for part in parts[-2:]]


def srams(design, macros):
    return {name: component.box for name, component in sorted(design.components.items())
            if macros[component.master].kind == "BLOCK"}


def draw_srams(picture, design, macros, fill, frame, text_colour=None, hollow=False):
    layer = picture.layer(fill, frame, hollow=hollow)
    words = picture.layer(text_colour) if text_colour else None
    for name, box in srams(design, macros).items():
        picture.box(layer, box)
        if words is None:
            continue
        # the upper part of a wide macro, to keep its middle free for other labels
        vertical = box.height() > 1.5 * box.width()
        middle = box.center() if vertical else box.center() + db.DVector(0, 0.2 * box.height())
        lines = sram_label(name)
        for row, string in enumerate(lines):
            offset = (row - (len(lines) - 1) / 2) * 2.8
            shift = db.DVector(offset, 0) if vertical else db.DVector(0, -offset)
            picture.text(words, string, middle + shift, 2.0, centred=True, vertical=vertical)


# ------------------------------------------------------------------------------
# Placement by unit
# ------------------------------------------------------------------------------

FIXED_COLOURS = {"capture": "#d62728", "broadcast": "#ff7f0e", "metric": "#8c564b", "refinement": "#e377c2",
                 "sequencer": "#9467bd", "registers": "#bcbd22", "clock tree": "#505050", "other": "#b4b4b4"}


# Neighbouring lanes alternate between blue and green, darker to lighter
# with the lane number, so that two adjacent lanes never share a hue.
def unit_colours(order):
    lanes = [unit for unit in order if unit.startswith("lane ")]
    colours = dict(FIXED_COLOURS)
    steps = max(1, (len(lanes) - 1) // 2)
    for index, unit in enumerate(lanes):
        share = (index // 2) / steps
        colours[unit] = blend("#08306b", "#9ecae1", share) if index % 2 == 0 else blend("#00441b", "#a1d99b", share)
    return colours


def draw_placement(design, macros, units, table, path):
    picture = Picture(design.die, legend_width=44)
    outlines(picture, design)
    order = unit_order(units)
    colours = unit_colours(order)
    layers = {unit: picture.layer(colours[unit]) for unit in order}
    for name, unit in units.items():
        component = design.components[name]
        if macros[component.master].kind != "BLOCK":
            picture.box(layers[unit], component.box)
    draw_srams(picture, design, macros, "#ececec", "#303030", "#606060")

    # unit names at their centroids
    backing = picture.layer("#202020")
    names = picture.layer("#ffffff")
    words = picture.layer("#000000")
    origin = design.core.p1
    for unit, row in table.items():
        if unit in PASSIVE:
            continue
        name = unit[5:] if unit.startswith("lane ") else unit
        picture.text(names, name, db.DPoint(row["x"] + origin.x, row["y"] + origin.y), 1.8,
                     centred=True, backing=backing)

    picture.legend_title(words, "placement by unit")
    for unit in order:
        count = table[unit]["cells"] if unit in table else 0
        picture.legend_entry(layers[unit], words, f"{unit} {count}")
    picture.legend_entry(picture.layer("#ececec", "#303030"), words, "SRAM")
    picture.save(path)


# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

CLOCK_COLOURS = [("#0b3d91", "#b3c9ee"), ("#c45100", "#f6c39d")]


# Each clock is followed from its port through every cell that drives a clock
# net. A tree cell drives further clock cells, a leaf cell drives sinks only.
def trace_clocks(design, netlist):
    net_index = {net.name: index for index, net in enumerate(design.nets)}
    clocks = []
    for port, (name, place) in sorted(design.pins.items()):
        index = net_index.get(name)
        if index is None or design.nets[index].use != "CLOCK":
            continue
        edges = []
        drivers = {}
        sinks = {}
        queue = collections.deque([(index, place, None, 0)])
        while queue:
            net, start, source, level = queue.popleft()
            for load, _ in netlist.loads[net]:
                end = design.components[load].box.center()
                edges.append((start, end, source, load))
                if load not in netlist.clock_cells:
                    sinks[load] = level
                elif load not in drivers:
                    drivers[load] = level + 1
                    for following in netlist.outputs[load]:
                        if design.nets[following].use == "CLOCK":
                            queue.append((following, end, load, level + 1))
        tree = {source for _, _, source, load in edges if load in drivers and source}
        clocks.append(dict(port=port, place=place, edges=edges, drivers=drivers, sinks=sinks, tree=tree))
    if not clocks or len(clocks) > len(CLOCK_COLOURS):
        fail(f"{len(clocks)} clock ports, the picture has colours for 1 to {len(CLOCK_COLOURS)}")
    return sorted(clocks, key=lambda clock: -len(clock["sinks"]))


def draw_clocks(design, macros, netlist, path):
    clocks = trace_clocks(design, netlist)
    picture = Picture(design.die, legend_width=44)
    outlines(picture, design)
    draw_srams(picture, design, macros, "#f6f6f6", "#9a9a9a")

    # light to dark, so that the upper levels of the trees stay on top
    styles = [dict() for _ in clocks]
    for key, width, share in (("sink", 0.1, 0.0), ("branch", 0.18, 0.5), ("trunk", 0.45, 1.0)):
        for style, (dark, light) in zip(styles, CLOCK_COLOURS):
            style[key] = picture.layer(blend(light, dark, share))
            style[key + " width"] = width
    for style, (dark, light) in zip(styles, CLOCK_COLOURS):
        style["cell"] = picture.layer(dark, "#000000")
    words = picture.layer("#000000")

    def is_gate(cell):
        return "GCLK" in macros[design.components[cell].master].pins

    picture.legend_title(words, "clock trees")
    for clock, style in zip(clocks, styles):
        for start, end, source, load in clock["edges"]:
            kind = "trunk" if load in clock["tree"] else "branch" if load in clock["drivers"] else "sink"
            picture.line(style[kind], start, end, style[kind + " width"])
            if kind == "sink":
                picture.box(style["sink"], db.DBox(end.x - 0.25, end.y - 0.25, end.x + 0.25, end.y + 0.25))
        for cell in clock["drivers"]:
            centre = design.components[cell].box.center()
            size = 1.9 if cell in clock["tree"] else 0.9
            if is_gate(cell):
                picture.diamond(style["cell"] if cell in clock["tree"] else style["trunk"], centre, size * 1.4)
            else:
                layer = style["cell"] if cell in clock["tree"] else style["trunk"]
                picture.box(layer, db.DBox(centre.x - size / 2, centre.y - size / 2,
                                           centre.x + size / 2, centre.y + size / 2))
        inside = 1.0 if clock["place"].y < design.die.center().y else -1.0
        picture.text(words, clock["port"], clock["place"] + db.DVector(1.5, 3.0 * inside), 2.0)

        tree_gates = sum(1 for cell in clock["tree"] if is_gate(cell))
        leaf = [cell for cell in clock["drivers"] if cell not in clock["tree"]]
        leaf_gates = sum(1 for cell in leaf if is_gate(cell))
        levels = clock["sinks"].values()
        picture.text(words, clock["port"], picture.legend, 2.4)
        picture.legend += db.DVector(0, -4.6)
        picture.legend_entry(style["cell"], words, f"tree buffers {len(clock['tree']) - tree_gates}")
        picture.legend_entry(style["cell"], words, f"tree gates {tree_gates}", marker="diamond")
        picture.legend_entry(style["trunk"], words, f"leaf buffers {len(leaf) - leaf_gates}", marker="small box")
        picture.legend_entry(style["trunk"], words, f"leaf gates {leaf_gates}", marker="small diamond")
        picture.legend_entry(style["sink"], words, f"sinks {len(clock['sinks'])}")
        picture.legend += db.DVector(0, -2.0)
        print(f"clock {clock['port']}: {len(clock['tree'])} tree cells ({tree_gates} gates), "
              f"{len(leaf)} leaf cells ({leaf_gates} gates), {len(clock['sinks'])} sinks, "
              f"{min(levels, default=0)} to {max(levels, default=0)} cells from port to sink")
    picture.save(path)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Placement by unit and clock trees of a routed DEF")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder for the pictures and the centroid table")
    args = parser.parse_args()

    need_files([args.layout] + args.lef)
    macros, sites, _ = read_lef(args.lef)
    design = read_def(args.layout, macros, sites)
    netlist = Netlist(design, macros)
    units = assign_units(netlist)
    os.makedirs(args.out, exist_ok=True)

    table = unit_statistics(design, macros, units)
    write_statistics(table, design, os.path.join(args.out, "unit_centroids.txt"))
    draw_placement(design, macros, units, table, os.path.join(args.out, "placement.png"))
    draw_clocks(design, macros, netlist, os.path.join(args.out, "clock_trees.png"))


if __name__ == "__main__":
    main()
