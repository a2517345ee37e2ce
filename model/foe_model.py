# ------------------------------------------------------------------------------
# foe_model.py
# Bit-exact reference model of the Falcon-FOE engine
# ------------------------------------------------------------------------------

import math
import random
from operator import mul

SYMBOLS = 1024
BEATS = 128
SYMBOLS_PER_BEAT = 8
SEGMENT = 64
SEGMENTS = 16
PHASE_BITS = 24
PHASE_MASK = (1 << PHASE_BITS) - 1
METRIC_MAX = (1 << 32) - 1
COARSE = 256
ZOOM = 16
EVENT_ESTIMATE = 0
EVENT_LOCK_GAINED = 1
EVENT_LOCK_LOST = 2
EVENT_ACQ_FAILED = 3
EVENT_CAPTURE_ERROR = 4


# ==============================================================================
# Number helpers
# ==============================================================================

def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low, high):
    return max(low, min(high, value))


# ==============================================================================
# Quarter-wave table
# ==============================================================================

TABLE = [round_half_away(127 * math.sin(2 * math.pi * (i + 0.5) / 1024)) for i in range(256)]


def table_sin_cos(phase10):
    quadrant = phase10 >> 8
    index = phase10 & 0xFF
    mirrored = 255 - index
    if quadrant == 0:
        return TABLE[index], TABLE[mirrored]
    if quadrant == 1:
        return TABLE[mirrored], -TABLE[index]
    if quadrant == 2:
        return -TABLE[index], -TABLE[mirrored]
    return -TABLE[mirrored], TABLE[index]


SIN_BY_PHASE = [table_sin_cos(p)[0] for p in range(1024)]
COS_BY_PHASE = [table_sin_cos(p)[1] for p in range(1024)]


# ==============================================================================
# Symbol bus and replica packing
# ==============================================================================

def component_field(value):
    return value & 0x3F


def pack_beat(symbols):
    """symbols: eight (xi, xq, yi, yq) tuples, earliest first."""
    beat = 0
    for s, (xi, xq, yi, yq) in enumerate(symbols):
        word = component_field(xi) | component_field(xq) << 6 | component_field(yi) << 12 | component_field(yq) << 18
        beat |= word << (24 * s)
    return beat


def unpack_beat(beat):
    symbols = []
    for s in range(SYMBOLS_PER_BEAT):
        word = (beat >> (24 * s)) & 0xFFFFFF
        symbols.append(tuple(signed(word >> (6 * k), 6) for k in range(4)))
    return symbols


def pack_replica_word(quadrants):
    """quadrants: eight (qx, qy) pairs, earliest first."""
    word = 0
    for s, (qx, qy) in enumerate(quadrants):
        word |= (qx & 3) << (4 * s) | (qy & 3) << (4 * s + 2)
    return word


def unpack_replica_word(word):
    return [((word >> (4 * s)) & 3, (word >> (4 * s + 2)) & 3) for s in range(SYMBOLS_PER_BEAT)]


# ==============================================================================
# Strip
# ==============================================================================

def negate6(value):
    return 31 if value == -32 else -value


def strip_sample(real, imag, quadrant):
    if quadrant == 0:
        return real, imag
    if quadrant == 1:
        return imag, negate6(real)
    if quadrant == 2:
        return negate6(real), negate6(imag)
    return negate6(imag), real


def strip_block(beats, replica, sequence):
    """Returns four lists (xi, xq, yi, yq) of 1,024 stripped components."""
    xi, xq, yi, yq = [], [], [], []
    for beat_index, beat in enumerate(beats):
        quadrants = unpack_replica_word(replica[(sequence << 7) | beat_index])
        for (sxi, sxq, syi, syq), (qx, qy) in zip(unpack_beat(beat), quadrants):
            a, b = strip_sample(sxi, sxq, qx)
            c, d = strip_sample(syi, syq, qy)
            xi.append(a)
            xq.append(b)
            yi.append(c)
            yq.append(d)
    return xi, xq, yi, yq


# ==============================================================================
# Correlator lane
# ==============================================================================

def lane_tables(frequency):
    phases = [((n * frequency) & PHASE_MASK) >> 14 for n in range(SYMBOLS)]
    return [COS_BY_PHASE[p] for p in phases], [SIN_BY_PHASE[p] for p in phases]


def dot(a, b):
    return sum(map(mul, a, b))


def lane_sums(stripped, frequency, start=0, stop=SYMBOLS):
    """XR, XI, YR, YI over symbols start..stop-1 of a pass at this frequency."""
    cos_list, sin_list = lane_tables(frequency)
    cos_part = cos_list[start:stop]
    sin_part = sin_list[start:stop]
    xi, xq, yi, yq = (component[start:stop] for component in stripped)
    xr_sum = dot(xi, cos_part) + dot(xq, sin_part)
    xi_sum = dot(xq, cos_part) - dot(xi, sin_part)
    yr_sum = dot(yi, cos_part) + dot(yq, sin_part)
    yi_sum = dot(yq, cos_part) - dot(yi, sin_part)
    return xr_sum, xi_sum, yr_sum, yi_sum


# ==============================================================================
# Metric
# ==============================================================================

def requantize(value, shift):
    result = value >> shift
    if shift > 0 and (value >> (shift - 1)) & 1:
        below = value & ((1 << (shift - 1)) - 1)
        if value >= 0 or below != 0:
            result += 1
    return saturate(result, -32768, 32767)


def requantize_saturates(value, shift):
    result = value >> shift
    if shift > 0 and (value >> (shift - 1)) & 1:
        if value >= 0 or value & ((1 << (shift - 1)) - 1):
            result += 1
    return result > 32767 or result < -32768


def metric(sums, shift):
    return min(METRIC_MAX, sum(requantize(s, shift) ** 2 for s in sums))


# ==============================================================================
# Acquisition
# ==============================================================================

def coarse_frequency(h):
    return (2 * h - 255) * 4096


def zoom_frequency(peak_coarse, z):
    return coarse_frequency(peak_coarse) + (2 * z - 15) * 512


def first_largest(values):
    best = 0
    for index, value in enumerate(values):
        if value > values[best]:
            best = index
    return best


def acquire(stripped, settings):
    shift = settings["shift"]
    coarse_sums = [lane_sums(stripped, coarse_frequency(h)) for h in range(COARSE)]
    coarse_metrics = [metric(s, shift) for s in coarse_sums]
    peak_coarse = first_largest(coarse_metrics)
    peak = coarse_metrics[peak_coarse]
    window = settings["window"]
    outside = [m for h, m in enumerate(coarse_metrics) if abs(h - peak_coarse) > window]
    sidelobe = max(outside) if outside else 0

    zoom_sums = [lane_sums(stripped, zoom_frequency(peak_coarse, z)) for z in range(ZOOM)]
    zoom_metrics = [metric(s, shift) for s in zoom_sums]
    peak_zoom = first_largest(zoom_metrics)

    locked = 16 * peak >= settings["ratio"] * sidelobe and peak >= settings["min_metric"]
    image = [coarse_metrics[2 * w] | coarse_metrics[2 * w + 1] << 32 for w in range(COARSE // 2)]
    image += [zoom_metrics[2 * w] | zoom_metrics[2 * w + 1] << 32 for w in range(ZOOM // 2)]
    saturated = any(requantize_saturates(s, shift) for sums in coarse_sums + zoom_sums for s in sums)
    return {
        "coarse_metrics": coarse_metrics,
        "zoom_metrics": zoom_metrics,
        "peak_coarse": peak_coarse,
        "peak_zoom": peak_zoom,
        "peak_metric": peak,
        "sidelobe_metric": sidelobe,
        "locked": locked,
        "estimate": zoom_frequency(peak_coarse, peak_zoom),
        "metric_image": image,
        "requantizer_saturated": saturated,
    }


# ==============================================================================
# Schedule estimate
# ==============================================================================

# A pass reads 1,024 symbols plus the pipeline; the first zoom pass waits for the peak.
PASS_CYCLES = 1030
PEAK_WAIT_CYCLES = 20


def acquisition_passes(lanes):
    return -(-COARSE // lanes), -(-ZOOM // lanes)


def estimated_acquisition_cycles(lanes):
    coarse, zoom = acquisition_passes(lanes)
    return (coarse + zoom) * PASS_CYCLES + PEAK_WAIT_CYCLES


# ==============================================================================
# CORDIC and tracking
# ==============================================================================

CORDIC_ANGLES = [round_half_away(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(15)]
assert CORDIC_ANGLES == [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1]
CORDIC_LIMIT = 1 << 25


def cordic_vector(x, y):
    if x < 0:
        x, y, z = -x, -y, 32768
    else:
        z = 0
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        assert -CORDIC_LIMIT <= x < CORDIC_LIMIT and -CORDIC_LIMIT <= y < CORDIC_LIMIT
    return z & 0xFFFF, x


def unwrap(phases):
    unwrapped = [signed(phases[0], 16)]
    for previous, current in zip(phases, phases[1:]):
        unwrapped.append(unwrapped[-1] + signed(current - previous, 16))
    return unwrapped


def track(stripped, frequency, settings):
    """One lane-0 pass at the current estimate and the refinement update."""
    running = [lane_sums(stripped, frequency, 0, SEGMENT * (m + 1)) for m in range(SEGMENTS)]
    segments = []
    previous = (0, 0, 0, 0)
    for sample in running:
        segments.append(tuple(a - b for a, b in zip(sample, previous)))
        previous = sample

    x_phases, y_phases, magnitude = [], [], 0
    for xr_sum, xi_sum, yr_sum, yi_sum in segments:
        phase, radius = cordic_vector(xr_sum, xi_sum)
        x_phases.append(phase)
        magnitude += radius
        phase, radius = cordic_vector(yr_sum, yi_sum)
        y_phases.append(phase)
        magnitude += radius

    x_unwrapped = unwrap(x_phases)
    y_unwrapped = unwrap(y_phases)
    slope = sum((2 * m - 15) * (x_unwrapped[m] + y_unwrapped[m]) for m in range(SEGMENTS))
    correction = (slope * 3084) >> 20
    new_estimate = signed(frequency + (correction >> settings["gain"]), PHASE_BITS)
    assert -(1 << 31) <= slope < (1 << 31) and magnitude < (1 << 32)
    return {
        "frequency": signed(frequency, PHASE_BITS),
        "samples": running,
        "segments": segments,
        "x_phases": x_phases,
        "y_phases": y_phases,
        "slope": slope,
        "correction": correction,
        "magnitude": magnitude,
        "ok": magnitude >= settings["track_min"],
        "new_estimate": new_estimate,
    }


# ==============================================================================
# Engine state at block level
# ==============================================================================

DEFAULT_SETTINGS = {
    "sequence": 0,
    "gain": 0,
    "shift": 8,
    "window": 2,
    "ratio": 0x40,
    "min_metric": 0x0010_0000,
    "track_min": 0x0010_0000,
}


class Engine:
    """Follows the results that the registers and the estimate port show."""

    def __init__(self, replica):
        self.replica = replica
        self.reset_core()

    def reset_core(self):
        self.locked = False
        self.estimate = 0
        self.peak_coarse = 0
        self.peak_zoom = 0
        self.peak_metric = 0
        self.sidelobe_metric = 0
        self.track_magnitude = 0

    def disable(self):
        self.locked = False

    def registers(self):
        return {
            "estimate": self.estimate,
            "peak": self.peak_coarse | self.peak_zoom << 16,
            "peak_metric": self.peak_metric,
            "sidelobe_metric": self.sidelobe_metric,
            "track_magnitude": self.track_magnitude,
            "locked": self.locked,
        }

    def acquire(self, beats, settings):
        assert not self.locked
        result = acquire(strip_block(beats, self.replica, settings["sequence"]), settings)
        self.peak_coarse = result["peak_coarse"]
        self.peak_zoom = result["peak_zoom"]
        self.peak_metric = result["peak_metric"]
        self.sidelobe_metric = result["sidelobe_metric"]
        events = []
        if result["locked"]:
            self.locked = True
            self.estimate = result["estimate"]
            events = [EVENT_ESTIMATE, EVENT_LOCK_GAINED]
        else:
            events = [EVENT_ACQ_FAILED]
        result["events"] = events
        result["strobe"] = result["locked"]
        return result

    def track(self, beats, settings):
        assert self.locked
        result = track(strip_block(beats, self.replica, settings["sequence"]), self.estimate, settings)
        self.track_magnitude = result["magnitude"]
        if result["ok"]:
            self.estimate = result["new_estimate"]
            result["events"] = [EVENT_ESTIMATE]
        else:
            self.locked = False
            result["events"] = [EVENT_LOCK_LOST]
        result["strobe"] = result["ok"]
        return result


# ==============================================================================
# Training block generator
# ==============================================================================

class Generator:
    """Seeded source of replica sequences and QPSK training blocks."""

    def __init__(self, seed):
        self.random = random.Random(seed)

    def bits(self, count):
        return self.random.getrandbits(count)

    def replica(self):
        """Two sequences of 128 words, word address {sequence, beat}."""
        return [self.bits(32) for _ in range(2 * BEATS)]

    def noise(self, level):
        if level == 0:
            return 0
        total = 0
        for _ in range(2 * level):
            total += self.bits(1)
        return total - level

    def block(self, replica, sequence, tones, noise=0):
        """tones: list of dicts with offset (2^-24 turn per symbol), amplitude
        (per component) and phase_x, phase_y (turns)."""
        beats = []
        for beat_index in range(BEATS):
            quadrants = unpack_replica_word(replica[(sequence << 7) | beat_index])
            symbols = []
            for s, (qx, qy) in enumerate(quadrants):
                n = beat_index * SYMBOLS_PER_BEAT + s
                x = complex(0, 0)
                y = complex(0, 0)
                for tone in tones:
                    turns = tone["offset"] * n / (1 << PHASE_BITS)
                    amplitude = tone["amplitude"] * complex(1, 1)
                    x += amplitude * QUADRANT_ROTATION[qx] * complex_turn(turns + tone["phase_x"])
                    y += amplitude * QUADRANT_ROTATION[qy] * complex_turn(turns + tone["phase_y"])
                components = [x.real, x.imag, y.real, y.imag]
                symbols.append(tuple(
                    saturate(round_half_away(c) + self.noise(noise), -32, 31) for c in components))
            beats.append(pack_beat(symbols))
        return beats


QUADRANT_ROTATION = [complex(1, 0), complex(0, 1), complex(-1, 0), complex(0, -1)]


def complex_turn(turns):
    angle = 2 * math.pi * (turns % 1.0)
    return complex(math.cos(angle), math.sin(angle))
