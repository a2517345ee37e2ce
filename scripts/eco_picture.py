# ==============================================================================
# eco_picture.py
# Cells and routes that an ECO changed
# ==============================================================================

import argparse

import klayout.db as db

from mask_diff import DiffError, def_via_layers, entries, lef_via_layers, sections, shapes
from unit_pictures import Picture, draw_srams, fail, need_files, read_def, read_lef

LAYER_COLOURS = {"M1": "#606060", "M2": "#1f6fb4", "M3": "#2a9d3a", "M4": "#d62728", "M5": "#8a4fc4",
                 "M6": "#c77c0e", "M7": "#0f9fb0", "M8": "#9a9a20", "M9": "#b0558a"}
WIRE_WIDTH = 0.25
MARGIN = 4.0


def main():
    parser = argparse.ArgumentParser(description="Changed routes and used spare cells of an ECO")
    parser.add_argument("--def", dest="layout", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--spares", required=True, help="used spare cells, one a line")
    parser.add_argument("--out", required=True, help="PNG file")
    args = parser.parse_args()

    need_files([args.layout, args.nets, args.spares] + args.lef)
    macros, sites, _ = read_lef(args.lef)
    design = read_def(args.layout, macros, sites, with_nets=False)
    with open(args.nets) as file:
        nets = [line.split()[0] for line in file if line.strip()]
    with open(args.spares) as file:
        used = [line.split()[0] for line in file if line.strip()]
    for name in used:
        if name not in design.components:
            fail(f"{args.spares}: {name} is not in {args.layout}")

    # routes of the changed nets, as centre lines and vias
    try:
        parts = sections(args.layout)
        via_layers = lef_via_layers(args.lef)
        via_layers.update(def_via_layers(parts.get("VIAS", [])))
        table = entries(parts["NETS"])
    except DiffError as error:
        fail(str(error))
    unit = float(next(line.split()[3] for line in parts["HEADER"] if line.startswith("UNITS")))
    wires, vias = [], []
    for name in nets:
        if name not in table:
            fail(f"{args.nets}: net {name} is not in {args.layout}")
        for layer, kind, point, other in shapes(table[name], via_layers):
            start = db.DPoint(float(point[0]) / unit, float(point[1]) / unit)
            if kind == "wire":
                wires.append((layer, start, db.DPoint(float(other[0]) / unit, float(other[1]) / unit)))
            elif kind == "via" and layer.startswith("V"):
                vias.append(start)
    if not wires:
        fail(f"{args.layout} holds no route of the changed nets")

    # window around the routes and the used cells
    window = db.DBox()
    for _, start, end in wires:
        window += start
        window += end
    for name in used:
        window += design.components[name].box
    window = window.enlarged(MARGIN, MARGIN) & design.die
    view = read_def(args.layout, macros, sites, with_nets=False)
    view.die = window
    view.components = {name: component for name, component in design.components.items()
                       if component.box.overlaps(window)}
    picture = Picture(window, legend_width=34.0, margin=0.5)

    cells = picture.layer("#e4e4e4", "#c8c8c8")
    spares = picture.layer("#ffffff", "#808080", hollow=True)
    chosen = picture.layer("#ffd24a", "#a07000")
    for name, component in view.components.items():
        if macros[component.master].kind == "BLOCK":
            continue
        if name in used:
            picture.box(chosen, component.box)
        elif name.startswith("spare_"):
            picture.box(spares, component.box)
        else:
            picture.box(cells, component.box)
    draw_srams(picture, view, macros, "#dedede", "#303030", hollow=True)

    # the used cells are far smaller than the window, so each gets a marker
    markers = picture.layer("#ffd24a", "#a07000")

    drawn = []
    for layer in LAYER_COLOURS:
        segments = [(start, end) for name, start, end in wires if name == layer]
        if not segments:
            continue
        index = picture.layer(LAYER_COLOURS[layer])
        for start, end in segments:
            picture.line(index, start, end, WIRE_WIDTH)
        drawn.append(layer)
    for name in used:
        picture.diamond(markers, design.components[name].box.center(), 1.6)
    cuts = picture.layer("#000000")
    for point in vias:
        picture.box(cuts, db.DBox(point.x - 0.1, point.y - 0.1, point.x + 0.1, point.y + 0.1))
    frame = picture.layer("#000000", hollow=True)
    picture.box(frame, window)

    words = picture.layer("#000000")
    picture.legend_title(words, "eco routes")
    for layer in drawn:
        picture.legend_entry(picture.layer(LAYER_COLOURS[layer]), words, layer)
    picture.legend_entry(cuts, words, "via", marker="small box")
    picture.legend_entry(markers, words, "used spare", marker="diamond")
    picture.legend_entry(spares, words, "free spare")
    picture.legend_entry(cells, words, "other cell")
    picture.save(args.out)


if __name__ == "__main__":
    main()
