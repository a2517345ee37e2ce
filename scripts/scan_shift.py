#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py
# Scan chains traced in the netlist, then shifted
# ==============================================================================

import argparse
import os
import random
import re

import figures
import netlist
import simulation


class ChainError(Exception):
    pass


def listed_chains(path):
    chains = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or not words[0].isdigit():
                raise ChainError(f"{path} line {number}: cannot read {line.strip()!r}")
            chains.setdefault(int(words[0]), []).append(words[1].replace("\\", ""))
    return chains


# Walks from scan_out back to scan_in, counting inversions on the way.
def trace(chain, design, masters, driver, options):
    net = f"{options.scan_out}[{chain}]"
    flops = []
    inverted = 0
    seen = set()
    while True:
        if net in seen:
            raise ChainError(f"chain {chain} loops at net {net}")
        seen.add(net)
        source = driver.get(net)
        if source is None:
            raise ChainError(f"chain {chain}: net {net} has no driver")
        instance, pin = source
        if instance == "port":
            if pin != f"{options.scan_in}[{chain}]":
                raise ChainError(f"chain {chain} starts at port {pin}")
            flops.reverse()
            return flops, inverted
        if instance == "assign":
            net = pin
            continue
        master = masters[instance.cell]
        if re.search(options.flop, instance.cell):
            if options.scan_pin not in instance.pins:
                raise ChainError(f"chain {chain}: flop {instance.name} has no {options.scan_pin} pin")
            flops.append(instance.name)
            inverted ^= pin == "QN"
            net = instance.pins[options.scan_pin]
        elif re.search(options.inverter, instance.cell):
            inverted ^= 1
            net = instance.pins[master.signal_pins("INPUT")[0]]
        elif re.search(options.buffer, instance.cell):
            net = instance.pins[master.signal_pins("INPUT")[0]]
        else:
            raise ChainError(f"chain {chain} passes through {instance.cell} {instance.name}")


def check(report, options):
    masters = netlist.read_lef(options.lef)
    design = netlist.read_verilog(options.netlist)
    driver = netlist.drivers(design, masters)
    listed = listed_chains(options.chains)
    report.note(f"SOURCE {options.netlist}")
    report.note(f"ORDER {options.chains}")

    # Structure
    lengths = {}
    polarity = {}
    for chain in range(options.count):
        try:
            flops, inverted = trace(chain, design, masters, driver, options)
        except ChainError as error:
            report.miss(str(error))
            continue
        lengths[chain] = len(flops)
        polarity[chain] = inverted
        report.note(f"CHAIN {chain} flops {len(flops)} inverted {inverted}")
        if flops != listed.get(chain, []):
            report.miss(f"chain {chain} in the netlist differs from the listed order")
    extra = sorted(set(listed) - set(range(options.count)))
    if extra:
        report.miss(f"chains {extra} are listed beyond the {options.count} expected")
    report.figure("scan_chains", len(lengths), low=options.count)
    if not lengths:
        return

    # Patterns
    longest = max(lengths.values())
    cycles = 2 * longest + 16
    draw = random.Random(options.seed)
    bits = [[draw.getrandbits(1) for _ in range(options.count)] for _ in range(cycles)]
    os.makedirs(options.work, exist_ok=True)
    pattern_file = os.path.join(options.work, "scan_patterns.hex")
    with open(pattern_file, "w") as file:
        for word in bits:
            file.write(f"{sum(bit << chain for chain, bit in enumerate(word)):04x}\n")

    # Shift
    sources = options.cells + options.models + [options.netlist, options.bench]
    status, text = simulation.simulate(options.simulate, options.log, ["scan_shift_tb"], sources,
                                       [f"+patterns={pattern_file}", f"+cycles={cycles}"],
                                       threads=options.threads)
    if status != 0:
        report.miss(f"the simulation ended with status {status}, see {options.log}")
    samples = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "SHIFT":
            samples[int(words[1])] = words[2].lower()
    if "SHIFT DONE" not in text or len(samples) != cycles + 1:
        raise simulation.SimulationError(f"the shift run did not finish, see {options.log}")

    # Comparison
    mismatches = 0
    compared = 0
    for chain, length in sorted(lengths.items()):
        wrong = 0
        for cycle in range(length, cycles + 1):
            digit = samples[cycle][-1 - chain]
            value = int(digit) if digit in "01" else None
            expected = bits[cycle - length][chain] ^ polarity[chain]
            compared += 1
            if value != expected:
                wrong += 1
        mismatches += wrong
        if wrong:
            report.note(f"CHAIN {chain} wrong {wrong} of {cycles + 1 - length} bits")
    report.note(f"COMPARED {compared}")
    report.figure("scan_flops", sum(lengths.values()))
    report.figure("scan_shift_mismatches", mismatches, high=0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True, help="simulator wrapper command")
    parser.add_argument("--netlist", required=True, help="stitched gate-level netlist")
    parser.add_argument("--chains", required=True, help="chain order, one 'chain flop' a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell models")
    parser.add_argument("--models", nargs="*", default=[], help="SRAM models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--count", type=int, default=16, help="number of chains")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-pin", default="SI")
    parser.add_argument("--flop", default=r"^(DFF|SDF)")
    parser.add_argument("--inverter", default=r"^(CK)?INV")
    parser.add_argument("--buffer", default=r"^(CK)?(BUF|HB)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--work", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    figures.run(options.out, lambda report: check(report, options))


if __name__ == "__main__":
    main()
