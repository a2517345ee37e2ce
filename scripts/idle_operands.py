#!/usr/bin/env python3
# ==============================================================================
# idle_operands.py
# Toggles of idle lanes' operand registers at gate level
# ==============================================================================

import argparse
import bisect
import concurrent.futures
import math
import os
import re
from array import array

import figures
import netlist
import simulation

COARSE_HYPOTHESES = 256
ZOOM_HYPOTHESES = 16
TRACK_HYPOTHESES = 1

# Register group: lane registers, and the cycle after a pass's lead_first at
# which the last load of the previous pass reaches them
GROUPS = {
    "operand": (("operand",), 1),
    "table":   (("sine", "cosine"), 1),
    "product": (("x_in_phase_cosine", "x_in_phase_sine", "x_quadrature_cosine", "x_quadrature_sine",
                 "y_in_phase_cosine", "y_in_phase_sine", "y_quadrature_cosine", "y_quadrature_sine"), 2),
}
LANE_REGISTER = re.compile(r"g_lane\[(\d+)\]\.u_lane\.(\w+?)(\[\d+\])?\$")
PASS_START = re.compile(r"u_broadcast\.lead_first\$")
SCOPE = ["falcon_foe_tb", "dut"]
MONITOR = "idle_operands_window"
DETAIL_LINES = 40


class IdleError(Exception):
    pass


# ------------------------------------------------------------------------------
# Registers of the netlist
# ------------------------------------------------------------------------------

class Register:
    def __init__(self, name, lane, group, net, inverted):
        self.name = name
        self.lane = lane
        self.group = group
        self.net = net
        self.inverted = inverted


def output_net(instance, masters):
    nets = [(pin, net) for pin, net in instance.pins.items()
            if netlist.pin_direction(masters, instance.cell, pin) == "OUTPUT" and net]
    if len(nets) != 1:
        raise IdleError(f"{instance.name} has {len(nets)} connected outputs, expected one")
    pin, net = nets[0]
    return net, pin.endswith("N")


def find_registers(design, masters):
    group_of = {name: group for group, (names, _) in GROUPS.items() for name in names}
    registers = []
    lanes = set()
    pass_start = None
    for instance in design.instances:
        if PASS_START.match(instance.name):
            if pass_start is not None:
                raise IdleError("more than one lead_first register")
            pass_start = Register(instance.name, None, None, *output_net(instance, masters))
            continue
        match = LANE_REGISTER.match(instance.name)
        if not match:
            continue
        lane = int(match.group(1))
        lanes.add(lane)
        group = group_of.get(match.group(2))
        if group:
            registers.append(Register(instance.name, lane, group, *output_net(instance, masters)))
    if pass_start is None:
        raise IdleError("no u_broadcast.lead_first register in the netlist")
    if not lanes:
        raise IdleError("no g_lane[k].u_lane registers in the netlist")
    if sorted(lanes) != list(range(len(lanes))):
        raise IdleError(f"lane numbers {sorted(lanes)} are not 0 to {len(lanes) - 1}")
    return registers, len(lanes), pass_start


# ------------------------------------------------------------------------------
# Simulation and dump
# ------------------------------------------------------------------------------

def write_monitor(path, nets):
    def reference(net):
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net):
            return f"{'.'.join(SCOPE)}.{net}"
        return f"{'.'.join(SCOPE)}.\\{net} "

    with open(path, "w") as file:
        file.write("`timescale 1ns / 1ps\n\n")
        file.write(f"module {MONITOR};\n\n  string dump_file;\n\n  initial begin\n")
        file.write("    if ($value$plusargs(\"lane_dump=%s\", dump_file)) begin\n")
        file.write("      $dumpfile(dump_file);\n      $dumpvars(0,\n")
        file.write(",\n".join(f"        {reference(net)}" for net in nets))
        file.write(");\n    end\n  end\n\nendmodule\n")


def bench_run(options, run, monitor):
    dump = os.path.join(options.work, f"{run}.vcd")
    log = os.path.join(options.work, f"{run}.log")
    sources = options.cells + options.models + [options.netlist, options.bench, monitor]
    status, text = simulation.simulate(options.simulate, log, ("falcon_foe_tb", MONITOR), sources,
                                       [f"+test={run}", f"+lane_dump={dump}"]
                                       + simulation.period_plusargs(options.period_ns), threads=1,
                                       random_start=options.seed)
    if status != 0 or not simulation.bench_verdict(text):
        raise IdleError(f"run {run} did not pass on the netlist, see {log}")
    simulation.check_period(text, options.period_ns, log)
    period = re.search(r"core clock period ([0-9.]+) ns", text)
    lanes = re.search(r"^lanes (\d+)$", text, re.MULTILINE)
    if not period or not lanes:
        raise IdleError(f"run {run} prints no clock period or lane count, see {log}")
    return dump, simulation.figures(text), float(period.group(1)), int(lanes.group(1))


# Change times of each one-bit net in picoseconds, and the values too for the
# nets in levels.
def read_changes(path, levels):
    scale = {"s": 10 ** 12, "ms": 10 ** 9, "us": 10 ** 6, "ns": 10 ** 3, "ps": 1}
    codes = {}
    depth = []
    header = []
    with open(path, "rb") as file:
        for raw in file:
            line = raw.decode()
            header.append(line)
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                depth.append(words[2])
            elif words[0] == "$upscope":
                depth.pop()
            elif words[0] == "$var" and depth == SCOPE:
                if words[2] != "1":
                    raise IdleError(f"{path}: {words[4]} is not one bit wide")
                codes[words[4].lstrip("\\")] = words[3].encode()
            elif words[0] == "$enddefinitions":
                break
        timescale = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", "".join(header))
        if not timescale or timescale.group(2) not in scale:
            raise IdleError(f"{path}: no time scale")
        unit = int(timescale.group(1)) * scale[timescale.group(2)]

        times = {code: array("q") for code in codes.values()}
        values = {codes[name]: [] for name in levels if name in codes}
        last = {}
        now = 0
        for raw in file:
            head = raw[:1]
            if head == b"#":
                now = int(raw[1:]) * unit
            elif head in (b"0", b"1", b"x", b"z", b"X", b"Z"):
                code = raw[1:].rstrip()
                value = head.lower()
                if last.get(code) == value:
                    continue
                last[code] = value
                if code not in times:
                    raise IdleError(f"{path}: change of an undeclared code {code!r}")
                times[code].append(now)
                if code in values:
                    values[code].append(value)
            elif head in (b"b", b"r"):
                raise IdleError(f"{path}: vector change {raw[:40]!r}")
    changes = {name: times[code] for name, code in codes.items()}
    levels = {name: list(zip(times[code], values[code])) for name, code in codes.items() if code in values}
    return changes, levels


# Times at which lead_first rises, one clock edge before the lanes take the
# pass setting.
def pass_starts(levels, register):
    high = b"0" if register.inverted else b"1"
    low = b"1" if register.inverted else b"0"
    starts = []
    previous = None
    for time, value in levels:
        if value == high and previous == low:
            starts.append(time)
        previous = value
    return starts


# ------------------------------------------------------------------------------
# Windows
# ------------------------------------------------------------------------------

class Window:
    def __init__(self, name, run, lanes, start, end, pass_shift):
        self.name = name
        self.run = run
        self.lanes = lanes
        self.start = start
        self.end = end
        self.pass_shift = pass_shift

    # Pass windows open after the previous pass's last load has reached the
    # group and close before the next pass's first load reaches it.
    def bounds(self, group, period):
        if not self.pass_shift:
            return self.start, self.end
        shift = (GROUPS[group][1] + 0.5) * period
        return self.start + shift, self.end + shift


def lane_text(lanes):
    return f"{min(lanes)}-{max(lanes)}" if len(lanes) > 1 else str(lanes[0])


def acquisition_windows(lanes, starts, acq_start, acq_end):
    coarse = math.ceil(COARSE_HYPOTHESES / lanes)
    zoom = math.ceil(ZOOM_HYPOTHESES / lanes)
    found = [time for time in starts if acq_start <= time <= acq_end]
    if len(found) != coarse + zoom:
        raise IdleError(f"acquisition holds {len(found)} passes, {coarse} coarse and {zoom} zoom expected")
    passes = [("coarse", p, COARSE_HYPOTHESES) for p in range(coarse)] + \
             [("zoom", p, ZOOM_HYPOTHESES) for p in range(zoom)]
    windows = []
    for index, (sweep, number, hypotheses) in enumerate(passes):
        idle = [k for k in range(lanes) if number * lanes + k >= hypotheses]
        if not idle:
            continue
        end = found[index + 1] if index + 1 < len(found) else acq_end
        windows.append(Window(f"{sweep}_pass_{number}", "workload", idle, found[index], end, True))
    return windows


def bench_window(name, run, printed, start, end, lanes):
    if start not in printed or end not in printed:
        raise IdleError(f"run {run} prints no {start} or {end}")
    if printed[end] <= printed[start]:
        raise IdleError(f"{name}: empty window")
    return Window(name, run, lanes, printed[start] * 1000, printed[end] * 1000, False)


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def check(report, options):
    os.makedirs(options.work, exist_ok=True)
    stamp = os.path.getmtime(options.netlist)
    report.note(f"SOURCE {options.netlist}")
    report.note(f"ACTIVITY gate-level simulation from a random start (seed {options.seed})")

    masters = netlist.read_lef(options.lef)
    design = netlist.read_verilog(options.netlist)
    registers, lanes, pass_register = find_registers(design, masters)
    for lane in range(lanes):
        for group in GROUPS:
            if not any(r.lane == lane and r.group == group for r in registers):
                report.miss(f"lane {lane} has no {group} registers")
    counts = " ".join(f"{group} {sum(r.group == group for r in registers)}" for group in GROUPS)
    report.note(f"LANES {lanes}, registers by group: {counts}")

    # Both runs dump the lane registers and lead_first from time 0
    monitor = os.path.join(options.work, f"{MONITOR}.sv")
    write_monitor(monitor, sorted({r.net for r in registers} | {pass_register.net}))
    runs = ("workload", "idle")
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(options.threads, len(runs))) as pool:
        results = dict(zip(runs, pool.map(lambda run: bench_run(options, run, monitor), runs)))
    for run, (_, _, _, bench_lanes) in results.items():
        if bench_lanes != lanes:
            raise IdleError(f"run {run} reports {bench_lanes} lanes, the netlist has {lanes}")
    period = results["workload"][2] * 1000

    changes = {}
    starts = {}
    for run, (dump, _, _, _) in results.items():
        changes[run], levels = read_changes(dump, {pass_register.net})
        missing = [r.net for r in registers + [pass_register] if r.net not in changes[run]]
        if missing:
            raise IdleError(f"{dump} lacks {len(missing)} nets, such as {missing[0]}")
        os.remove(dump)
        starts[run] = pass_starts(levels[pass_register.net], pass_register)

    # Windows
    workload = results["workload"][1]
    idle = results["idle"][1]
    for name in ("acq_start_ns", "acq_end_ns"):
        if name not in workload:
            raise IdleError(f"run workload prints no {name}")
    windows = acquisition_windows(lanes, starts["workload"], workload["acq_start_ns"] * 1000,
                                  workload["acq_end_ns"] * 1000)
    windows.append(bench_window("tracking", "workload", workload, "track_start_ns", "track_end_ns",
                                list(range(TRACK_HYPOTHESES, lanes))))
    windows.append(bench_window("idle", "idle", idle, "idle_start_ns", "idle_end_ns", list(range(lanes))))

    # Toggles inside each window. The running lanes must toggle in the same
    # window, or the dump would prove nothing.
    total = 0
    examined = set()
    toggling = []
    for window in windows:
        passes = sum(window.start <= time < window.end for time in starts[window.run])
        if window.name == "tracking" and passes == 0:
            report.miss("the tracking window holds no pass")
        toggles = 0
        running = 0
        for register in registers:
            low, high = window.bounds(register.group, period)
            times = changes[window.run][register.net]
            first = bisect.bisect_right(times, low)
            count = bisect.bisect_right(times, high) - first
            if register.lane not in window.lanes:
                running += count
            elif count:
                toggles += count
                toggling.append((window.name, register.name, count, times[first]))
        chosen = [register.name for register in registers if register.lane in window.lanes]
        examined.update(chosen)
        total += toggles
        if running == 0 and len(window.lanes) < lanes:
            report.miss(f"{window.name}: the running lanes do not toggle either")
        low, high = window.bounds("operand", period)
        report.note(f"WINDOW {window.name} {window.run} {low / 1000:.1f} ns to {high / 1000:.1f} ns, "
                    f"{passes} pass starts, idle lanes {lane_text(window.lanes)}, {len(chosen)} registers, "
                    f"{toggles} toggles (running lanes {running})")

    for name, register, count, first in toggling[:DETAIL_LINES]:
        report.note(f"TOGGLES {name} {register} {count}, first at {first / 1000:.3f} ns")
    if len(toggling) > DETAIL_LINES:
        report.note(f"TOGGLES {len(toggling) - DETAIL_LINES} more registers")

    report.figure("idle_lane_registers", len(examined), low=1)
    report.figure("idle_lane_windows", len(windows), low=2)
    report.figure("idle_lane_toggles", total, high=0)

    if os.path.getmtime(options.netlist) != stamp:
        report.miss("the netlist changed during the check")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True, help="simulator wrapper command")
    parser.add_argument("--netlist", required=True, help="final gate-level netlist")
    parser.add_argument("--cells", nargs="+", required=True, help="cell models")
    parser.add_argument("--models", nargs="*", default=[], help="SRAM models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period-ns", type=float, help="core clock period of the runs, if not the bench's own")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    figures.run(options.out, lambda report: check(report, options))


if __name__ == "__main__":
    main()
