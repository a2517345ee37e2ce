#!/usr/bin/env python3
# ==============================================================================
# mask_diff.py
# Layers and nets that differ between two routed DEFs
# ==============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict


class DiffError(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def lef_via_layers(paths):
    layers = {}
    for path in paths:
        via = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["VIA"] and len(words) > 1:
                    via = words[1]
                    layers[via] = []
                elif via and words[:1] == ["LAYER"]:
                    layers[via].append(words[1])
                elif via and words[:2] == ["END", via]:
                    via = None
    return layers


def sections(path):
    """Every section of a DEF as its lines, by the section's keyword."""
    found = {}
    current = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if current is None:
                if words and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS",
                                          "BLOCKAGES", "REGIONS", "GROUPS", "NONDEFAULTRULES"):
                    current = words[0]
                    found[current] = []
                elif words:
                    found.setdefault("HEADER", []).append(line)
                continue
            if words[:2] == ["END", current]:
                current = None
                continue
            found[current].append(line)
    if current is not None:
        raise DiffError(f"{path}: section {current} not closed")
    if "NETS" not in found or "COMPONENTS" not in found:
        raise DiffError(f"{path}: no NETS or COMPONENTS section")
    return found


def entries(lines):
    """The statements of a section, by their first name."""
    found = {}
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            statement = " ".join("".join(text).split())
            if not statement.startswith("- "):
                raise DiffError(f"unparsed statement {statement[:60]!r}")
            found[statement.split()[1]] = statement
            text = []
    if text:
        raise DiffError(f"statement not closed: {''.join(text)[:60]!r}")
    return found


def def_via_layers(lines):
    layers = {}
    for name, statement in entries(lines).items():
        found = re.findall(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        if found:
            layers[name] = list(found[0])
        else:
            layers[name] = sorted(set(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", statement)))
    return layers


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def shapes(statement, via_layers):
    """The wires, vias and patches of one net entry, each under its layers."""
    found = []
    routing = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s", statement, maxsplit=1)
    if len(routing) < 2:
        return found
    body = re.split(r"\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE)\b", routing[1])[0]
    for path in re.split(r"\bNEW\s", body):
        tokens = re.findall(r"\([^)]*\)|[^\s()]+", path.strip().rstrip(";"))
        if not tokens:
            continue
        layer = tokens[0]
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("()").split()
                x = last[0] if last and values[0] == "*" else values[0]
                y = last[1] if last and values[1] == "*" else values[1]
                point = (x, y)
                if last is not None:
                    found.append((layer, "wire", last, point))
                last = point
            elif token == "RECT":
                found.append((layer, "rect", last, tokens[index + 1]))
                index += 1
            elif token == "VIRTUAL":
                values = tokens[index + 1].strip("()").split()
                last = (values[0], values[1])
                index += 1
            elif token in ("MASK", "TAPERRULE", "STYLE"):
                index += 1
            elif token == "TAPER":
                pass
            elif token in via_layers:
                for via_layer in via_layers[token]:
                    found.append((via_layer, "via", last, token))
            elif re.fullmatch(r"N|S|E|W|FN|FS|FE|FW", token):
                pass
            else:
                raise DiffError(f"unparsed token {token!r} in {statement[:60]!r}")
            index += 1
    return found


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Layers and nets that differ between two routed DEFs.")
    parser.add_argument("--start", required=True, help="DEF of the earlier layout")
    parser.add_argument("--final", required=True, help="DEF of the later layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs with the via definitions")
    parser.add_argument("--held", nargs="*", default=[], help="layers that must not differ")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    misses = []
    try:
        start = sections(args.start)
        final = sections(args.final)
        via_layers = lef_via_layers(args.lef)
        via_layers.update(def_via_layers(start.get("VIAS", [])))
        via_layers.update(def_via_layers(final.get("VIAS", [])))

        # base layers and supplies
        for section in ("COMPONENTS", "PINS", "SPECIALNETS", "VIAS", "BLOCKAGES", "REGIONS", "GROUPS"):
            if start.get(section, []) != final.get(section, []):
                misses.append(f"base_layers section {section} differs")

        start_nets = entries(start["NETS"])
        final_nets = entries(final["NETS"])
        added = sorted(set(final_nets) - set(start_nets))
        removed = sorted(set(start_nets) - set(final_nets))
        rewired = sorted(name for name in set(start_nets) & set(final_nets)
                         if start_nets[name] != final_nets[name])
        for name in removed:
            misses.append(f"nets net {name} was removed")

        per_layer = defaultdict(lambda: [Counter(), Counter()])
        for name in rewired + added:
            for side, table in ((0, start_nets), (1, final_nets)):
                if name in table:
                    for shape in shapes(table[name], via_layers):
                        per_layer[shape[0]][side][(name,) + shape[1:]] += 1
        changed_layers = {}
        for layer, (before, after) in sorted(per_layer.items()):
            gone = sum((before - after).values())
            new = sum((after - before).values())
            if gone or new:
                changed_layers[layer] = (gone, new)
        for layer in args.held:
            if layer in changed_layers:
                misses.append(f"masks layer {layer} is held and differs")

        lines.append(f"SOURCE {args.start} {args.final}")
        lines.append(f"NETS {len(added)} added, {len(rewired)} rewired, {len(removed)} removed")
        for name in added:
            lines.append(f"NET added {name}")
        for name in rewired:
            lines.append(f"NET rewired {name}")
        for layer, (gone, new) in changed_layers.items():
            lines.append(f"LAYER {layer} {gone} shapes gone, {new} new")
        lines.append(f"FIGURE changed_layers {len(changed_layers)}")
        lines.append(f"FIGURE changed_nets {len(added) + len(rewired)}")
        lines.append("FIGURE changed_layer_names " + (" ".join(changed_layers) or "none"))
    except (OSError, DiffError) as error:
        misses.append(f"read {error}")

    lines.extend(f"MISS {miss}" for miss in misses)
    lines.append("RESULT " + ("FAIL" if misses else "PASS"))
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("NET ")))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
