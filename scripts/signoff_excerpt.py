# ==============================================================================
# signoff_excerpt.py
# Short excerpt of a sign-off run for the run records
# ==============================================================================

import argparse
import json
import os
import re


def excerpt(folder, checks, source_prefix):
    with open(os.path.join(folder, "report.json")) as file:
        report = json.load(file)
    lines = [f"report.json: verdict {report['verdict']}, release {str(report['release']).lower()}, "
             f"not run: {', '.join(report['not_run']) or 'nothing'}", ""]

    for name in checks:
        check = report["checks"][name]
        lines.append(f"{name} ({check['status']}):")
        lines += [f"  {item['name']}: {item['text']}" for item in check["items"]]
        lines += [f"  figure {key} = {value['value']}" for key, value in check.get("figures", {}).items()]
        lines += [f"  note: {note}" for note in check.get("notes", [])]
    lines.append("")

    for note in report["checks"]["mutants"].get("notes", []):
        if "survivor" in note:
            lines.append("note: " + re.sub(r"\S*?" + re.escape(source_prefix), "", note))
    lines.append("")

    lines.append("Worst paths (timing/MODE/CORNER/setup.rpt and hold.rpt): slack in ns, start and end")
    for mode, corner, kind in [("func", "SS", "setup"), ("func", "FF", "hold"), ("func", "SS", "hold"),
                               ("shift", "SS", "setup"), ("shift", "FF", "hold")]:
        with open(os.path.join(folder, "timing", mode, corner, kind + ".rpt")) as file:
            text = file.read()
        paths = []
        for block in text.split("Startpoint: ")[1:]:
            end = re.search(r"Endpoint: (\S+)", block)
            slack = re.search(r"(-?[0-9.]+)\s+slack \(", block)
            if not end or not slack:
                raise ValueError(f"unparsed path in {mode}/{corner}/{kind}.rpt")
            paths.append((float(slack.group(1)), block.split()[0], end.group(1)))
        if not paths:
            raise ValueError(f"no path in {mode}/{corner}/{kind}.rpt")
        lines.append(f"{mode} {corner} {kind}:")
        lines += [f"  {slack:.4f} {start} -> {end}" for slack, start, end in sorted(paths)[:3]]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the sign-off run's output folder")
    parser.add_argument("--checks", nargs="+", default=["frozen", "ir", "goals"])
    parser.add_argument("--source-prefix", default="src/", help="path part dropped from mutant notes")
    options = parser.parse_args()
    print(excerpt(options.folder, options.checks, options.source_prefix))


if __name__ == "__main__":
    main()
