#!/usr/bin/env python3
# ==============================================================================
# hand_off_reports.py
# Power and IR reports from the analysis logs
# ==============================================================================

import argparse
import os
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Total")
WINDOWS = ("acquisition", "tracking", "idle")
LEAST_ANNOTATED_PCT = 95.0
RATIO_MISS = re.compile(r"^MISS (idle|tracking)_ratio_pct \S+ is above ")


class ReportError(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise ReportError(f"no {path}")
    with open(path, errors="replace") as file:
        return file.read()


# ------------------------------------------------------------------------------
# Power tables
# ------------------------------------------------------------------------------

# Group rows of one report_power table, in mW: internal, switching, leakage, total
def power_table(text, source):
    if len(re.findall(r"^Total\s+[\d.]+e[-+]\d+\s", text, re.MULTILINE)) != 1:
        raise ReportError(f"{source} holds no single power table")
    table = {}
    for group in GROUPS:
        row = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s", text, re.MULTILINE)
        if not row:
            raise ReportError(f"{source} has no {group} row")
        table[group] = [1e3 * float(value) for value in row.groups()]
    parts = sum(table[group][3] for group in GROUPS[:-1])
    pad = re.search(r"^Pad\s+\S+\s+\S+\s+\S+\s+(\S+)\s", text, re.MULTILINE)
    parts += 1e3 * float(pad.group(1)) if pad else 0.0
    if abs(parts - table["Total"][3]) > 1e-3 * max(1.0, table["Total"][3]):
        raise ReportError(f"{source}: the groups do not add up to the total")
    return table


def annotated_pct(text, source):
    annotated = re.search(r"^vcd\s+(\d+)$", text, re.MULTILINE)
    missing = re.search(r"^unannotated\s+(\d+)$", text, re.MULTILINE)
    if not annotated or not missing:
        raise ReportError(f"{source} has no annotation summary")
    pins = int(annotated.group(1)) + int(missing.group(1))
    return 100.0 * int(annotated.group(1)) / pins


def window_spans(text, source):
    spans = {}
    for name, run, start, end in re.findall(r"^WINDOW (\w+) (\w+) (\d+) ns to (\d+) ns", text, re.MULTILINE):
        spans[name] = (run, int(start), int(end))
    if set(spans) != set(WINDOWS):
        raise ReportError(f"{source} does not give every window")
    return spans


def check_verdict(text, source):
    verdict = re.search(r"^RESULT (pass|fail)$", text, re.MULTILINE)
    ratios = dict(re.findall(r"^FIGURE ((?:idle|tracking)_ratio_pct) (\S+)$", text, re.MULTILINE))
    if not verdict or len(ratios) != 2:
        raise ReportError(f"{source} has no result or no ratios")
    misses = re.findall(r"^MISS .*$", text, re.MULTILINE)
    others = [line for line in misses if not RATIO_MISS.match(line)]
    if others:
        raise ReportError(f"the power check did not give usable windows: {others[0]}")
    return verdict.group(1), ratios, misses


def workload_run(text, source):
    lines = [line.strip() for line in text.splitlines()]
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        raise ReportError(f"{source}: the workload did not pass")
    period = re.search(r"core clock period ([\d.]+) ns", text)
    cycles = re.search(r"^run (\w+): 0 errors at cycle (\d+)$", text, re.MULTILINE)
    if not period or not cycles:
        raise ReportError(f"{source} gives no clock period or cycle count")
    return cycles.group(1), int(cycles.group(2)), float(period.group(1))


# ------------------------------------------------------------------------------
# IR results
# ------------------------------------------------------------------------------

def solver_reports(text, source):
    reports = {}
    for block in re.findall(r"#+ IR report #+\n(.*?)\n#+", text, re.DOTALL):
        fields = dict(re.findall(r"^([A-Za-z ]+?)\s*:\s*(\S+)", block, re.MULTILINE))
        try:
            reports[fields["Net"]] = {
                "power_w": float(fields["Total power"]),
                "worst_v": float(fields["Worstcase IR drop"]),
            }
        except (KeyError, ValueError):
            raise ReportError(f"{source}: cannot read an IR report") from None
    return reports


def session(text, source):
    supplies = dict((name, (kind, float(volts))) for name, kind, volts in
                    re.findall(r"^supply (\S+) (POWER|GROUND) (\S+)$", text, re.MULTILINE))
    solved = re.findall(r"^solved (\S+)$", text, re.MULTILINE)
    if not supplies or sorted(solved) != sorted(supplies):
        raise ReportError(f"{source}: not every supply net was solved")
    srams = [(name, master, float(liberty), float(added)) for name, master, liberty, added in
             re.findall(r"^sram (\S+) (\S+) (\S+) (\S+) ", text, re.MULTILINE)]
    if not srams:
        raise ReportError(f"{source} lists no SRAM")
    grid = {}
    for net, layer, count in re.findall(r"^grid (\S+) (\S+) (\d+)$", text, re.MULTILINE):
        grid.setdefault(net, []).append((layer, int(count)))
    for layers in grid.values():
        layers.sort(key=lambda item: (item[0] == "via", int(re.sub(r"\D", "", item[0]) or 0)))
    feeds = {}
    for net, layer in re.findall(r"^source (\S+) (\S+) \S+ \S+ \S+$", text, re.MULTILINE):
        layers, count = feeds.get(net, (set(), 0))
        feeds[net] = (layers | {layer}, count + 1)
    if sorted(feeds) != sorted(supplies):
        raise ReportError(f"{source}: not every supply net has feed points")
    used = {layer for layers in grid.values() for layer, _ in layers}
    layer_rc = dict((layer, value) for layer, value in
                    re.findall(r"^\s+(M\d+)\s+\|\s+(\S+)\s+\|", text, re.MULTILINE) if layer in used)
    return supplies, srams, grid, feeds, layer_rc


def voltage_nodes(path, net_volts):
    worst = None
    total = 0.0
    count = 0
    with open(path) as file:
        header = file.readline().strip().split(",")
        if header[:1] != ["Instance"] or header[-3:] != ["X location", "Y location", "Voltage"]:
            raise ReportError(f"{path} has no voltage columns")
        for line in file:
            instance, _, _, x, y, volts = line.rstrip("\n").rsplit(",", 5)
            drop = abs(net_volts - float(volts))
            total += drop
            count += 1
            if worst is None or drop > worst[0]:
                worst = (drop, instance.replace("\\", ""), float(x), float(y))
    if not count:
        raise ReportError(f"{path} holds no nodes")
    return worst, total / count, count


# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

def power_report(options, windows, spans, workload, supply_mw, srams, verdict):
    run, cycles, period = workload
    added = sum(sram[3] for sram in srams)
    rows = [("workload", run, 0, round(cycles * period), windows["workload"])]
    rows += [(name, *spans[name], windows[name]) for name in WINDOWS]

    lines = [
        "falcon_foe power at the typical corner",
        "======================================",
        "",
        f"{'Corner':<16}TT library, {options.supply:.2f} V, extracted parasitics",
        f"{'Layout':<16}final.odb, final.def and final.v of one build",
        f"{'Activity':<16}gate-level simulation of the testbench from a random start (seed {options.seed})",
        "",
        "Power of the sign-off workload and of each window, in mW, by cell group:",
        "",
        f"{'Window':<13}{'Run':<10}{'From ns':>8}{'To ns':>8}{'Sequential':>12}{'Combinational':>15}"
        f"{'Clock':>9}{'Macro':>9}{'Leakage':>9}{'Total':>9}",
    ]
    for name, test, start, end, table in rows:
        lines.append(f"{name:<13}{test:<10}{start:>8}{end:>8}{table['Sequential'][3]:>12.3f}"
                     f"{table['Combinational'][3]:>15.3f}{table['Clock'][3]:>9.3f}{table['Macro'][3]:>9.3f}"
                     f"{table['Total'][2]:>9.3f}{table['Total'][3]:>9.3f}")
    lines += [
        "",
        f"The workload row covers the whole run of {cycles} core cycles. Macro is the SRAMs' Liberty power,",
        f"which holds little access energy. The IR analysis adds {added / len(srams):.1f} mW for each of the",
        f"{len(srams)} SRAMs ({added:.1f} mW), as if each were accessed every cycle, so the block draws",
        f"{supply_mw:.3f} mW, or {supply_mw / options.supply:.2f} mA at {options.supply:.2f} V, in that analysis.",
        "",
        f"On these windows the power check gives idle_ratio_pct {verdict[1]['idle_ratio_pct']} and "
        f"tracking_ratio_pct {verdict[1]['tracking_ratio_pct']}, and its result is {verdict[0]}.",
    ]
    lines += [f"  {miss}" for miss in verdict[2]]
    return "\n".join(lines) + "\n"


def ir_report(options, supplies, drops, srams, grid, feeds, layer_rc, supply_mw, annotated):
    power_nets = [net for net, (kind, _) in supplies.items() if kind == "POWER"]
    lines = [
        "falcon_foe static IR drop",
        "=========================",
        "",
        f"{'Corner':<18}TT library, {options.supply:.2f} V",
        f"{'Power':<18}{supply_mw:.3f} mW, the workload's with every SRAM accessed each cycle",
        f"{'Supply current':<18}{supply_mw / options.supply:.2f} mA",
        f"{'Activity':<18}the whole workload run, {annotated:.2f}% of pins annotated",
        f"{'Feed points':<18}" + ", ".join(f"{net} {count} on {'/'.join(sorted(layers))}"
                                           for net, (layers, count) in feeds.items())
        + f", from {options.config} [power] sources",
        f"{'Grid resistance':<18}" + ", ".join(f"{layer} {value}" for layer, value in layer_rc.items())
        + " kohm/um",
        "",
        "Worst static drop of each supply net, from its feed points:",
        "",
        f"{'Net':<6}{'Worst mV':>10}{'Worst %':>9}{'Mean mV':>9}  Worst node",
    ]
    for net, (worst, mean, _) in drops.items():
        drop, instance, x, y = worst
        lines.append(f"{net:<6}{1e3 * drop:>10.2f}{100 * drop / options.supply:>9.2f}{1e3 * mean:>9.2f}"
                     f"  {instance} ({x:.2f}, {y:.2f})")
    lines += [
        "",
        "Supply wires and vias of each net in the database:",
        "",
    ]
    for net, layers in grid.items():
        lines.append(f"{net:<6}" + "  ".join(f"{layer} {count}" for layer, count in layers))
    lines += [
        "",
        "SRAM power in the analysis, in mW:",
        "",
        f"{'Instance':<32}{'Macro':<18}{'Liberty':>9}{'Access':>9}",
    ]
    for name, master, liberty, added in srams:
        lines.append(f"{name:<32}{master:<18}{liberty:>9.3f}{added:>9.3f}")
    lines += [
        "",
        "Mean mV is over all supply pins of the net, fill and tap cells included. The voltage of every",
        f"pin is in ir/NET.voltage.csv. The power nets are {', '.join(power_nets)}.",
    ]
    return "\n".join(lines) + "\n"


def build(options):
    windows = {}
    for name in WINDOWS:
        path = os.path.join(options.power_work, f"{name}_power.log")
        windows[name] = power_table(read(path), path)
    ratios = read(options.ratios)
    spans = window_spans(ratios, options.ratios)
    verdict = check_verdict(ratios, options.ratios)
    workload = workload_run(read(options.workload_log), options.workload_log)

    text = read(options.ir_log)
    windows["workload"] = power_table(text, options.ir_log)
    annotated = annotated_pct(text, options.ir_log)
    if annotated < LEAST_ANNOTATED_PCT:
        raise ReportError(f"activity on {annotated:.2f}% of the pins, below {LEAST_ANNOTATED_PCT}%")
    supplies, srams, grid, feeds, layer_rc = session(text, options.ir_log)
    solver = solver_reports(text, options.ir_log)

    supply_mw = windows["workload"]["Total"][3] + sum(sram[3] for sram in srams)
    drops = {}
    for net in supplies:
        path = os.path.join(options.voltage_dir, f"{net}.voltage.csv")
        if net not in solver or not os.path.isfile(path):
            raise ReportError(f"no solution of {net} in {options.ir_log} or no {path}")
        drops[net] = voltage_nodes(path, supplies[net][1])
        # The solver prints three digits, so only a gross difference counts.
        if abs(drops[net][0][0] - solver[net]["worst_v"]) > 0.01 * solver[net]["worst_v"] + 1e-5:
            raise ReportError(f"{path} does not give the solver's worst drop of {net}")
        if abs(1e3 * solver[net]["power_w"] - supply_mw) > 0.01 * supply_mw:
            raise ReportError(f"the solver took {solver[net]['power_w']} W for {net}, not {supply_mw:.3f} mW")

    with open(options.power_out, "w") as file:
        file.write(power_report(options, windows, spans, workload, supply_mw, srams, verdict))
    with open(options.ir_out, "w") as file:
        file.write(ir_report(options, supplies, drops, srams, grid, feeds, layer_rc, supply_mw, annotated))

    figures = []
    for net, (worst, _, _) in drops.items():
        figures.append((f"ir_drop_{net}_pct", f"{100 * worst[0] / options.supply:.3f}"))
        figures.append((f"ir_drop_{net}_mv", f"{1e3 * worst[0]:.3f}"))
    figures.append(("supply_current_ma", f"{supply_mw / options.supply:.3f}"))
    figures.append(("supply_power_mw", f"{supply_mw:.4f}"))
    for name in ("workload",) + WINDOWS:
        figures.append((f"{name}_power_mw", f"{windows[name]['Total'][3]:.4f}"))
    with open(options.figures_out, "w") as file:
        for name, value in figures:
            file.write(f"FIGURE {name} {value}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power-work", required=True, help="work folder of the power check")
    parser.add_argument("--ratios", required=True, help="result file of the power check")
    parser.add_argument("--workload-log", required=True, help="simulation log of the workload dump")
    parser.add_argument("--ir-log", required=True, help="log of the IR session")
    parser.add_argument("--voltage-dir", required=True, help="folder of NET.voltage.csv for each supply net")
    parser.add_argument("--config", required=True, help="sign-off configuration that gave the feed points")
    parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    parser.add_argument("--seed", type=int, required=True, help="random start of the simulations")
    parser.add_argument("--power-out", required=True)
    parser.add_argument("--ir-out", required=True)
    parser.add_argument("--figures-out", required=True)
    options = parser.parse_args()
    for path in (options.power_out, options.ir_out, options.figures_out):
        if os.path.exists(path):
            os.remove(path)
    try:
        build(options)
    except (OSError, ValueError, ReportError) as error:
        sys.exit(f"reports: {error}")


if __name__ == "__main__":
    main()
