"""Bit-exact transaction-level model of seaboard_gmp, per map word, drain beat and event."""
from dataclasses import dataclass, field

import numpy as np

from model.gen_tables import sine as table_sine, twiddles

SAMPLES_PER_DWELL = 2048
TILE_WORDS = 512
MAP_WIDTH = 64
MAP_HEIGHT = 32
ACC_MAX = (1 << 32) - 1
NCO_MODULUS = 1 << 24

SINE = np.array([table_sine(m) for m in range(1024)], dtype=np.int64)
COSINE = np.array([table_sine((m + 256) % 1024) for m in range(1024)], dtype=np.int64)
TWIDDLE_REAL = np.array([w[0] for w in twiddles()], dtype=np.int64)
TWIDDLE_IMAG = np.array([w[1] for w in twiddles()], dtype=np.int64)


@dataclass
class Config:
    nco_word: int = 0
    load_nco: bool = False
    lock_en: bool = False
    lock_step: int = 0
    lock_fraction: int = 0
    threshold: int = 0
    boresight: int = 0
    slope: int = 0
    range_start: int = 0
    range_step: int = 0
    origin_x: int = 0
    origin_y: int = 0
    dwells_per_tile: int = 1


@dataclass
class Sample:
    data: int
    pulse_start: bool = False
    dwell_start: bool = False


@dataclass
class Result:
    tiles: list = field(default_factory=list)
    open_tile: list = None
    nco_words: list = field(default_factory=list)
    events: dict = field(default_factory=dict)
    dwell_tile: list = field(default_factory=list)
    cells: list = field(default_factory=list)


# Arithmetic primitives

def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def rnd(x, shift):
    return (x + (1 << (shift - 1))) >> shift


def sat12(v):
    return np.clip(v, -2048, 2047) if isinstance(v, np.ndarray) else max(-2048, min(2047, v))


def sin_of(m):
    return SINE[np.asarray(m) & 1023] if isinstance(m, np.ndarray) else int(SINE[m & 1023])


def cos_of(m):
    return COSINE[np.asarray(m) & 1023] if isinstance(m, np.ndarray) else int(COSINE[m & 1023])


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# Sample packing

def unpack(word):
    """Split a 48-bit word into (sigma I, sigma Q, delta I, delta Q)."""
    if isinstance(word, np.ndarray):
        fields = [(word >> shift) & 0xFFF for shift in (36, 24, 12, 0)]
        return tuple(np.where(f >= 2048, f - 4096, f) for f in fields)
    return tuple(signed(word >> shift, 12) for shift in (36, 24, 12, 0))


def pack(si, sq, di, dq):
    return ((si & 0xFFF) << 36) | ((sq & 0xFFF) << 24) | ((di & 0xFFF) << 12) | (dq & 0xFFF)


# Unit functions

def pulse_phase(pulse, nco_word):
    """10-bit table phase of a pulse for NCO word W."""
    return ((pulse * nco_word) % NCO_MODULUS) >> 14


def derotate(xi, xq, m):
    """Turn one complex sample back by the table phase m."""
    c = cos_of(m)
    s = sin_of(m)
    yi = sat12(rnd(xi * c + xq * s, 11))
    yq = sat12(rnd(xq * c - xi * s, 11))
    return yi, yq


def derotate_word(word, m):
    si, sq, di, dq = unpack(word)
    si, sq = derotate(si, sq, m)
    di, dq = derotate(di, dq, m)
    return pack(si, sq, di, dq)


def twiddle(zr, zi, exponent, points):
    index = exponent * (32 // points)
    wr = int(TWIDDLE_REAL[index])
    wi = int(TWIDDLE_IMAG[index])
    re = sat12(rnd(zr * wr - zi * wi, 11))
    im = sat12(rnd(zr * wi + zi * wr, 11))
    return re, im


def fft_arrays(real, imag):
    """DIF radix-2 over axis 0 of integer arrays (pulses x gates); rows leave in bit-reversed order."""
    points = real.shape[0]
    x_real = [real[p].astype(np.int64) for p in range(points)]
    x_imag = [imag[p].astype(np.int64) for p in range(points)]
    stages = points.bit_length() - 1
    for s in range(stages):
        half = points >> (s + 1)
        for base in range(0, points, 2 * half):
            for j in range(half):
                a_r, a_i = x_real[base + j], x_imag[base + j]
                c_r, c_i = x_real[base + j + half], x_imag[base + j + half]
                x_real[base + j] = sat12(rnd(a_r + c_r, 1))
                x_imag[base + j] = sat12(rnd(a_i + c_i, 1))
                d_r = sat12(rnd(a_r - c_r, 1))
                d_i = sat12(rnd(a_i - c_i, 1))
                x_real[base + j + half], x_imag[base + j + half] = twiddle(d_r, d_i, j << s, points)
    return np.array(x_real), np.array(x_imag)


def fft_frame(frame):
    """One frame of N (re, im) pairs in pulse order; returns the N outputs in position order."""
    real = np.array([[z[0]] for z in frame], dtype=np.int64)
    imag = np.array([[z[1]] for z in frame], dtype=np.int64)
    out_real, out_imag = fft_arrays(real, imag)
    return [(int(out_real[p, 0]), int(out_imag[p, 0])) for p in range(len(frame))]


def fft_bins(frame):
    """The same frame's outputs in natural bin order."""
    outputs = fft_frame(frame)
    bits = len(frame).bit_length() - 1
    return [outputs[bitrev(b, bits)] for b in range(len(frame))]


def monopulse(si, sq, di, dq):
    power = si * si + sq * sq
    cross = di * si + dq * sq
    return power, cross


def divide(cross, power):
    """Monopulse ratio, 12-bit signed with 11 fraction bits; power must be nonzero."""
    if isinstance(power, np.ndarray):
        safe = np.where(power == 0, 1, power)
        return np.clip(np.floor_divide(cross * 4096 + safe, 2 * safe), -2048, 2047)
    return max(-2048, min(2047, (cross * 4096 + power) // (2 * power)))


def angle(ratio, boresight, slope):
    return (boresight + rnd(signed(slope, 12) * ratio, 11)) % 4096


def map_position(gate, cell_angle, config):
    """Map position in 1/16 cells of a cell at this gate and angle."""
    r = config.range_start + gate * config.range_step
    m = cell_angle >> 2
    px = signed(config.origin_x, 16) + rnd(r * sin_of(m), 11)
    py = signed(config.origin_y, 16) + rnd(r * cos_of(m), 11)
    return px, py


def scatter(power, cell_angle, gate, config):
    """Bilinear updates of one passing cell, as (bank, word, update) for the neighbours that land."""
    px, py = map_position(gate, cell_angle, config)
    ix, fx = px >> 4, px & 15
    iy, fy = py >> 4, py & 15
    neighbours = (
        (ix, iy, (16 - fx) * (16 - fy)),
        (ix + 1, iy, fx * (16 - fy)),
        (ix, iy + 1, (16 - fx) * fy),
        (ix + 1, iy + 1, fx * fy),
    )
    updates = []
    for nx, ny, weight in neighbours:
        if 0 <= nx < MAP_WIDTH and 0 <= ny < MAP_HEIGHT:
            bank = 2 * (ny & 1) + (nx & 1)
            word = ((ny >> 1) << 5) | (nx >> 1)
            updates.append((bank, word, (power * weight + 128) >> 8))
    return updates


def lock_decision(power_by_bin, config):
    """Step of the NCO word decided by one dwell; power_by_bin is indexed by bin."""
    points = len(power_by_bin)
    total = int(sum(power_by_bin))
    positive = int(sum(power_by_bin[1:points // 2]))
    negative = int(sum(power_by_bin[points // 2 + 1:]))
    step = 0
    if config.lock_en and abs(positive - negative) * 256 > config.lock_fraction * total:
        step = config.lock_step if positive > negative else -config.lock_step
    return step, total, positive, negative


def beats(accumulators):
    """Drain beats of a tile held as a (4, 512) array of bank words."""
    return [int(accumulators[0, b]) | (int(accumulators[1, b]) << 32)
            | (int(accumulators[2, b]) << 64) | (int(accumulators[3, b]) << 96)
            for b in range(TILE_WORDS)]


# Dwell processing

def process_dwell(words, nco_word, config, points):
    """Run one stored dwell (2048 packed words by sample index) through the back end."""
    gates = SAMPLES_PER_DWELL // points
    data = np.array(words, dtype=np.int64).reshape(points, gates)
    si, sq, di, dq = unpack(data)

    pulses = np.arange(points, dtype=np.int64)
    m = pulse_phase(pulses, nco_word)[:, None]
    si, sq = derotate(si, sq, m)
    di, dq = derotate(di, dq, m)

    sigma_real, sigma_imag = fft_arrays(si, sq)
    delta_real, delta_imag = fft_arrays(di, dq)
    bits = points.bit_length() - 1
    order = [bitrev(b, bits) for b in range(points)]
    sigma_real, sigma_imag = sigma_real[order], sigma_imag[order]
    delta_real, delta_imag = delta_real[order], delta_imag[order]

    power, cross = monopulse(sigma_real, sigma_imag, delta_real, delta_imag)
    passed = (power >= config.threshold) & (power != 0)
    ratio = divide(cross, power)
    cell_angle = (config.boresight + rnd(signed(config.slope, 12) * ratio, 11)) % 4096

    gate_index = np.broadcast_to(np.arange(gates, dtype=np.int64), power.shape)
    px, py = map_position(gate_index, cell_angle, config)
    ix, fx = px >> 4, px & 15
    iy, fy = py >> 4, py & 15
    accumulators = np.zeros(4 * TILE_WORDS, dtype=np.int64)
    for dx, dy in ((0, 0), (1, 0), (0, 1), (1, 1)):
        nx, ny = ix + dx, iy + dy
        weight = (fx if dx else 16 - fx) * (fy if dy else 16 - fy)
        lands = passed & (nx >= 0) & (nx < MAP_WIDTH) & (ny >= 0) & (ny < MAP_HEIGHT)
        bank = 2 * (ny & 1) + (nx & 1)
        word = ((ny >> 1) << 5) | (nx >> 1)
        update = (power * weight + 128) >> 8
        np.add.at(accumulators, (bank * TILE_WORDS + word)[lands], update[lands])

    step, total, positive, negative = lock_decision(power.sum(axis=1), config)
    detail = {
        "power": power, "cross": cross, "passed": passed, "ratio": np.where(passed, ratio, 0),
        "angle": np.where(passed, cell_angle, 0), "total": total, "positive": positive,
        "negative": negative, "step": step,
    }
    return accumulators.reshape(4, TILE_WORDS), detail


# South port intake

class Intake:
    def __init__(self, points):
        self.gates = SAMPLES_PER_DWELL // points
        self.dwells = []
        self.count = 0
        self.events = dict(short_pulse=0, long_pulse=0, short_dwell=0, long_dwell=0)
        self.long_pulse_flag = False
        self.long_dwell_flag = False

    def _drop_long_dwell(self):
        if not self.long_dwell_flag:
            self.events["long_dwell"] += 1
            self.long_dwell_flag = True

    def take(self, sample):
        if sample.dwell_start:
            if self.dwells and self.count < SAMPLES_PER_DWELL:
                self.events["short_dwell"] += 1
            self.dwells.append([0] * SAMPLES_PER_DWELL)
            self.dwells[-1][0] = sample.data
            self.count = 1
            self.long_pulse_flag = False
            self.long_dwell_flag = False
            return
        if not self.dwells:
            return
        if self.count >= SAMPLES_PER_DWELL:
            self._drop_long_dwell()
            return
        if sample.pulse_start:
            self.long_pulse_flag = False
            if self.count % self.gates:
                self.events["short_pulse"] += 1
                self.count += self.gates - self.count % self.gates
                if self.count >= SAMPLES_PER_DWELL:
                    self._drop_long_dwell()
                    return
        elif self.count % self.gates == 0:
            if not self.long_pulse_flag:
                self.events["long_pulse"] += 1
                self.long_pulse_flag = True
            return
        self.dwells[-1][self.count] = sample.data
        self.count += 1

    def complete(self):
        """Dwells whose 2048 samples (fill included) have been accepted."""
        finished = len(self.dwells)
        if self.dwells and self.count < SAMPLES_PER_DWELL:
            finished -= 1
        return finished


# Tile grouping

def group_tiles(dwell_sets, flush_after):
    """Tiles in drain order as lists of dwell numbers, and whether the last one has ended."""
    flushes = list(flush_after)
    if any(b < a for a, b in zip(flushes, flushes[1:])):
        raise ValueError("flush_after must be in time order")
    if flushes and flushes[-1] >= len(dwell_sets):
        raise ValueError("flush after a dwell that never began")
    tiles = []
    current = None
    count = 0

    def flush():
        nonlocal current, count
        if current is None:
            tiles.append([])
        else:
            current = None
            count = 0

    position = 0
    while position < len(flushes) and flushes[position] < 0:
        flush()
        position += 1
    for dwell, config in enumerate(dwell_sets):
        if current is None:
            current = []
            tiles.append(current)
        current.append(dwell)
        count += 1
        if count >= max(config.dwells_per_tile, 1):
            current = None
            count = 0
        while position < len(flushes) and flushes[position] == dwell:
            flush()
            position += 1
    return tiles, current is None


def run(stream, configs, flush_after=(), doppler_bins=16):
    if doppler_bins not in (8, 16, 32):
        raise ValueError("doppler_bins must be 8, 16 or 32")
    intake = Intake(doppler_bins)
    for sample in stream:
        intake.take(sample)
    begun = len(intake.dwells)
    finished = intake.complete()

    # configuration and NCO word per dwell
    dwell_sets = []
    nco_words = []
    steps = []
    cells = []
    maps = []
    word = 0
    cancel_before = 0
    for dwell in range(begun):
        if dwell in configs:
            config = configs[dwell]
        elif dwell == 0:
            raise ValueError("dwell 0 needs a configuration set")
        else:
            config = dwell_sets[-1]
        dwell_sets.append(config)

        if config.load_nco:
            word = config.nco_word % NCO_MODULUS
            cancel_before = dwell
        elif dwell >= 3 and dwell - 3 >= cancel_before:
            word = (word + steps[dwell - 3]) % NCO_MODULUS
        nco_words.append(word)

        if dwell < finished:
            accumulators, detail = process_dwell(intake.dwells[dwell], word, config, doppler_bins)
            detail["nco_word"] = word
            maps.append(accumulators)
            cells.append(detail)
            steps.append(detail["step"])

    # tiles
    tiles, last_ended = group_tiles(dwell_sets, flush_after)
    result = Result(nco_words=nco_words, cells=cells)
    result.dwell_tile = [0] * begun
    for index, members in enumerate(tiles):
        for dwell in members:
            result.dwell_tile[dwell] = index

    for index, members in enumerate(tiles):
        accumulators = np.zeros((4, TILE_WORDS), dtype=np.int64)
        for dwell in members:
            if dwell < finished:
                accumulators = np.minimum(accumulators + maps[dwell], ACC_MAX)
        drainable = all(dwell < finished for dwell in members)
        if index == len(tiles) - 1 and not last_ended:
            drainable = False
        if not drainable:
            result.open_tile = beats(accumulators)
            break
        result.tiles.append(beats(accumulators))

    result.events = dict(intake.events, dwell_done=finished, tile_done=len(result.tiles))
    return result
