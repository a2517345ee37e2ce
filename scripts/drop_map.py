#!/usr/bin/env python3
# ==============================================================================
# drop_map.py
# Picture of the static drop of each supply net
# ==============================================================================

import argparse
import math
import os
import sys

import klayout.db as db
import klayout.lay as lay

LEVELS = ["#2c4a9e", "#2f6fb3", "#3b93c0", "#54b4b4", "#7cc99a", "#a9d77e",
          "#d2e06a", "#f0d45a", "#f6ae4b", "#ef8140", "#e0533a", "#c42a35"]
TILE_UM = 1.08
GAP_UM = 20.0


class MapError(Exception):
    pass


def read_session(path):
    die = None
    macros = []
    volts = {}
    feeds = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["die"] and len(words) == 5:
                die = [float(value) for value in words[1:]]
            elif words[:1] == ["sram"] and len(words) == 9:
                macros.append([float(value) for value in words[5:]])
            elif words[:1] == ["supply"] and len(words) == 4:
                volts[words[1]] = float(words[3])
            elif words[:1] == ["source"] and len(words) == 6:
                feeds.setdefault(words[1], []).append((float(words[3]), float(words[4])))
    if die is None or not volts:
        raise MapError(f"{path} gives no die area or no supply")
    return die, macros, volts, feeds


# Drop of each node from its net's own voltage, so ground bounce counts too
def read_drops(path, net_volts):
    nodes = []
    with open(path) as file:
        header = file.readline().strip().split(",")
        if header[-3:] != ["X location", "Y location", "Voltage"]:
            raise MapError(f"{path} has no voltage columns")
        for line in file:
            fields = line.rstrip("\n").rsplit(",", 3)
            x, y, volts = float(fields[1]), float(fields[2]), float(fields[3])
            nodes.append((x, y, abs(net_volts - volts)))
    if not nodes:
        raise MapError(f"{path} holds no nodes")
    return nodes


def draw(options):
    die, macros, volts, feeds = read_session(options.log)
    supply = max(volts.values())
    panels = [(net, read_drops(os.path.join(options.voltage_dir, f"{net}.voltage.csv"), level))
              for net, level in volts.items()]

    worst = max(drop for _, nodes in panels for _, _, drop in nodes)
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

    # Tiles of each net, the worst node of a tile giving its colour
    for index, (net, nodes) in enumerate(panels):
        offset = index * (width + GAP_UM)
        tiles = {}
        for x, y, drop in nodes:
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
        for x, y in feeds.get(net, []):
            cell.shapes(feed_layer).insert(box(offset + x - die[0] - 0.8, y - die[1] - 0.8,
                                               offset + x - die[0] + 0.8, y - die[1] + 0.8))
        x, y, drop = max(nodes, key=lambda node: node[2])
        cell.shapes(marker).insert(box(offset + x - die[0] - 1.5, y - die[1] - 1.5,
                                       offset + x - die[0] + 1.5, y - die[1] + 1.5))
        caption = f"{net}  worst {drop * 1e3:.2f} mV ({100 * drop / supply:.2f} %)"
        cell.shapes(label).insert(db.Text(caption, db.Trans(round(offset * 1000), round((height + 4) * 1000))))

    # Colour bar
    bar_left = len(panels) * (width + GAP_UM) - GAP_UM / 2
    step = height / len(LEVELS)
    for index, layer in enumerate(level_layers):
        cell.shapes(layer).insert(box(bar_left, index * step, bar_left + 6, (index + 1) * step))
    for value in (0, top_mv / 2, top_mv):
        text = f"{value:g} mV"
        cell.shapes(label).insert(db.Text(text, db.Trans(round((bar_left + 8) * 1000),
                                                         round(value / top_mv * height * 1000))))

    # An undrawn box widens the fitted view to the captions and the bar's labels.
    cell.shapes(canvas).insert(box(0, 0, bar_left + 26, height + 8))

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
    print(f"drop_map: {options.image}, scale 0 to {top_mv:g} mV")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the IR session, for the die and the SRAMs")
    parser.add_argument("--voltage-dir", required=True, help="folder of NET.voltage.csv for each supply net")
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=960)
    parser.add_argument("--height", type=int, default=360)
    options = parser.parse_args()
    try:
        draw(options)
    except (OSError, ValueError, IndexError, MapError) as error:
        sys.exit(f"drop_map: {error}")


if __name__ == "__main__":
    main()
