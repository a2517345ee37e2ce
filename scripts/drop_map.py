#!/usr/bin/env python3
# ==============================================================================
# drop_map.py
# Map of the sign-off's static drop on each rail
# ==============================================================================

import argparse
import hashlib
import json
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

LEVELS = ["#2c4a9e", "#2f6fb3", "#3b93c0", "#54b4b4", "#7cc99a", "#a9d77e",
          "#d2e06a", "#f0d45a", "#f6ae4b", "#ef8140", "#e0533a", "#c42a35"]
TILE_UM = 1.08
GAP_UM = 20.0
TITLE_UM = 24.0

VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
DROP_ITEM = re.compile(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \([-0-9.]+, [-0-9.]+\)$")
SOURCE_BOX = re.compile(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')
SURVEY_KINDS = {"block", "layer", "row", "master", "term", "instance", "net", "port", "pin", "wire"}


class MapError(Exception):
    pass


# ------------------------------------------------------------------------------
# Sign-off report
# ------------------------------------------------------------------------------

def read_report(folder, layout):
    path = os.path.join(folder, "report.json")
    with open(path) as file:
        report = json.load(file)

    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        raise MapError(f"{path} holds no ir check that ran")
    rails = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        match = DROP_ITEM.match(item.get("text", ""))
        if not name.startswith("drop/") or not match:
            raise MapError(f"{path}: unread ir item {name}: {item.get('text')}")
        rails[name[len("drop/"):]] = {"percent": match[1], "limit": match[2], "millivolts": match[3],
                                      "node": match[4]}
    if not rails:
        raise MapError(f"{path}: the ir check lists no rail")

    power_items = report.get("checks", {}).get("power", {}).get("items", [])
    power = {item.get("name"): item.get("text") for item in power_items}
    if not power.get("total"):
        raise MapError(f"{path}: the power check gives no total")

    # A run folder is emptied only by the next sign-off run, so it can hold the
    # analysis of an older layout than the one in the build.
    if layout:
        digest = hashlib.sha256()
        with open(layout, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
        judged = [value for key, value in report.get("inputs", {}).items() if key.endswith(".def")]
        if digest.hexdigest() not in judged:
            raise MapError(f"{path} judged another layout than {layout}")

    return report, check["status"], rails, power["total"]


# ------------------------------------------------------------------------------
# Die, SRAMs and supply pins of the database the check read
# ------------------------------------------------------------------------------

def read_survey(path):
    units = None
    die = None
    blocks = set()
    macros = []
    pins = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.rstrip("\n").split("\t")
            kind = words[0]
            if kind not in SURVEY_KINDS:
                raise MapError(f"{path}:{number}: unread line")
            try:
                if kind == "block":
                    units = float(words[1])
                    die = [float(value) / units for value in words[3:7]]
                elif kind == "master" and words[2] == "BLOCK":
                    blocks.add(words[1])
                elif kind == "instance":
                    if len(words) < 8 or len(words) % 2:
                        raise ValueError
                    if words[2] in blocks:
                        macros.append([float(value) / units for value in words[4:8]])
                    for net in words[9::2]:
                        pins.setdefault(net, set()).add(words[1])
            except (ValueError, IndexError, TypeError):
                raise MapError(f"{path}:{number}: unread line") from None
    if die is None or len(die) != 4:
        raise MapError(f"{path} gives no die area")
    return units, die, macros, pins


# ------------------------------------------------------------------------------
# Analysis of each rail
# ------------------------------------------------------------------------------

def read_setup(path, units):
    volts = None
    feeds = None
    with open(path) as file:
        for line in file:
            if line.startswith("set ::so::volts "):
                volts = float(line.split()[2].strip('"'))
            elif line.startswith("set ::so::sources "):
                feeds = [((int(left) + int(right)) / 2 / units, (int(bottom) + int(top)) / 2 / units)
                         for _, left, bottom, right, top in SOURCE_BOX.findall(line)]
    if volts is None or not feeds:
        raise MapError(f"{path} gives no supply voltage or no feed points")
    return volts, feeds


def read_solution(path):
    with open(path) as file:
        lines = file.read().splitlines()
    if "SCRIPT FINISHED" not in lines:
        raise MapError(f"{path} has no end")
    fields = {}
    for line in lines:
        key, colon, value = line.partition(":")
        if colon and value.split():
            fields[key.strip()] = value.split()[0]
    try:
        return float(fields["Supply voltage"]), float(fields["Worstcase IR drop"])
    except (KeyError, ValueError):
        raise MapError(f"{path} holds no solution") from None


# Drop of each pin from its net's own voltage, so ground bounce counts too
def read_drops(path, net_volts, expected):
    nodes = {}
    with open(path) as file:
        if file.readline().rstrip("\n") != VOLTAGE_HEADER:
            raise MapError(f"{path} has no voltage columns")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").rsplit(",", 5)
            try:
                if not line.endswith("\n") or len(fields) != 6:
                    raise ValueError
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
                if not all(map(math.isfinite, (x, y, volts))) or fields[0] in nodes:
                    raise ValueError
            except ValueError:
                raise MapError(f"{path}:{number}: unread line") from None
            nodes[fields[0]] = (x, y, abs(net_volts - volts))

    missing = expected - nodes.keys()
    if missing:
        raise MapError(f"{path} gives no voltage for {len(missing)} of the {len(expected)} instances "
                       f"on the net, such as {min(missing)}")
    if nodes.keys() - expected:
        raise MapError(f"{path} has instances that the database does not connect to the net")
    return nodes


def read_rail(folder, net, rail, units, pins):
    supply, feeds = read_setup(os.path.join(folder, "ir", f"{net}.tcl"), units)
    solved_volts, solved_drop = read_solution(os.path.join(folder, "ir", f"{net}.log"))

    # The log rounds the net's voltage to three digits, so it only tells a
    # power net from a ground net.
    if solved_volts == 0:
        volts = 0.0
    elif abs(solved_volts - supply) <= 0.01 * supply:
        volts = supply
    else:
        raise MapError(f"{net}: the solver ran at {solved_volts} V, and the supply is {supply} V")
    path = os.path.join(folder, "ir", f"{net}.voltage.csv")
    nodes = read_drops(path, volts, pins.get(net, set()))

    # The pin list must be the one that gave the check's figures.
    worst = max(drop for _, _, drop in nodes.values())
    scale = 10 ** math.floor(math.log10(solved_drop)) if solved_drop > 0 else 1e-6
    if abs(worst - solved_drop) > 0.0051 * scale:
        raise MapError(f"{path}: worst drop {worst * 1e3:.3f} mV, "
                       f"but the solver's log gives {solved_drop * 1e3:.3f} mV")
    if abs(worst * 1e3 - float(rail["millivolts"])) > 0.051:
        raise MapError(f"{path}: worst drop {worst * 1e3:.3f} mV, but the ir check gives {rail['millivolts']} mV")

    # The report may print an instance name without the escapes of the database.
    plain = rail["node"].replace("\\", "")
    node = next((name for name in nodes if name.replace("\\", "") == plain), None)
    if node is None or nodes[node][2] < worst - 1e-6:
        raise MapError(f"{path}: the ir check's worst node {rail['node']} is not the worst")
    return supply, feeds, nodes, node


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

def draw(options):
    report, status, rails, power = read_report(options.signoff, options.layout)
    units, die, macros, pins = read_survey(os.path.join(options.signoff, "placement", "survey.tsv"))
    panels = []
    for net, rail in rails.items():
        panels.append((net, rail, *read_rail(options.signoff, net, rail, units, pins)))
    supply = max(panel[2] for panel in panels)
    if supply <= 0:
        raise MapError("no rail has a supply voltage")

    worst = max(drop for panel in panels for _, _, drop in panel[4].values())
    top_mv = max(1.0, math.ceil(worst * 1e3))
    width = die[2] - die[0]
    height = die[3] - die[1]

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("drop_map")
    level_layers = [layout.layer(index + 1, 0) for index in range(len(LEVELS))]
    outline = layout.layer(100, 0)
    macro_layer = layout.layer(101, 0)
    marker = layout.layer(102, 0)
    label = layout.layer(103, 0)
    canvas = layout.layer(104, 0)
    feed_layer = layout.layer(105, 0)

    def box(left, bottom, right, top):
        return db.Box(round(left * 1000), round(bottom * 1000), round(right * 1000), round(top * 1000))

    def text(string, x, y):
        cell.shapes(label).insert(db.Text(string, db.Trans(round(x * 1000), round(y * 1000))))

    # Tiles of each rail, the worst pin of a tile giving its colour
    for index, (net, rail, _, feeds, nodes, node) in enumerate(panels):
        offset = index * (width + GAP_UM)
        tiles = {}
        for x, y, drop in nodes.values():
            key = (int((x - die[0]) / TILE_UM), int((y - die[1]) / TILE_UM))
            tiles[key] = max(tiles.get(key, 0.0), drop)
        regions = [db.Region() for _ in LEVELS]
        for (column, row), drop in tiles.items():
            level = min(len(LEVELS) - 1, int(drop * 1e3 / top_mv * len(LEVELS)))
            left = offset + column * TILE_UM
            bottom = row * TILE_UM
            regions[level].insert(box(left, bottom, left + TILE_UM, bottom + TILE_UM))
        for layer, region in zip(level_layers, regions):
            cell.shapes(layer).insert(region.merged())

        cell.shapes(outline).insert(box(offset, 0, offset + width, height))
        for left, bottom, right, top in macros:
            cell.shapes(macro_layer).insert(box(offset + left - die[0], bottom - die[1],
                                                offset + right - die[0], top - die[1]))
        for x, y in feeds:
            cell.shapes(feed_layer).insert(box(offset + x - die[0] - 0.8, y - die[1] - 0.8,
                                               offset + x - die[0] + 0.8, y - die[1] + 0.8))
        x, y, _ = nodes[node]
        cell.shapes(marker).insert(box(offset + x - die[0] - 1.5, y - die[1] - 1.5,
                                       offset + x - die[0] + 1.5, y - die[1] + 1.5))
        text(f"{net}  worst {rail['millivolts']} mV at {rail['node']}", offset, height + 4)

    # Title
    folder = os.path.normpath(options.signoff)
    run = ", release run" if report.get("release") else ""
    worst_text = ", ".join(f"{net} {rail['percent']} % ({rail['millivolts']} mV)" for net, rail in rails.items())
    limits = " / ".join(sorted({rail["limit"] for rail in rails.values()}))
    text(f"Static IR drop of the sign-off's ir check ({status}), read from {folder}{run}", 0, height + TITLE_UM)
    text(f"Worst drop {worst_text}, limit {limits} % of {supply:g} V", 0, height + TITLE_UM - 6)
    text(f"Power {power}", 0, height + TITLE_UM - 12)
    text("Black squares are feed points, and the framed square is the worst pin.", 0, -8)

    # Colour bar
    bar_left = len(panels) * (width + GAP_UM) - GAP_UM / 2
    step = height / len(LEVELS)
    for index, layer in enumerate(level_layers):
        cell.shapes(layer).insert(box(bar_left, index * step, bar_left + 6, (index + 1) * step))
    for value in (0, top_mv / 2, top_mv):
        text(f"{value:g} mV", bar_left + 8, value / top_mv * height)

    # An undrawn box widens the fitted view to the title and the bar's labels.
    cell.shapes(canvas).insert(box(0, -10, bar_left + 26, height + TITLE_UM + 4))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "4")
    index = view.show_layout(layout, False)
    view.clear_layers()

    def show(number, color, dither, frame=None):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = int(color[1:], 16)
        node.frame_color = int((frame or color)[1:], 16)
        node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    for number, color in enumerate(LEVELS, start=1):
        show(number, color, 0)
    show(100, "#000000", 1)
    show(101, "#ffffff", 1, "#404040")
    show(102, "#000000", 1, "#000000")
    show(103, "#000000", 1)
    show(105, "#000000", 0)

    view.max_hier()
    view.zoom_fit()
    view.save_image(options.image, options.width, options.height)
    print(f"drop_map: {options.image}, {worst_text}, scale 0 to {top_mv:g} mV")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="run folder of the sign-off command")
    parser.add_argument("--layout", help="DEF that the sign-off must have judged")
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=960)
    parser.add_argument("--height", type=int, default=440)
    options = parser.parse_args()
    try:
        draw(options)
    except (OSError, ValueError, IndexError, KeyError, MapError) as error:
        sys.exit(f"drop_map: {error}")


if __name__ == "__main__":
    main()
