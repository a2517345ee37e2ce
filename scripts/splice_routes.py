#!/usr/bin/env python3
# ==============================================================================
# splice_routes.py
# Routes of chosen nets copied between DEF files
# ==============================================================================

import argparse
import re
import sys


class SpliceError(Exception):
    pass


def net_entries(lines):
    """Start and end line of every entry of the NETS section, by net name."""
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        words = line.split()
        if not inside:
            if words[:1] == ["NETS"]:
                inside = True
            continue
        if words[:2] == ["END", "NETS"]:
            if start is not None:
                raise SpliceError(f"entry of {name} not closed before END NETS")
            return entries
        if start is None:
            if words[:1] != ["-"]:
                raise SpliceError(f"line {number + 1}: expected a net entry, read {line.strip()!r}")
            start = number
            name = words[1]
        if line.rstrip().endswith(";"):
            entries[name] = (start, number + 1)
            start = None
    raise SpliceError("no NETS section, or no END NETS")


def connections(text):
    """The (instance, pin) pairs of one entry, in any order."""
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description="Copy the routes of chosen nets from one DEF into another.")
    parser.add_argument("--into", required=True, help="DEF that gets the routes")
    parser.add_argument("--routes", required=True, help="DEF that holds the routes")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.nets) as file:
            names = [line.strip() for line in file if line.strip()]
        if not names:
            raise SpliceError(f"{args.nets} names no net")
        with open(args.into) as file:
            into = file.readlines()
        with open(args.routes) as file:
            routes = file.readlines()
        into_entries = net_entries(into)
        route_entries = net_entries(routes)

        # Each entry is replaced whole, after its connections are compared.
        replacements = {}
        for name in names:
            if name not in into_entries:
                raise SpliceError(f"net {name} is not in {args.into}")
            if name not in route_entries:
                raise SpliceError(f"net {name} is not a regular net in {args.routes}")
            start, end = into_entries[name]
            old = "".join(into[start:end])
            start, end = route_entries[name]
            new = "".join(routes[start:end])
            if connections(old) != connections(new):
                raise SpliceError(f"net {name} connects other pins in the two files")
            if "ROUTED" not in new and len(connections(new)) > 1:
                raise SpliceError(f"net {name} has no route in {args.routes}")
            replacements[into_entries[name][0]] = (into_entries[name][1], new)

        with open(args.out, "w") as file:
            number = 0
            while number < len(into):
                if number in replacements:
                    end, new = replacements[number]
                    file.write(new)
                    number = end
                else:
                    file.write(into[number])
                    number += 1
    except (OSError, SpliceError) as error:
        print(f"splice: {error}", file=sys.stderr)
        return 1

    print(f"splice: routes of {len(names)} nets copied into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
