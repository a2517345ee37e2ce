#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# make_cases.py
# Writes the testbench cases from the reference model
# ------------------------------------------------------------------------------

import argparse
import os
import sys

import foe_model as model

COMMAND = "python3 model/make_cases.py"
RECORD_WORDS = 16
RECORD_MAGIC = 0xE5E5_0000
NO_IMAGE = 0xFFFF_FFFF

# Array sizes of the testbench
MAX_BLOCKS = 16
MAX_RECORDS = 32
MAX_SETTINGS = 8
MAX_IMAGES = 4

ROLE_CODES = {
    "nostart": 0,
    "short": 1,
    "discard": 2,
    "aborted": 3,
    "acquire": 4,
    "track": 5,
}

ZOOM_STEP = 1024
BIN = 16384
JUMP = 3 * (1 << model.PHASE_BITS) // 256


# ==============================================================================
# Case writer
# ==============================================================================

class Case:

    def __init__(self, name, seed):
        self.name = name
        self.generator = model.Generator(seed)
        self.replica = self.generator.replica()
        self.engine = model.Engine(self.replica)
        self.blocks = []
        self.settings = []
        self.records = []
        self.images = []
        self.notes = []

    # ------------------------------------------------------------------ inputs

    def setting(self, **changes):
        values = dict(model.DEFAULT_SETTINGS)
        values.update(changes)
        self.settings.append(values)
        return len(self.settings) - 1

    def block(self, offset, amplitude=20, noise=2, sequence=0, phases=None, tones=None):
        if tones is None:
            if phases is None:
                phases = (self.generator.bits(16) / 65536.0, self.generator.bits(16) / 65536.0)
            tones = [{"offset": offset, "amplitude": amplitude, "phase_x": phases[0], "phase_y": phases[1]}]
        beats = self.generator.block(self.replica, sequence, tones, noise)
        self.blocks.append({"beats": beats, "offset": offset})
        return len(self.blocks) - 1

    def garbage(self):
        beats = [self.generator.bits(192) for _ in range(model.BEATS)]
        self.blocks.append({"beats": beats, "offset": 0})
        return len(self.blocks) - 1

    # ----------------------------------------------------------------- probes

    def probe_acquire(self, pool, **settings):
        values = dict(model.DEFAULT_SETTINGS)
        values.update(settings)
        stripped = model.strip_block(self.blocks[pool]["beats"], self.replica, values["sequence"])
        return model.acquire(stripped, values)

    def probe_track(self, pool, frequency, **settings):
        values = dict(model.DEFAULT_SETTINGS)
        values.update(settings)
        stripped = model.strip_block(self.blocks[pool]["beats"], self.replica, values["sequence"])
        return model.track(stripped, frequency, values)

    # ---------------------------------------------------------------- controls

    def core_reset(self):
        self.engine.reset_core()

    def disable(self):
        self.engine.disable()

    # ------------------------------------------------------------------- sends

    def send(self, pool, role, setup=0, beats=model.BEATS, extra=0, image=False):
        settings = self.settings[setup]
        events = []
        strobe = False
        result = {}
        if role == "short":
            assert beats < model.BEATS
            events = [model.EVENT_CAPTURE_ERROR]
        elif role == "acquire":
            result = self.engine.acquire(self.blocks[pool]["beats"], settings)
        elif role == "track":
            result = self.engine.track(self.blocks[pool]["beats"], settings)
        if result:
            events = result["events"]
            strobe = result["strobe"]

        image_index = NO_IMAGE
        if image:
            assert role == "acquire"
            image_index = len(self.images)
            self.images.append(result["metric_image"])

        registers = self.engine.registers()
        flags = int(strobe) | int(registers["locked"]) << 1
        for event in events:
            flags |= 1 << (8 + event)
        record = [
            RECORD_MAGIC | len(self.records),
            pool,
            beats | extra << 16,
            ROLE_CODES[role],
            setup,
            flags,
            registers["estimate"] & 0xFFFF_FFFF,
            registers["peak"],
            registers["peak_metric"],
            registers["sidelobe_metric"],
            registers["track_magnitude"],
            result.get("frequency", 0) & 0xFFFF_FFFF,
            result.get("slope", 0) & 0xFFFF_FFFF,
            result.get("correction", 0) & 0xFFFF_FFFF,
            image_index,
            self.blocks[pool]["offset"] & 0xFFFF_FFFF,
        ]
        assert len(record) == RECORD_WORDS
        self.records.append(record)
        self.note_record(record, role, result)
        return result

    def note_record(self, record, role, result):
        index = record[0] & 0xFFFF
        text = "record %2d  %-8s block %2d" % (index, role, record[1])
        if role == "acquire":
            text += "  h %3d z %2d  peak %10d  sidelobe %10d  %s  estimate %8d" % (
                result["peak_coarse"], result["peak_zoom"], result["peak_metric"],
                result["sidelobe_metric"], "locked" if result["locked"] else "failed", result["estimate"])
        elif role == "track":
            text += "  F %8d  N %9d  C %7d  M %9d  %s  estimate %8d" % (
                result["frequency"], result["slope"], result["correction"], result["magnitude"],
                "ok" if result["ok"] else "lost", result["new_estimate"])
        text += "  true %8d" % self.blocks[record[1]]["offset"]
        self.notes.append(text)

    # ------------------------------------------------------------------ output

    def write(self, root):
        assert len(self.blocks) <= MAX_BLOCKS and len(self.records) <= MAX_RECORDS
        assert len(self.settings) <= MAX_SETTINGS and len(self.images) <= MAX_IMAGES
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        header = "// %s\n" % COMMAND

        with open(os.path.join(folder, "replica.hex"), "w") as out:
            out.write(header)
            for word in self.replica:
                out.write("%08x\n" % word)

        with open(os.path.join(folder, "blocks.hex"), "w") as out:
            out.write(header)
            for index, block in enumerate(self.blocks):
                out.write("// block %d\n" % index)
                for beat in block["beats"]:
                    out.write("%048x\n" % beat)

        with open(os.path.join(folder, "setup.hex"), "w") as out:
            out.write(header)
            for index, values in enumerate(self.settings):
                control = values["sequence"] << 1 | values["gain"] << 4
                words = [control, values["shift"], values["window"], values["ratio"],
                         values["min_metric"], values["track_min"], 0, 0]
                out.write("// setting %d\n" % index)
                out.write(" ".join("%08x" % w for w in words) + "\n")

        with open(os.path.join(folder, "expect.hex"), "w") as out:
            out.write(header)
            for record, note in zip(self.records, self.notes):
                out.write("// %s\n" % note)
                out.write(" ".join("%08x" % w for w in record) + "\n")

        metrics_path = os.path.join(folder, "metrics.hex")
        if self.images:
            with open(metrics_path, "w") as out:
                out.write(header)
                for index, image in enumerate(self.images):
                    out.write("// image %d\n" % index)
                    for word in image:
                        out.write("%08x %08x\n" % (word & 0xFFFF_FFFF, word >> 32))
        elif os.path.exists(metrics_path):
            os.remove(metrics_path)


# ==============================================================================
# Cases
# ==============================================================================

def case_workload():
    case = Case("workload", 101)
    setup = case.setting(gain=1)
    offset = 412_345
    case.send(case.block(offset), "acquire", setup)
    for k in range(6):
        case.send(case.block(offset + 40 * (k + 1)), "track", setup)
    return case


def case_track_gaps():
    case = Case("track_gaps", 102)
    setup = case.setting(gain=0)
    offset = -250_000
    case.send(case.block(offset, amplitude=18), "acquire", setup)
    pool = [case.block(offset + drift, amplitude=18) for drift in (30, -20, 45, 10)]
    order = [0, 1, 2, 3, 1, 0, 3, 2, 0, 1, 2]
    for k in order:
        case.send(pool[k], "track", setup)
    return case


def case_edges():
    case = Case("edges", 103)
    setup = case.setting(gain=1)
    high = 1_006_633
    low = -1_006_633
    first = case.block(high)
    result = case.send(first, "acquire", setup, image=True)
    assert result["peak_coarse"] == 250 and result["locked"]
    case.disable()

    # The same block again, disabled during the sidelobe read-back, rewrites
    # the coarse words with the same metrics.
    case.send(first, "aborted", setup)
    case.disable()
    result = case.send(case.block(low), "acquire", setup, image=True)
    assert result["peak_coarse"] == 5 and result["locked"]
    case.send(case.block(low + 25), "track", setup)
    return case


def case_fullscale():
    case = Case("fullscale", 104)
    full = case.setting()
    on_zoom_point = model.zoom_frequency(170, 9)

    result = case.send(case.block(on_zoom_point, amplitude=40, noise=0), "acquire", full, image=True)
    assert result["locked"] and abs(result["estimate"] - on_zoom_point) <= ZOOM_STEP // 2
    case.send(case.block(on_zoom_point, amplitude=40, noise=0), "track", full)
    case.disable()

    # Lock ratio set exactly at the measured peak to sidelobe ratio, then one step above.
    clipped_block = case.block(on_zoom_point, amplitude=24, noise=0, phases=(0.0, 0.0))
    probe = case.probe_acquire(clipped_block, shift=6)
    ratio = 16 * probe["peak_metric"] // probe["sidelobe_metric"]
    assert 16 <= ratio < 255
    clipped = case.setting(shift=6, ratio=ratio)
    result = case.send(clipped_block, "acquire", clipped, image=True)
    assert result["requantizer_saturated"] and result["locked"]
    case.disable()
    result = case.send(clipped_block, "acquire", case.setting(shift=6, ratio=ratio + 1))
    assert not result["locked"]
    case.disable()

    # Shift 0 saturates every sum near the peak, so metrics tie at the ceiling.
    ceiling_block = case.block(on_zoom_point, amplitude=24, noise=0, phases=(0.625, 0.625))
    result = case.send(ceiling_block, "acquire", case.setting(shift=0), image=True)
    assert result["peak_metric"] == model.METRIC_MAX
    return case


def case_capture():
    case = Case("capture", 105)
    setup = case.setting(gain=1)
    offset = 77_777
    garbage = case.garbage()
    acquired = case.block(offset)
    discarded = [case.block(offset + 9 * BIN + 700 * k) for k in range(3)]
    tracked = case.block(offset + 50)

    case.send(garbage, "nostart", setup, beats=10)
    case.send(garbage, "short", setup, beats=40)
    case.send(garbage, "short", setup, beats=1)
    case.send(acquired, "acquire", setup, extra=16)
    for pool in discarded:
        case.send(pool, "discard", setup)
    case.send(garbage, "short", setup, beats=60)
    case.send(discarded[0], "discard", setup)
    case.send(tracked, "track", setup)
    return case


def case_core_reset():
    case = Case("core_reset", 106)
    setup = case.setting(gain=1)
    offset = -612_000
    first = case.block(offset)
    second = case.block(offset + 35)
    third = case.block(offset - 3 * BIN)

    case.send(first, "acquire", setup, image=True)
    case.send(second, "track", setup)
    case.core_reset()
    case.send(third, "aborted", setup)
    case.core_reset()
    case.send(third, "acquire", setup)
    case.core_reset()
    case.send(second, "aborted", setup)
    case.send(first, "acquire", setup)
    return case


def case_axi_reset():
    case = Case("axi_reset", 107)
    before = case.setting(gain=2)
    after = case.setting()
    offset = 888_888
    first = case.block(offset)
    second = case.block(offset - 20)

    case.send(first, "acquire", before)
    case.send(second, "track", before)
    case.disable()
    case.send(first, "aborted", before)
    case.send(second, "acquire", after)
    case.send(first, "track", after)
    return case


def case_registers():
    case = Case("registers", 108)
    offset = -5_432
    acquired = case.block(offset, sequence=1)
    tracked = case.block(offset + 90, sequence=1)

    # Both thresholds equal the measured values, which still pass.
    probe = case.probe_acquire(acquired, sequence=1, shift=7, window=5)
    magnitude = case.probe_track(tracked, probe["estimate"], sequence=1)["magnitude"]
    setup = case.setting(sequence=1, gain=2, shift=7, window=5, ratio=0x30,
                         min_metric=probe["peak_metric"], track_min=magnitude)
    case.send(acquired, "acquire", setup, image=True)
    result = case.send(tracked, "track", setup)
    assert result["ok"] and result["magnitude"] == magnitude
    return case


def case_lock_loss():
    case = Case("lock_loss", 109)
    offset = 300_000
    two_tones = [
        {"offset": offset, "amplitude": 12, "phase_x": 0.1, "phase_y": 0.6},
        {"offset": -offset, "amplitude": 12, "phase_x": 0.3, "phase_y": 0.2},
    ]
    setup = case.setting(gain=0, track_min=6_000_000)

    result = case.send(case.block(offset, noise=2, tones=two_tones), "acquire", setup)
    assert not result["locked"]
    result = case.send(case.block(offset), "acquire", setup)
    assert result["locked"]
    result = case.send(case.block(offset + 30), "track", setup)
    assert result["ok"]
    result = case.send(case.block(offset + JUMP), "track", setup)
    assert not result["ok"]
    assert abs(result["new_estimate"] - (offset + JUMP)) > abs(result["frequency"] - (offset + JUMP))
    result = case.send(case.block(offset + JUMP), "acquire", setup)
    assert result["locked"]
    result = case.send(case.block(offset + JUMP + 40), "track", setup)
    assert result["ok"]
    return case


def case_backlog():
    case = Case("backlog", 110)
    setup = case.setting(gain=1)
    offset = -33_333
    case.send(case.block(offset), "acquire", setup)
    case.send(case.block(500_000), "discard", setup)
    case.send(case.block(offset + 4_000), "discard", setup)
    case.send(case.block(offset + 60), "track", setup)
    case.send(case.block(offset + 80), "track", setup)
    case.disable()
    case.send(case.block(offset - 200), "acquire", setup)
    case.send(case.block(offset - 150), "track", setup)
    case.send(case.block(offset - 120), "track", setup)

    # Bank choice rounds of four and three blocks: the last block of a round
    # starts after a pass has released its bank, while the block before it
    # waits complete in the other bank.
    for drift, count in ((-100, 4), (-40, 3)):
        for step in range(count):
            case.send(case.block(offset + drift + 40 * step), "track", setup)
    return case


def case_idle():
    case = Case("idle", 111)
    setup = case.setting(gain=3)
    offset = 150_001
    case.send(case.block(offset), "acquire", setup)
    case.send(case.block(offset + 20), "track", setup)
    case.send(case.block(offset + 35), "track", setup)
    return case


CASES = [
    case_workload, case_track_gaps, case_edges, case_fullscale, case_capture, case_core_reset,
    case_axi_reset, case_registers, case_lock_loss, case_backlog, case_idle,
]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--quiet", action="store_true")
    arguments = parser.parse_args()
    for make in CASES:
        case = make()
        case.write(arguments.out)
        if not arguments.quiet:
            print(case.name)
            for note in case.notes:
                print("  " + note)
    return 0


if __name__ == "__main__":
    sys.exit(main())
