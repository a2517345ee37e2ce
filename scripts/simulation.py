# ==============================================================================
# simulation.py
# Simulator calls through the project's wrapper
# ==============================================================================

import re
import shlex
import subprocess


class SimulationError(Exception):
    pass


def simulate(simulator, log, tops, sources, plusargs=(), gates=True, threads=1, random_start=None):
    command = shlex.split(simulator) + ["--log", str(log), "--threads", str(threads)]
    for top in tops:
        command += ["--top", top]
    if gates:
        command.append("--gates")
    if random_start is not None:
        command += ["--random-start", str(random_start)]
    command += ["--"] + [str(source) for source in sources] + list(plusargs)
    status = subprocess.run(command).returncode
    with open(log, errors="replace") as file:
        text = file.read()
    return status, text


def figures(text):
    found = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            found[words[1]] = int(words[2])
    return found


def bench_verdict(text):
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    passed = "BENCH PASS" in lines and "BENCH FAIL" not in lines
    return passed and not any(line.startswith(("ERROR", "%Error", "Error")) for line in lines)


# A run at another core clock period than the bench's own
def period_plusargs(period_ns):
    return [] if period_ns is None else [f"+period_ns={period_ns}"]


def check_period(text, period_ns, log):
    if period_ns is None:
        return
    found = re.search(r"core clock period ([0-9.]+) ns", text)
    if not found or abs(float(found.group(1)) - period_ns) > 1e-6:
        raise SimulationError(f"the run did not take the core clock period of {period_ns} ns, see {log}")
