# ==============================================================================
# compare_lef_pins.py
# Pin shapes and outline of two LEF abstracts compared
# ==============================================================================

import argparse
import re
import sys

import figures


def read_lef(path):
    with open(path) as file:
        text = file.read()
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.MULTILINE)
    if not size:
        raise ValueError(f"{path}: no SIZE statement")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.MULTILINE | re.DOTALL):
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise ValueError(f"{path}: pin {match.group(1)} has a RECT before any LAYER")
                shapes.append((layer, *(round(float(value), 4) for value in words[1:5])))
        pins[match.group(1)] = sorted(shapes)
    if not pins:
        raise ValueError(f"{path}: no PIN found")
    return (float(size.group(1)), float(size.group(2))), pins


def check(report, options):
    report.note(f"SOURCE {options.reference} {options.lef}")
    reference_size, reference = read_lef(options.reference)
    size, pins = read_lef(options.lef)
    if size != reference_size:
        report.miss(f"lef_size {size[0]} by {size[1]} um, the reference is {reference_size[0]} by {reference_size[1]} um")
    differing = 0
    for name in sorted(set(reference) | set(pins)):
        if name not in pins:
            report.miss(f"lef_pins {name} is missing")
        elif name not in reference:
            report.miss(f"lef_pins {name} is not in the reference")
        elif pins[name] != reference[name]:
            report.miss(f"lef_pins {name} has {len(pins[name])} shapes that differ from the reference's "
                        f"{len(reference[name])}")
        else:
            continue
        differing += 1
    supply = sum(len(reference.get(name, [])) for name in ("VDD", "VSS"))
    report.note(f"PINS {len(pins)} compared, supply shapes of the reference {supply}")
    report.figure("lef_pins_differing", differing, high=0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="LEF whose pins must be kept")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    figures.run(options.out, lambda report: check(report, options))


if __name__ == "__main__":
    sys.exit(main())
