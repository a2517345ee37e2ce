#!/usr/bin/env python3
# ==============================================================================
# drc_cuts.py
# Sign-off DRC deck on chosen cuts of a GDS
# ==============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

EDGE_MARGIN = 0.1
SLICE_HEIGHT = 10.0
SLICE_OVERLAP = 1.0


def parse_cut(text):
    name, _, corners = text.partition(":")
    values = [float(value) for value in corners.split(",")]
    if not name or len(values) != 4 or values[0] >= values[2] or values[1] >= values[3]:
        raise argparse.ArgumentTypeError(f"a cut is NAME:X1,Y1,X2,Y2 in um, not {text}")
    return name, values


def stock_rules(violations, report):
    rules = set()
    for line in open(violations):
        words = line.split()
        if words:
            rules.add(words[0])
    checks = json.load(open(report))["checks"]
    if "drc" not in checks:
        raise SystemExit(f"drc_cuts: {report} holds no drc check")
    judged = {item["name"].split("/", 1)[1] for item in checks["drc"]["items"] if item["name"].startswith("rule/")}
    return rules - judged


# The deck leaves one category name blank and joins another to its
# description, so such names are taken from the description's rule.
def markers(report_path):
    tree = ElementTree.parse(report_path)
    rules = {}
    for category in tree.getroot().iter("category"):
        name = category.findtext("name")
        if name is None:
            continue
        name = name.strip("'")
        description = category.findtext("description") or ""
        rule = name.strip()
        if " : " in rule:
            rule = rule.split(" : ")[0]
            half = len(rule) // 2
            if len(rule) % 2 == 0 and rule[:half] == rule[half:]:
                rule = rule[:half]
        if not rule:
            rule = description.split(" : ")[0].strip()
        if not rule:
            raise SystemExit(f"drc_cuts: a category of {report_path} has neither a name nor a description")
        rules[name] = rule
    found = []
    for item in tree.getroot().iter("item"):
        name = item.findtext("category", "").strip("'")
        if name not in rules:
            raise SystemExit(f"drc_cuts: a marker in {report_path} names no category of the report: {name}")
        category = rules[name]
        text = " ".join(value.text or "" for value in item.iter("value"))
        numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", text)]
        if not numbers:
            raise SystemExit(f"drc_cuts: a marker of {category} in {report_path} has no coordinates: {text}")
        xs, ys = numbers[0::2], numbers[1::2]
        found.append((category, min(xs), min(ys), max(xs), max(ys)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--signoff", required=True, help="the sign-off's drc folder: deck.drc, violations.txt")
    parser.add_argument("--report", required=True, help="the sign-off's report.json")
    parser.add_argument("--cut", type=parse_cut, action="append", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4, help="decks run at a time")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # The deck takes its file names from the input's folder, so every path
    # handed to it is absolute.
    deck = os.path.abspath(os.path.join(arguments.signoff, "deck.drc"))
    arguments.work = os.path.abspath(arguments.work)
    stock = stock_rules(os.path.join(arguments.signoff, "violations.txt"), arguments.report)
    os.makedirs(arguments.work, exist_ok=True)
    layout = db.Layout()
    layout.read(arguments.gds)
    full = layout.cell(arguments.top)
    if full is None:
        raise SystemExit(f"drc_cuts: no cell {arguments.top} in {arguments.gds}")
    full.name = arguments.top + "_whole"

    # The deck's time grows much faster than a cut's area, so each cut runs
    # as slices 10 um high that overlap by 1 um, a few decks at a time. A
    # marker counts in the slice that holds its centre, away from the edges,
    # where the shapes beyond the slice are missing.
    slices = []
    for name, (x1, y1, x2, y2) in arguments.cut:
        bottom = y1
        index = 0
        while True:
            top = min(y2, bottom + SLICE_HEIGHT)
            slices.append((name, f"{name}_{index}", (x1, bottom, x2, top), (x1, y1, x2, y2)))
            if top >= y2:
                break
            bottom = top - SLICE_OVERLAP
            index += 1

    def start(slice_name, x1, y1, x2, y2):
        # Cells and wires that touch the slice are kept whole, as in the
        # sign-off's own windows, so that no cell is cut open.
        box = db.DBox(x1, y1, x2, y2).to_itype(layout.dbu)
        cut = layout.create_cell(arguments.top)
        for instance in full.each_touching_inst(box):
            cut.insert(instance.cell_inst)
        for layer in layout.layer_indexes():
            for shape in full.shapes(layer).each_touching(box):
                cut.shapes(layer).insert(shape)
        gds = os.path.join(arguments.work, f"{slice_name}.gds")
        report = os.path.join(arguments.work, f"{slice_name}.lyrdb")
        options = db.SaveLayoutOptions()
        options.select_cell(cut.cell_index())
        layout.write(gds, options)
        layout.delete_cell(cut.cell_index())
        if os.path.exists(report):
            os.remove(report)
        log = open(os.path.join(arguments.work, f"{slice_name}.log"), "w")
        process = subprocess.Popen(
            ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"in_gds={gds}",
             "-rd", f"report={report}", "-rd", f"report_file={report}",
             "-rd", f"top_cell={arguments.top}", "-rd", f"topcell={arguments.top}",
             "-rd", "thr=1", "-rd", "threads=1"], stdout=log, stderr=subprocess.STDOUT)
        return report, log, process

    running = {}
    done = {}
    waiting = list(slices)
    while waiting or running:
        while waiting and len(running) < arguments.jobs:
            name, slice_name, box, _ = waiting.pop(0)
            running[slice_name] = start(slice_name, *box)
        finished = [slice_name for slice_name, (_, _, process) in running.items() if process.poll() is not None]
        for slice_name in finished:
            report, log, process = running.pop(slice_name)
            log.close()
            if process.returncode != 0 or not os.path.exists(report):
                raise SystemExit(f"drc_cuts: the deck failed on {slice_name}, see {log.name}")
            done[slice_name] = report
        if not finished:
            time.sleep(1)

    lines = []
    faults = 0
    counts = {name: {} for name, _ in arguments.cut}
    judged = set()
    for name, slice_name, (x1, y1, x2, y2), cut_box in slices:
        for category, a, b, c, d in markers(done[slice_name]):
            centre_x, centre_y = (a + c) / 2, (b + d) / 2
            if min(centre_x - x1, centre_y - y1, x2 - centre_x, y2 - centre_y) < EDGE_MARGIN:
                continue
            key = (category, round(a, 3), round(b, 3), round(c, 3), round(d, 3))
            if key in judged:
                continue
            judged.add(key)
            counts[name][category] = counts[name].get(category, 0) + 1
            if category not in stock:
                faults += 1
                lines.append(f"MISS drc_cuts {name}: {category} at ({a:.3f}, {b:.3f}) to ({c:.3f}, {d:.3f})")
    for name, (x1, y1, x2, y2) in arguments.cut:
        summary = ", ".join(f"{rule} {count}" for rule, count in sorted(counts[name].items())) or "no markers"
        lines.append(f"CUT {name} x {x1:g} to {x2:g} um, y {y1:g} to {y2:g} um: {summary}")

    lines.append(f"FIGURE drc_cut_markers_judged {faults}")
    lines.append("RESULT " + ("pass" if faults == 0 else "fail"))
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if faults == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
