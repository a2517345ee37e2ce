# ==============================================================================
# figures.py
# Figure files and verdicts of the project's checks
# ==============================================================================

import os
import sys


class Report:
    def __init__(self, path):
        self.path = path
        self.lines = []
        self.misses = []

    def note(self, text):
        self.lines.append(text)
        print(text)

    def figure(self, name, value, low=None, high=None, unit=""):
        text = f"{value:.2f}" if isinstance(value, float) else str(value)
        self.note(f"FIGURE {name} {text}")
        if low is not None and value < low:
            self.misses.append(f"{name} {text}{unit} is below the specification's {low}{unit}")
        if high is not None and value > high:
            self.misses.append(f"{name} {text}{unit} is above the specification's {high}{unit}")

    def miss(self, text):
        self.misses.append(text)

    # Writes the file and leaves with 1 on any miss.
    def close(self):
        for text in self.misses:
            self.note(f"MISS {text}")
        self.note("RESULT " + ("fail" if self.misses else "pass"))
        folder = os.path.dirname(self.path)
        if folder:
            os.makedirs(folder, exist_ok=True)
        with open(self.path, "w") as file:
            file.write("\n".join(self.lines) + "\n")
        sys.exit(1 if self.misses else 0)


# A check that cannot run fails, and no older file outlives it.
def run(path, check):
    if os.path.exists(path):
        os.remove(path)
    report = Report(path)
    try:
        check(report)
    except Exception as error:
        report.miss(f"the check did not run: {type(error).__name__}: {error}")
    report.close()
