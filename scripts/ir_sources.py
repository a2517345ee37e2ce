#!/usr/bin/env python3
# ==============================================================================
# ir_sources.py
# Supply feed points from the sign-off configuration
# ==============================================================================

import argparse
import sys
import tomllib


def feed_points(path):
    with open(path, "rb") as file:
        config = tomllib.load(file)
    sources = config.get("power", {}).get("sources")
    if not isinstance(sources, dict) or not sources:
        raise ValueError(f"{path} has no [power] sources")

    points = []
    for net, entries in sources.items():
        if not isinstance(entries, list) or not entries:
            raise ValueError(f"{path}: sources.{net} is empty")
        for entry in entries:
            if (not isinstance(entry, list) or len(entry) != 3 or not isinstance(entry[0], str)
                    or not all(isinstance(value, (int, float)) for value in entry[1:])):
                raise ValueError(f"{path}: sources.{net} entry {entry!r} is not [layer, x, y]")
            points.append((net, entry[0], float(entry[1]), float(entry[2])))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--out", required=True, help="one line a point: net, layer, x and y in um")
    options = parser.parse_args()
    try:
        points = feed_points(options.config)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"ir_sources: {error}")

    with open(options.out, "w") as file:
        for net, layer, x, y in points:
            file.write(f"{net} {layer} {x:.4f} {y:.4f}\n")
    for net in dict.fromkeys(point[0] for point in points):
        count = sum(point[0] == net for point in points)
        print(f"ir_sources: {net} fed at {count} points")


if __name__ == "__main__":
    main()
