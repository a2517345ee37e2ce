#!/usr/bin/env python3
# ==============================================================================
# vt_share.py
# SLVT share of the placed standard cells
# ==============================================================================

import argparse
import re
from collections import Counter

import figures
import netlist

# Fill and decap cells are spacers in the kit's LEF.
LEFT_OUT = ("CORE SPACER", "CORE WELLTAP", "CORE ENDCAP", "BLOCK", "PAD", "COVER", "RING")


def components(path):
    count = None
    found = []
    inside = False
    with netlist.open_text(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                count = int(words[1])
                inside = True
            elif inside and words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                found.append((words[1], words[2]))
    if count is None:
        raise netlist.NetlistError(f"{path} has no COMPONENTS section")
    if count != len(found):
        raise netlist.NetlistError(f"{path} declares {count} components and lists {len(found)}")
    return found


def check(report, options):
    masters = netlist.read_lef(options.lef)
    placed = components(options.design)
    report.note(f"SOURCE {options.design}")

    kinds = Counter()
    flavours = Counter()
    for name, cell in placed:
        master = masters.get(cell)
        if master is None:
            raise netlist.NetlistError(f"{name}: cell {cell} is in no LEF")
        if master.kind.startswith(LEFT_OUT):
            kinds[master.kind or "none"] += 1
            continue
        if not master.kind.startswith("CORE"):
            raise netlist.NetlistError(f"{name}: cell {cell} has LEF class {master.kind!r}")
        fast = re.search(options.slvt, cell) is not None
        flavours["SLVT" if fast else "other"] += 1

    cells = sum(flavours.values())
    if cells == 0:
        raise netlist.NetlistError("no standard cells")
    for kind, count in sorted(kinds.items()):
        report.note(f"LEFT_OUT {kind} {count}")
    report.note(f"CELLS {cells}")
    report.note(f"SLVT_CELLS {flavours['SLVT']}")
    report.figure("slvt_share_pct", 100.0 * flavours["SLVT"] / cells, high=options.limit, unit="%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="DEF of the final layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slvt", default=r"_SL$", help="pattern of SLVT cell names")
    parser.add_argument("--limit", type=float, default=28.0, help="highest share in percent")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    figures.run(options.out, lambda report: check(report, options))


if __name__ == "__main__":
    main()
