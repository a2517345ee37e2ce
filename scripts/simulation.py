# ==============================================================================
# simulation.py
# Simulator calls through the project's wrapper
# ==============================================================================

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
