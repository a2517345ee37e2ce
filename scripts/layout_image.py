# ==============================================================================
# layout_image.py
# Routing picture of the final layout
# ==============================================================================

import argparse

import klayout.db as db
import numpy

from unit_pictures import Picture, draw_srams, fail, need_files, outlines, read_def, read_lef, srams

# Colour of each signal layer, lowest first. A layer is fully opaque where its
# wires cover FULL_DENSITY of the area, which only the busiest spots reach.
LAYER_COLOURS = {"M1": "#606060", "M2": "#1f6fb4", "M3": "#2a9d3a", "M4": "#d62728", "M5": "#8a4fc4",
                 "M6": "#c77c0e", "M7": "#0f9fb0", "M8": "#9a9a20", "M9": "#b0558a"}
FULL_DENSITY = 0.4
SIGNAL_OPACITY = 0.5
SUPPLY_COLOUR = "#909090"
SUPPLY_OPACITY = 0.25
SUPPLY = ".SUPPLY"
SRAM_FILL = "#dedede"


def wire_boxes(layout, name):
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            for shape in top.shapes(index).each():
                box = shape.dbbox()
                boxes.append((box.left, box.bottom, box.right, box.top))
    return numpy.array(boxes, dtype=float).reshape(-1, 4)


# Share of each pixel that a layer's wires cover. The boxes are drawn on a grid
# four times finer than the picture, and each carries the weight of its true
# area, so that wires far thinner than a pixel still add up correctly.
def wire_density(boxes, origin, pixel, columns, rows, split=4):
    step = pixel / split
    width, height = columns * split, rows * split
    left = numpy.floor((boxes[:, 0] - origin.x) / step).clip(0, width - 1).astype(int)
    bottom = numpy.floor((boxes[:, 1] - origin.y) / step).clip(0, height - 1).astype(int)
    right = numpy.maximum(left + 1, numpy.rint((boxes[:, 2] - origin.x) / step).clip(0, width).astype(int))
    top = numpy.maximum(bottom + 1, numpy.rint((boxes[:, 3] - origin.y) / step).clip(0, height).astype(int))
    drawn = (right - left) * (top - bottom) * step * step
    weight = (boxes[:, 2] - boxes[:, 0]) * (boxes[:, 3] - boxes[:, 1]) / drawn
    grid = numpy.zeros((height + 1, width + 1))
    numpy.add.at(grid, (bottom, left), weight)
    numpy.add.at(grid, (bottom, right), -weight)
    numpy.add.at(grid, (top, left), -weight)
    numpy.add.at(grid, (top, right), weight)
    grid = grid.cumsum(axis=0).cumsum(axis=1)[:height, :width]
    density = grid.reshape(rows, split, columns, split).mean(axis=(1, 3))
    return numpy.where(density < 1e-6, 0.0, density.clip(0.0, 1.0))


def channels(text):
    value = int(text.lstrip("#"), 16)
    return numpy.array([(value >> 16) & 255, (value >> 8) & 255, value & 255]) / 255.0


def main():
    parser = argparse.ArgumentParser(description="Routing layers and SRAMs of a routed DEF")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="PNG file")
    args = parser.parse_args()

    need_files([args.layout] + args.lef)
    macros, sites, routing = read_lef(args.lef)
    design = read_def(args.layout, macros, sites, with_nets=False)
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.special_routing_suffix = SUPPLY
    config.special_routing_datatype = 100
    options.lefdef_config = config
    layout = db.Layout()
    try:
        layout.read(args.layout, options)
    except RuntimeError as error:
        fail(f"{args.layout} does not read: {error}")

    picture = Picture(design.die, legend_width=44)
    origin = picture.frame.p1
    rows, columns = picture.height, picture.width

    def blend_layer(colour, boxes, shade, opacity):
        alpha = opacity * (wire_density(boxes, origin, picture.pixel, columns, rows) / FULL_DENSITY).clip(0.0, 1.0)
        return colour * (1.0 - alpha[:, :, None]) + channels(shade) * alpha[:, :, None]

    # SRAMs, then the supply grid, then each signal layer over the one below
    colour = numpy.ones((rows, columns, 3))
    for box in srams(design, macros).values():
        left, bottom = int((box.left - origin.x) / picture.pixel), int((box.bottom - origin.y) / picture.pixel)
        right, top = int((box.right - origin.x) / picture.pixel), int((box.top - origin.y) / picture.pixel)
        colour[bottom:top, left:right] = channels(SRAM_FILL)
    supply = numpy.concatenate([wire_boxes(layout, name + SUPPLY) for name in routing])
    if len(supply):
        colour = blend_layer(colour, supply, SUPPLY_COLOUR, SUPPLY_OPACITY)
    drawn = []
    for name in routing:
        boxes = wire_boxes(layout, name)
        if not len(boxes):
            continue
        if name not in LAYER_COLOURS:
            fail(f"{args.layout} has wires on {name}, which has no colour")
        colour = blend_layer(colour, boxes, LAYER_COLOURS[name], SIGNAL_OPACITY)
        drawn.append(name)
    if not drawn:
        fail(f"{args.layout} holds no signal routing")

    # PNG stays small with 10 levels a channel
    colour = numpy.round(colour * 9.0) / 9.0
    picture.image(*[list(colour[:, :, channel].ravel()) for channel in range(3)], columns, rows, origin)

    outlines(picture, design)
    draw_srams(picture, design, macros, SRAM_FILL, "#303030", "#303030", hollow=True)
    words = picture.layer("#000000")
    picture.legend_title(words, "routing")
    for name in drawn:
        picture.legend_entry(picture.layer(LAYER_COLOURS[name]), words, name)
    if len(supply):
        picture.legend_entry(picture.layer(SUPPLY_COLOUR), words, "supply grid")
    picture.legend_entry(picture.layer(SRAM_FILL, "#303030"), words, "SRAM")
    picture.save(args.out)


if __name__ == "__main__":
    main()
